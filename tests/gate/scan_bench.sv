`timescale 1ns/1ps

module scan_bench;

  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic       tile_ready;
  logic       out_valid;
  logic [191:0] out_data;
  logic       ring_out;

  maggiore dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .tile_valid  (1'b0),
    .tile_tag    (1'b0),
    .tile_data   (128'b0),
    .tile_ready  (tile_ready),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (1'b0),
    .ring_clk    (ring_clk),
    .ring_rst_n  (1'b1),
    .ring_in     (1'b0),
    .ring_shift  (1'b0),
    .ring_update (1'b0),
    .ring_out    (ring_out),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SHIFT
  // Both clocks run at 10 ns. ring_clk stays low for the cycles from pause_from to pause_to, so that a
  // flip-flop on the other clock inside a chain drops or repeats bits there. Chains 0 to 7 take one word
  // of the core pattern file a core edge, and chain 8 one bit of the ring pattern file a ring edge.
  logic [7:0] core_pattern [0:65535];
  logic       ring_pattern [0:65535];
  string core_file;
  string ring_file;
  int cycles;
  int pause_from;
  int pause_to;
  int ring_edges;
  bit ring_pulse;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pause_from=%d", pause_from)
        || !$value$plusargs("pause_to=%d", pause_to) || !$value$plusargs("core=%s", core_file)
        || !$value$plusargs("ring=%s", ring_file)) begin
      $display("FAIL scan bench: +cycles, +pause_from, +pause_to, +core and +ring are required");
      $finish;
    end
    $readmemb(core_file, core_pattern);
    $readmemb(ring_file, ring_pattern);

    ring_edges = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      ring_pulse = cycle < pause_from || cycle >= pause_to;
      scan_in = {ring_pattern[ring_edges], core_pattern[cycle]};
      #5;
      core_clk = 1'b1;
      ring_clk = ring_pulse;
      #1;
      ring_edges += ring_pulse;
      $display("edge %0d %0d %b", cycle + 1, ring_edges, scan_out);
      #4;
      core_clk = 1'b0;
      ring_clk = 1'b0;
    end
    $finish;
  end

endmodule
