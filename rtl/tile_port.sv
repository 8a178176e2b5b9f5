// Tile port input buffer, beat routing by tag and the count of sample beats taken.
module tile_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_entry,
  input  logic         tile_valid,
  input  logic         tile_tag,
  input  logic [127:0] tile_data,
  output logic         tile_ready,
  input  logic         job_start,
  input  logic         job_running,
  input  logic         job_loaded,
  input  logic         points_pending,
  input  logic [16:0]  segment_beats,
  input  logic         write_allowed,
  output logic         sample_write,
  output logic [16:0]  sample_row,
  output logic [127:0] sample_data,
  output logic         beats_complete,
  output logic         coef_write,
  output logic [7:0]   coef_write_address,
  output logic [127:0] coef_write_data,
  output logic         coefficient_error
);

  // INPUT BUFFER
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         head_tag;
  logic [127:0] head_data;
  logic         second_tag;
  logic [127:0] second_data;
  logic         push;
  logic         pop;

  assign push = tile_valid & tile_ready;
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst)
      count <= 2'd0;
    else
      count <= count_next;
  end

  // tile_ready also falls with the reset entry register, so that it is low in
  // the first cycle of a core reset.
  always_ff @(posedge clk) begin
    if (rst_entry | rst)
      tile_ready <= 1'b0;
    else
      tile_ready <= count_next != 2'd2;
  end

  always_ff @(posedge clk) begin
    if (count == 2'd0 | pop & count == 2'd1) begin
      head_tag <= tile_tag;
      head_data <= tile_data;
    end else if (pop) begin
      head_tag <= second_tag;
      head_data <= second_data;
    end
    if (count - 2'(pop) == 2'd1) begin
      second_tag <= tile_tag;
      second_data <= tile_data;
    end
  end

  // HEAD BEAT
  // Samples are taken but not written once the job has issued its last point.
  // A coefficient row is written while no sample beat of the running job has
  // been taken, dropped between its first and last sample beat, and held after
  // the last until the job ends.
  logic sample_head;
  logic coef_head;
  logic sample_take;
  logic coef_drop;
  logic beats_started;

  assign sample_head = count != 2'd0 & ~head_tag;
  assign coef_head = count != 2'd0 & head_tag;
  assign beats_complete = sample_row == segment_beats;
  assign sample_take = sample_head & job_loaded & ~beats_complete & (write_allowed | ~points_pending);
  assign sample_write = sample_take & points_pending & ~rst;
  assign sample_data = head_data;
  assign coef_write = coef_head & (~job_running | ~beats_started) & ~rst;
  assign coef_drop = coef_head & job_running & beats_started & ~beats_complete;
  assign pop = sample_take | coef_write | coef_drop;

  assign coef_write_data = head_data;

  for (genvar j = 0; j < 4; j++) begin : address_fields
    assign coef_write_address[2*j +: 2] = head_data[16*j+14 +: 2];
  end

  // BEAT COUNT AND ERROR FLAG
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_row <= 17'd0;
      beats_started <= 1'b0;
      coefficient_error <= 1'b0;
    end else if (job_start) begin
      sample_row <= 17'd0;
      beats_started <= 1'b0;
      coefficient_error <= 1'b0;
    end else begin
      if (sample_take) begin
        sample_row <= sample_row + 17'd1;
        beats_started <= 1'b1;
      end
      if (coef_drop)
        coefficient_error <= 1'b1;
    end
  end

endmodule
