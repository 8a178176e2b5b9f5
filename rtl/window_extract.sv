// Window of one lane, eight samples picked from the first three queue rows.
module window_extract (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ready_registered,
  input  logic         lanes_active,
  input  logic         p0_valid,
  input  logic [39:0]  p0_select,
  input  logic [6:0]   p0_phase,
  input  logic [1:0]   p0_raw_count,
  input  logic [287:0] window_rows,
  output logic         p2_valid,
  output logic [95:0]  p2_window,
  output logic [6:0]   p2_phase,
  output logic [1:0]   p2_raw_count
);

  logic stage_clk;

  clock_gate stage_gate (
    .clk         (clk),
    .enable      (ready_registered & lanes_active | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // P1 REGISTER
  logic        p1_valid;
  logic [39:0] p1_select;
  logic [6:0]  p1_phase;
  logic [1:0]  p1_raw_count;

  always_ff @(posedge stage_clk) begin
    if (rst)
      p1_valid <= 1'b0;
    else
      p1_valid <= p0_valid;
  end

  always_ff @(posedge stage_clk) begin
    p1_select <= p0_select;
    p1_phase <= p0_phase;
    p1_raw_count <= p0_raw_count;
  end

  // EXTRACTION
  logic [11:0] samples [24];
  logic [95:0] window;

  always_comb begin
    for (int k = 0; k < 24; k++)
      samples[k] = window_rows[12*k +: 12];
    for (int j = 0; j < 8; j++)
      window[12*j +: 12] = samples[p1_select[5*j +: 5]];
  end

  // P2 REGISTER
  always_ff @(posedge stage_clk) begin
    if (rst)
      p2_valid <= 1'b0;
    else
      p2_valid <= p1_valid;
  end

  always_ff @(posedge stage_clk) begin
    p2_window <= window;
    p2_phase <= p1_phase;
    p2_raw_count <= p1_raw_count;
  end

endmodule
