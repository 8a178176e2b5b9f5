module lane (
  input          clk,
  input          rst,
  input          scan_en,
  input          ready_registered,
  input          lanes_active,
  input          kernel,
  input  [11:0]  threshold,
  input          p0_valid,
  input  [7:0]   coef_read_address,
  input          coef_write,
  input  [7:0]   coef_write_address,
  input  [127:0] coef_write_data,
  input          p2_valid,
  input  [95:0]  p2_window,
  input  [6:0]   p2_phase,
  input  [1:0]   p2_raw_count,
  output         point_valid,
  output [11:0]  point_value,
  output [1:0]   point_mode,
  output [11:0]  point_min,
  output [11:0]  point_max
);
endmodule

module output_port #(
  parameter LANES = 2
) (
  input                  clk,
  input                  rst,
  input                  rst_entry,
  input                  scan_en,
  input                  out_ready,
  output                 out_valid,
  output [191:0]         out_data,
  output [LANES:0]       ready_registered,
  input                  lanes_active,
  input  [LANES-1:0]     point_valid,
  input  [LANES*12-1:0]  point_value,
  input  [LANES*2-1:0]   point_mode,
  input  [LANES*12-1:0]  point_min,
  input  [LANES*12-1:0]  point_max
);
endmodule

module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);
endmodule
