// Output port: slot packing, two-entry output queue and the registered out_ready copies.
module output_port #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_entry,
  input  logic                 scan_en,
  input  logic                 out_ready,
  output logic                 out_valid,
  output logic [191:0]         out_data,
  output logic [LANES:0]       ready_registered,
  input  logic                 lanes_active,
  input  logic [LANES-1:0]     point_valid,
  input  logic [LANES*12-1:0]  point_value,
  input  logic [LANES*2-1:0]   point_mode,
  input  logic [LANES*12-1:0]  point_min,
  input  logic [LANES*12-1:0]  point_max
);

  localparam int SLOT_WIDTH = 48;

  // READY COPIES
  // One copy for each lane and one for the front end, to split the stage enable
  // fanout. Synthesis must keep the copies apart.
  always_ff @(posedge clk)
    ready_registered <= {(LANES + 1){out_ready}};

  // SLOT PACKING
  logic [191:0] beat;

  always_comb begin
    beat = '0;
    for (int i = 0; i < LANES; i++)
      if (point_valid[i])
        beat[SLOT_WIDTH*i +: SLOT_WIDTH] = {
          {4{point_max[12*i+11]}}, point_max[12*i +: 12],
          {4{point_min[12*i+11]}}, point_min[12*i +: 12],
          1'b1, 1'b0, point_mode[2*i +: 2], point_value[12*i +: 12]
        };
  end

  // QUEUE CONTROL
  // The queue becomes full only at an edge at which out_ready was low. The registered
  // copy of that low value blocks a push at the next edge, so a full queue never takes
  // a push and two entries are enough.
  logic push;
  logic queue_reset;
  logic second_valid;

  assign push = ready_registered[LANES] & lanes_active & point_valid[0];

  // The reset entry register clears out_valid one cycle before the core reset
  // itself, so that no beat is offered in the first cycle of a reset.
  assign queue_reset = rst_entry | rst;

  always_ff @(posedge clk) begin
    if (queue_reset) begin
      out_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      out_valid <= push | second_valid | (out_valid & ~out_ready);
      second_valid <= ~out_ready & (second_valid | (out_valid & push));
    end
  end

  // QUEUE DATA
  logic head_clk;
  logic second_clk;
  logic [191:0] second_beat;

  clock_gate head_gate (
    .clk         (clk),
    .enable      (~out_valid | out_ready),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate second_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk)
    out_data <= second_valid ? second_beat : beat;

  always_ff @(posedge second_clk)
    second_beat <= beat;

endmodule
