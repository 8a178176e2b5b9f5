module survivors_check (
  input logic         core_rst_n,
  input logic         tile_valid,
  input logic         tile_tag,
  input logic [127:0] tile_data,
  input logic [2:0]   ready_registered,
  input logic [8:0]   scan_in,
  input logic         take,
  input logic [103:0] job_word,
  input logic [1:0][1:0][127:0] sram_read
);

  // SAMPLE DATA
  // Only bit 0 of each sample and the coefficient row address bits are left
  // free. The front end routes samples without looking at them, so one free
  // bit is enough for a sample taken from the wrong place to show.
  localparam logic [127:0] FREE_BITS = {{4{16'h0001}}, {4{16'hC001}}};

  always @* begin
    assume ((tile_data & ~FREE_BITS) == '0);
    for (int tile = 0; tile < 2; tile++)
      for (int parity = 0; parity < 2; parity++)
        assume ((sram_read[tile][parity] & ~FREE_BITS) == '0);
  end

  // JOB SIZE
  // Within the 20 core cycles of the check a job issues at most ten groups and
  // takes at most 20 beats, so a longer job behaves as one of 31 points and 31
  // beats would. Starts past sample 511 are clamped as those past the end of
  // such a segment are. Holding the upper bits at 0 keeps the solver fast.
  always @* begin
    assume (job_word[73:59] == '0);                // point_count below 32
    assume (job_word[90:79] == '0);                // segment_beats below 32
    assume (job_word[35:25] == '0);                // start_integer below 512
  end

  // CLOCK
  // The ring clock is held low, because the job request and its parameters are
  // free inputs here and the ring has nothing else to give the core.
  logic core_clk = 1'b0;

  always @($global_clock)
    core_clk <= !core_clk;

  // COPIES
  // The tile macros are cut out. Both copies read the same free data, which is
  // sound while their macro pins agree, and the pins are checked below.
  logic         job_start = 1'b1;
  logic [103:0] job_params = '1;
  logic [6:0]   gold_reset, gate_reset;
  logic         gold_tile_ready, gate_tile_ready;
  logic         gold_busy, gate_busy;
  logic         gold_error, gate_error;
  logic         gold_lanes_active, gate_lanes_active;
  logic [1:0]   gold_p0_valid, gate_p0_valid;
  logic [15:0]  gold_read_address, gate_read_address;
  logic         gold_coef_write, gate_coef_write;
  logic [7:0]   gold_write_address, gate_write_address;
  logic [127:0] gold_write_data, gate_write_data;
  logic [1:0]   gold_p2_valid, gate_p2_valid;
  logic [17:0]  gold_rows_captured, gate_rows_captured;
  logic [95:0]  gold_window [2], gate_window [2];
  logic [6:0]   gold_phase [2], gate_phase [2];
  logic [1:0]   gold_raw [2], gate_raw [2];
  logic         gold_ce [2][2], gate_ce [2][2];
  logic         gold_we [2][2], gate_we [2][2];
  logic [7:0]   gold_address [2][2], gate_address [2][2];
  logic [127:0] gold_data [2][2], gate_data [2][2];

  gold gold (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .tile_valid (tile_valid), .tile_tag (tile_tag),
    .tile_data (tile_data), .out_ready (1'b0), .ring_clk (1'b0), .ring_rst_n (1'b1), .ring_in (1'b0),
    .ring_shift (1'b0), .ring_update (1'b0), .scan_en (1'b0), .scan_in (scan_in),
    .cut_job_start (job_start), .cut_job_params (job_params), .cut_ready (ready_registered),
    .cut_reset (gold_reset), .tile_ready (gold_tile_ready), .cut_busy (gold_busy), .cut_error (gold_error),
    .cut_lanes_active (gold_lanes_active), .cut_p0_valid (gold_p0_valid), .cut_read_address (gold_read_address),
    .cut_coef_write (gold_coef_write), .cut_write_address (gold_write_address), .cut_write_data (gold_write_data),
    .cut_rows_captured (gold_rows_captured),
    .cut_p2_valid_0 (gold_p2_valid[0]), .cut_window_0 (gold_window[0]), .cut_phase_0 (gold_phase[0]),
    .cut_raw_0 (gold_raw[0]), .cut_p2_valid_1 (gold_p2_valid[1]), .cut_window_1 (gold_window[1]),
    .cut_phase_1 (gold_phase[1]), .cut_raw_1 (gold_raw[1]),
    .sram_00_rd_out (sram_read[0][0]), .sram_00_ce_in (gold_ce[0][0]), .sram_00_we_in (gold_we[0][0]),
    .sram_00_addr_in (gold_address[0][0]), .sram_00_wd_in (gold_data[0][0]), .sram_00_clk (),
    .sram_01_rd_out (sram_read[0][1]), .sram_01_ce_in (gold_ce[0][1]), .sram_01_we_in (gold_we[0][1]),
    .sram_01_addr_in (gold_address[0][1]), .sram_01_wd_in (gold_data[0][1]), .sram_01_clk (),
    .sram_10_rd_out (sram_read[1][0]), .sram_10_ce_in (gold_ce[1][0]), .sram_10_we_in (gold_we[1][0]),
    .sram_10_addr_in (gold_address[1][0]), .sram_10_wd_in (gold_data[1][0]), .sram_10_clk (),
    .sram_11_rd_out (sram_read[1][1]), .sram_11_ce_in (gold_ce[1][1]), .sram_11_we_in (gold_we[1][1]),
    .sram_11_addr_in (gold_address[1][1]), .sram_11_wd_in (gold_data[1][1]), .sram_11_clk ()
  );

  gate gate (
    .core_clk (core_clk), .core_rst_n (core_rst_n), .tile_valid (tile_valid), .tile_tag (tile_tag),
    .tile_data (tile_data), .out_ready (1'b0), .ring_clk (1'b0), .ring_rst_n (1'b1), .ring_in (1'b0),
    .ring_shift (1'b0), .ring_update (1'b0), .scan_en (1'b0), .scan_in (scan_in),
    .cut_job_start (job_start), .cut_job_params (job_params), .cut_ready (ready_registered),
    .cut_reset (gate_reset), .tile_ready (gate_tile_ready), .cut_busy (gate_busy), .cut_error (gate_error),
    .cut_lanes_active (gate_lanes_active), .cut_p0_valid (gate_p0_valid), .cut_read_address (gate_read_address),
    .cut_coef_write (gate_coef_write), .cut_write_address (gate_write_address), .cut_write_data (gate_write_data),
    .cut_rows_captured (gate_rows_captured),
    .cut_p2_valid_0 (gate_p2_valid[0]), .cut_window_0 (gate_window[0]), .cut_phase_0 (gate_phase[0]),
    .cut_raw_0 (gate_raw[0]), .cut_p2_valid_1 (gate_p2_valid[1]), .cut_window_1 (gate_window[1]),
    .cut_phase_1 (gate_phase[1]), .cut_raw_1 (gate_raw[1]),
    .sram_00_rd_out (sram_read[0][0]), .sram_00_ce_in (gate_ce[0][0]), .sram_00_we_in (gate_we[0][0]),
    .sram_00_addr_in (gate_address[0][0]), .sram_00_wd_in (gate_data[0][0]), .sram_00_clk (),
    .sram_01_rd_out (sram_read[0][1]), .sram_01_ce_in (gate_ce[0][1]), .sram_01_we_in (gate_we[0][1]),
    .sram_01_addr_in (gate_address[0][1]), .sram_01_wd_in (gate_data[0][1]), .sram_01_clk (),
    .sram_10_rd_out (sram_read[1][0]), .sram_10_ce_in (gate_ce[1][0]), .sram_10_we_in (gate_we[1][0]),
    .sram_10_addr_in (gate_address[1][0]), .sram_10_wd_in (gate_data[1][0]), .sram_10_clk (),
    .sram_11_rd_out (sram_read[1][1]), .sram_11_ce_in (gate_ce[1][1]), .sram_11_we_in (gate_we[1][1]),
    .sram_11_addr_in (gate_address[1][1]), .sram_11_wd_in (gate_data[1][1]), .sram_11_clk ()
  );

  // JOB START
  // As job_sync gives it: a job is taken only while the core is idle and out of
  // reset, and job_start follows the take by one edge with the parameters that
  // it loaded. The request handshake is left free, which allows more takes
  // than the ring can make.
  always_ff @(posedge core_clk) begin
    if (gold_reset[4]) begin
      job_start <= 1'b0;
    end else begin
      job_start <= take && !gold_busy && !job_start;
      if (take && !gold_busy && !job_start)
        job_params <= job_word;
    end
  end

  // NO POINT SINCE THE LAST RESET
  logic fresh = 1'b1;

  always_ff @(posedge core_clk) begin
    if (gold_reset[2])
      fresh <= 1'b1;
    else if (gold_p0_valid != '0)
      fresh <= 1'b0;
  end

  // CUT SIGNALS
  // The lanes use the coefficient row address of a point in P0 and the window
  // of a point in P2, so those are compared only under their valid bits. Under
  // RELAXED the lane enable may also differ while no point has been issued since
  // the last reset.
  logic empty;

  assign empty = fresh && gold_p0_valid == '0 && gold_p2_valid == '0;

`ifdef REACH
  // The two copies must part within the depth, or the check above proves
  // nothing about the mutant.
  always @* begin
    assert (gold_rows_captured == gate_rows_captured);
    assert (gold_lanes_active == gate_lanes_active);
  end
`else
  always @* begin
    assert (gold_reset == gate_reset);
    assert (gold_tile_ready == gate_tile_ready);
    assert (gold_busy == gate_busy);
    assert (gold_error == gate_error);
    assert (gold_p0_valid == gate_p0_valid);
    assert (gold_coef_write == gate_coef_write);
    assert (gold_write_address == gate_write_address);
    assert (gold_write_data == gate_write_data);
    assert (gold_p2_valid == gate_p2_valid);
    for (int tile = 0; tile < 2; tile++)
      for (int parity = 0; parity < 2; parity++) begin
        assert (gold_ce[tile][parity] == gate_ce[tile][parity]);
        if (gold_ce[tile][parity])
          assert (gold_we[tile][parity] == gate_we[tile][parity] &&
                  gold_address[tile][parity] == gate_address[tile][parity]);
        if (gold_ce[tile][parity] && gold_we[tile][parity])
          assert (gold_data[tile][parity] == gate_data[tile][parity]);
      end
`ifdef RELAXED
    assert (gold_lanes_active == gate_lanes_active || empty);
`else
    assert (gold_lanes_active == gate_lanes_active);
`endif
    for (int i = 0; i < 2; i++) begin
      if (gold_p0_valid[i])
        assert (gold_read_address[8*i +: 8] == gate_read_address[8*i +: 8]);
      if (gold_p2_valid[i])
        assert (gold_window[i] == gate_window[i] && gold_phase[i] == gate_phase[i] && gold_raw[i] == gate_raw[i]);
    end
  end
`endif

endmodule
