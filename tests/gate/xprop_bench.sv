`timescale 1ns/1ps

module xprop_bench;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 200;
  localparam int JOB_POINTS = 4;
  localparam int JOB_BEATS = 2;
  localparam int JOB_TIMEOUT = 3000;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         tile_valid = 1'b0;
  logic         tile_tag = 1'b0;
  logic [127:0] tile_data = '0;
  logic         tile_ready;
  logic         out_valid;
  logic [191:0] out_data;
  logic         out_ready = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b1;
  logic         ring_in = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_out;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

  maggiore dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .tile_valid  (tile_valid),
    .tile_tag    (tile_tag),
    .tile_data   (tile_data),
    .tile_ready  (tile_ready),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // The core half periods are 470 and 471 ps, since 470.5 ps is off the 1 ps grid.
  always begin
    #0.470 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
  end

  always #5 ring_clk = ~ring_clk;

  // OUTPUT CHECK
  bit checking = 0;
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int beats = 0;

  always @(posedge core_clk) begin
    #0.2;
    if (checking) begin
      checked_cycles++;
      if ((^{tile_ready, out_valid, ring_out}) === 1'bx) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("unknown output at %0.3f ns: tile_ready %b, out_valid %b, ring_out %b",
                   $realtime, tile_ready, out_valid, ring_out);
      end
      if (out_valid === 1'b1 && out_ready)
        beats++;
    end
  end

  // JOB
  // Linear weights for every point of a rising ramp (threshold 0), so that no coefficient is needed.
  logic [111:0] job_word;

  initial begin
    job_word = '0;
    job_word[53:52] = 2'd1;
    job_word[73:54] = 20'(JOB_POINTS);
    job_word[90:74] = 17'd1;
    job_word[104] = 1'b1;
  end

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // MAIN
  // The ring reset comes first, so that the request crossing into the core is known when the core leaves its
  // own reset: the request synchronizer is not reset by design.
  initial begin
    string label;
    int waited;

    if (!$value$plusargs("label=%s", label))
      label = "design";

    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(RESET_CYCLES);
    ring_rst_n = 1'b1;
    ring_cycles(1);

    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    core_cycles(2);
    checking = 1;
    core_cycles(IDLE_CYCLES);

    @(negedge ring_clk);
    for (int i = 0; i < 112; i++) begin
      ring_shift = 1'b1;
      ring_in = job_word[i];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;

    @(negedge core_clk);
    tile_valid = 1'b1;
    for (int j = 0; j < 8; j++)
      tile_data[16 * j +: 16] = 16'(100 * j);
    waited = 0;
    while (tile_ready !== 1'b1 && waited < JOB_TIMEOUT) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(1);
    tile_valid = 1'b0;
    tile_data = '0;

    waited = 0;
    while (beats < JOB_BEATS && waited < JOB_TIMEOUT) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(IDLE_CYCLES);

    if (unknown_cycles == 0 && beats == JOB_BEATS)
      $display("PASS xprop %s: tile_ready, out_valid and ring_out known in all %0d core cycles after both resets, job gave %0d beats",
               label, checked_cycles, beats);
    else
      $display("FAIL xprop %s: unknown control output in %0d of %0d core cycles after both resets, job gave %0d of %0d beats",
               label, unknown_cycles, checked_cycles, beats, JOB_BEATS);
    $finish;
  end

endmodule
