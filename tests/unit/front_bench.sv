`timescale 1ns / 1ps

module front_bench #(
  parameter int LANES = 2
);

  localparam int ADVANCE_BITS = (3 * LANES + 7) / 8 > 1 ? 2 : 1;
  localparam int MAX_BEATS = 1200;
  localparam int MAX_POINTS = 4096;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // FRONT END UNDER TEST
  logic                    rst;
  logic                    rst_entry;
  logic                    tile_valid;
  logic                    tile_tag;
  logic [127:0]            tile_data;
  logic                    tile_ready;
  logic                    job_start;
  logic [91:0]             job_params;
  logic                    job_running;
  logic                    core_idle;
  logic                    job_loaded;
  logic                    points_pending;
  logic [16:0]             segment_beats;
  logic                    beats_complete;
  logic                    write_allowed;
  logic                    row_readable;
  logic                    sample_write;
  logic [16:0]             sample_row;
  logic [127:0]            sample_data;
  logic                    coef_write;
  logic [7:0]              coef_write_address;
  logic [127:0]            coef_write_data;
  logic                    coefficient_error;
  logic [16:0]             read_pair;
  logic                    read_even;
  logic                    read_odd;
  logic [95:0]             even_row;
  logic [95:0]             odd_row;
  logic [17:0]             rows_captured;
  logic [287:0]            window_rows;
  logic                    queue_start;
  logic [17:0]             first_row;
  logic                    lanes_active;
  logic                    out_ready;
  logic [LANES:0]          ready_registered;
  logic [LANES-1:0]        p0_valid;
  logic [LANES*8-1:0]      coef_read_address;
  logic [LANES*40-1:0]     p0_select;
  logic [LANES*2-1:0]      p0_raw_count;
  logic [ADVANCE_BITS-1:0] p0_advance;
  logic [LANES-1:0]        p2_valid;
  logic [95:0]             p2_window [LANES];
  logic [6:0]              p2_phase [LANES];
  logic [1:0]              p2_raw_count [LANES];

  logic core_rst_n;

  always_ff @(posedge clk) begin
    rst_entry <= ~core_rst_n;
    rst <= rst_entry;
    ready_registered <= {(LANES + 1){out_ready}};
  end

  tile_port tile_port (
    .clk                (clk),
    .rst                (rst),
    .rst_entry          (rst_entry),
    .tile_valid         (tile_valid),
    .tile_tag           (tile_tag),
    .tile_data          (tile_data),
    .tile_ready         (tile_ready),
    .job_start          (job_start),
    .job_running        (job_running),
    .job_loaded         (job_loaded),
    .points_pending     (points_pending),
    .segment_beats      (segment_beats),
    .write_allowed      (write_allowed),
    .sample_write       (sample_write),
    .sample_row         (sample_row),
    .sample_data        (sample_data),
    .beats_complete     (beats_complete),
    .coef_write         (coef_write),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .coefficient_error  (coefficient_error)
  );

  tile_buffer tile_buffer (
    .clk            (clk),
    .sample_write   (sample_write),
    .sample_row     (sample_row),
    .sample_data    (sample_data),
    .beats_complete (beats_complete),
    .read_pair      (read_pair),
    .read_even      (read_even),
    .read_odd       (read_odd),
    .write_allowed  (write_allowed),
    .row_readable   (row_readable),
    .even_row       (even_row),
    .odd_row        (odd_row)
  );

  row_prefetch #(
    .LANES (LANES)
  ) row_prefetch (
    .clk              (clk),
    .rst              (rst),
    .ready_registered (ready_registered[LANES]),
    .lanes_active     (lanes_active),
    .p0_valid         (p0_valid[0]),
    .p0_advance       (p0_advance),
    .job_start        (job_start),
    .queue_start      (queue_start),
    .first_row        (first_row),
    .points_pending   (points_pending),
    .segment_beats    (segment_beats),
    .row_readable     (row_readable),
    .read_pair        (read_pair),
    .read_even        (read_even),
    .read_odd         (read_odd),
    .even_row         (even_row),
    .odd_row          (odd_row),
    .rows_captured    (rows_captured),
    .window_rows      (window_rows)
  );

  position #(
    .LANES (LANES)
  ) position (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .ready_registered  (ready_registered[LANES]),
    .job_start         (job_start),
    .job_params        (job_params),
    .beats_complete    (beats_complete),
    .rows_captured     (rows_captured),
    .job_running       (job_running),
    .core_idle         (core_idle),
    .job_loaded        (job_loaded),
    .points_pending    (points_pending),
    .segment_beats     (segment_beats),
    .queue_start       (queue_start),
    .first_row         (first_row),
    .lanes_active      (lanes_active),
    .p0_valid          (p0_valid),
    .coef_read_address (coef_read_address),
    .p0_select         (p0_select),
    .p0_raw_count      (p0_raw_count),
    .p0_advance        (p0_advance)
  );

  for (genvar i = 0; i < LANES; i++) begin : lanes
    window_extract window_extract (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (1'b0),
      .ready_registered (ready_registered[i]),
      .lanes_active     (lanes_active),
      .p0_valid         (p0_valid[i]),
      .p0_select        (p0_select[40*i +: 40]),
      .p0_phase         (coef_read_address[8*i +: 7]),
      .p0_raw_count     (p0_raw_count[2*i +: 2]),
      .window_rows      (window_rows),
      .p2_valid         (p2_valid[i]),
      .p2_window        (p2_window[i]),
      .p2_phase         (p2_phase[i]),
      .p2_raw_count     (p2_raw_count[i])
    );
  end

  // JOB AND SAMPLES
  longint      job_start_position;
  longint      job_step;
  int          job_points;
  int          job_beats;
  logic [11:0] samples [8*MAX_BEATS];
  int          errors = 0;
  longint      cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic longint clamped_step(longint requested);
    if (requested < 512)
      return 512;
    if (requested > 196608)
      return 196608;
    return requested;
  endfunction

  function automatic longint point_index(int k);
    return (job_start_position + longint'(k) * clamped_step(job_step)) >>> 16;
  endfunction

  function automatic logic [11:0] sample_at(longint index);
    if (index < 0)
      return samples[0];
    if (index > 8 * job_beats - 1)
      return samples[8 * job_beats - 1];
    return samples[index];
  endfunction

  // TILE DRIVER
  // Beats go out in list order, one per cycle while the port is ready.
  logic         beat_tag_list [MAX_BEATS + 16];
  logic [127:0] beat_data_list [MAX_BEATS + 16];
  int           beat_count = 0;
  int           beats_sent = 0;
  int           beat_gap_pct = 0;
  logic         beat_offer;
  longint       last_sample_edge;

  always @(negedge clk) begin
    beat_offer = beats_sent < beat_count && $urandom_range(99) >= beat_gap_pct;
    tile_valid = beat_offer;
    tile_tag = beat_offer ? beat_tag_list[beats_sent] : 1'b0;
    tile_data = beat_offer ? beat_data_list[beats_sent] : 'x;
  end

  always @(posedge clk) begin
    if (tile_valid & tile_ready) begin
      if (!beat_tag_list[beats_sent])
        last_sample_edge = cycle + 1;
      beats_sent = beats_sent + 1;
    end
  end

  task automatic restart_list;
    if (beats_sent == beat_count) begin
      beats_sent = 0;
      beat_count = 0;
    end
  endtask

  task automatic add_sample_beats(int beats, int first = 0);
    restart_list();
    for (int row = first; row < first + beats; row++) begin
      logic [127:0] data;
      for (int j = 0; j < 8; j++) begin
        logic [11:0] value;
        value = 12'($urandom);
        samples[8*row + j] = value;
        data[16*j +: 16] = {4'($urandom), value};
      end
      beat_tag_list[beat_count] = 1'b0;
      beat_data_list[beat_count] = data;
      beat_count++;
    end
  endtask

  task automatic add_coefficient_beat(logic [7:0] address, logic [127:0] data);
    restart_list();
    for (int j = 0; j < 4; j++)
      data[16*j+14 +: 2] = address[2*j +: 2];
    beat_tag_list[beat_count] = 1'b1;
    beat_data_list[beat_count] = data;
    beat_count++;
  endtask

  // OUTPUT READY
  int ready_low_pct = 0;

  always @(negedge clk)
    out_ready = $urandom_range(99) >= ready_low_pct;

  // P2 CHECK
  // Each P2 value is checked at the enabled edge that moves it on.
  int     next_point [LANES];

  always @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      if (ready_registered[i] & lanes_active & p2_valid[i]) begin
        int k;
        longint n;
        longint position_fixed;
        logic [95:0] window;
        logic [1:0] raw;
        k = next_point[i];
        position_fixed = job_start_position + longint'(k) * clamped_step(job_step);
        n = position_fixed >>> 16;
        for (int j = 0; j < 8; j++)
          window[12*j +: 12] = sample_at(n - 3 + j);
        if (k == 0)
          raw = 2'd0;
        else
          raw = 2'(n - point_index(k - 1) > 3 ? 3 : n - point_index(k - 1));
        if (k >= job_points || p2_window[i] !== window || p2_phase[i] !== 7'(position_fixed >> 9)
            || p2_raw_count[i] !== raw) begin
          if (errors < 10)
            $display("ERROR lane %0d point %0d: window %h phase %0d raw %0d, expected %h %0d %0d",
                     i, k, p2_window[i], p2_phase[i], p2_raw_count[i], window,
                     7'(position_fixed >> 9), raw);
          errors++;
        end
        next_point[i] = k + LANES;
      end
    end
  end

  // SRAM PORT CHECK
  always @(posedge clk) begin
    if (tile_buffer.tiles[0].parities[0].write_here & tile_buffer.tiles[0].parities[0].read_here
        | tile_buffer.tiles[0].parities[1].write_here & tile_buffer.tiles[0].parities[1].read_here
        | tile_buffer.tiles[1].parities[0].write_here & tile_buffer.tiles[1].parities[0].read_here
        | tile_buffer.tiles[1].parities[1].write_here & tile_buffer.tiles[1].parities[1].read_here) begin
      $display("ERROR read and write on one macro in cycle %0d", cycle);
      errors++;
    end
  end

  // ISSUE RECORD
  longint first_issue_edge;
  longint last_issue_edge;
  int     issued_groups;
  int     enabled_edges;
  int     trace_cycles = 0;
  bit     trace_boundary = 0;

  always @(posedge clk) begin
    if (issued_groups > 0 && position.points_pending && position.stage_enable)
      enabled_edges++;
    if (position.issue) begin
      if (issued_groups == 0) begin
        first_issue_edge = cycle + 1;
        enabled_edges = 1;
      end
      last_issue_edge = cycle + 1;
      issued_groups++;
    end
    if (trace_cycles > 0 && issued_groups > 0 || trace_boundary && rows_captured >= 18'd508 && rows_captured <= 18'd514) begin
      longint head;
      head = longint'(rows_captured) - longint'(row_prefetch.fill);
      $write("  cycle %0d: head %0d, rows %0d to %0d", cycle - first_issue_edge, head, head,
             head + longint'(row_prefetch.fill) - 1);
      if (row_prefetch.capture)
        $write(", rows %0d and %0d arriving", rows_captured, rows_captured + 1);
      if (row_prefetch.read)
        $write(", reads rows %0d and %0d", 2 * read_pair, 2 * read_pair + 1);
      if (position.issue)
        $write(", issues points %0d to %0d", LANES * (issued_groups - 1), LANES * issued_groups - 1);
      $write("\n");
      if (trace_cycles > 0)
        trace_cycles--;
    end
  end

  // JOB RUN
  task automatic start_job(longint start_position, longint step, int points, int beats);
    job_start_position = start_position;
    job_step = step;
    job_points = points;
    job_beats = beats;
    for (int i = 0; i < LANES; i++)
      next_point[i] = i;
    issued_groups = 0;
    @(negedge clk);
    job_params = '0;
    job_params[35:0] = 36'(start_position);
    job_params[53:36] = 18'(step);
    job_params[73:54] = 20'(points);
    job_params[90:74] = 17'(beats);
    job_start = 1'b1;
    @(negedge clk);
    job_start = 1'b0;
  endtask

  task automatic finish_job(string name, bit check_delay, bit check_rate);
    longint start_cycle;
    start_cycle = cycle;
    @(negedge clk);
    while (job_running) begin
      @(negedge clk);
      if (cycle - start_cycle > 200000) begin
        $display("ERROR %s: job does not end", name);
        errors++;
        break;
      end
    end
    for (int i = 0; i < LANES; i++) begin
      int expected;
      expected = job_points > i && job_beats > 0 ? ((job_points - 1 - i) / LANES) * LANES + i + LANES : i;
      if (next_point[i] != expected) begin
        $display("ERROR %s: lane %0d checked up to point %0d, expected %0d", name, i, next_point[i], expected);
        errors++;
      end
    end
    $write("%s: %0d points", name, job_points);
    if (check_delay) begin
      $write(", front delay %0d", first_issue_edge - last_sample_edge);
      if (first_issue_edge - last_sample_edge != 5) begin
        $display("\nERROR %s: front delay is not 5", name);
        errors++;
      end
    end
    if (check_rate && issued_groups > 1)
      $write(", %0d groups in %0d cycles (%.4f per cycle)", issued_groups,
             last_issue_edge - first_issue_edge + 1,
             real'(issued_groups) / real'(last_issue_edge - first_issue_edge + 1));
    if (check_rate && issued_groups > 1 && enabled_edges != issued_groups
        && LANES * clamped_step(job_step) <= 8 * 65536) begin
      $display("\nERROR %s: %0d enabled edges for %0d groups", name, enabled_edges, issued_groups);
      errors++;
    end
    $write("\n");
  endtask

  task automatic run_job(string name, longint start_position, longint step, int points, int beats,
                         bit check_delay, bit check_rate);
    start_job(start_position, step, points, beats);
    repeat (12) @(negedge clk);
    add_sample_beats(beats);
    finish_job(name, check_delay, check_rate);
  endtask

  // TILE PORT RULES
  task automatic coefficient_rules;
    int writes;
    int expected_writes;
    writes = 0;
    fork
      begin
        start_job(40 << 16, 1 << 16, 64, 24);
        add_coefficient_beat(8'h11, {8{16'h0123}});
        add_sample_beats(10);
        add_coefficient_beat(8'h22, {8{16'h0456}});
        add_sample_beats(14, 10);
        add_coefficient_beat(8'h33, {8{16'h0789}});
        finish_job("coefficient beats around a job", 0, 0);
        repeat (4) @(negedge clk);
      end
      begin
        repeat (400) begin
          @(posedge clk);
          if (coef_write) begin
            writes++;
            if (coef_write_address != (writes == 1 ? 8'h11 : 8'h33) || coef_write_data[13:0] !== (writes == 1 ? 14'h0123 : 14'h0789)) begin
              $display("ERROR coefficient write %0d: address %h data %h", writes, coef_write_address, coef_write_data[15:0]);
              errors++;
            end
            if (writes == 2 && job_running) begin
              $display("ERROR coefficient beat after the last sample beat written while the job runs");
              errors++;
            end
          end
        end
      end
    join
    expected_writes = 2;
    if (writes != expected_writes || !coefficient_error) begin
      $display("ERROR coefficient rules: %0d writes, error flag %0d", writes, coefficient_error);
      errors++;
    end
    start_job(0, 1 << 16, 0, 0);
    @(negedge clk);
    if (coefficient_error) begin
      $display("ERROR coefficient error flag not cleared at the next job start");
      errors++;
    end
    finish_job("segment_beats 0", 0, 0);
  endtask

  // RESET TIMING
  // The reset pin is sampled low at edges k to k + 3. tile_ready must be low in
  // cycles k + 1 to k + 5 and high again in cycle k + 6.
  task automatic reset_timing;
    longint reset_edge;
    logic [7:0] ready_seen;
    add_sample_beats(3);
    @(negedge clk);
    core_rst_n = 1'b0;
    reset_edge = cycle + 1;
    for (int c = 0; c < 8; c++) begin
      @(negedge clk);
      if (c == 3)
        core_rst_n = 1'b1;
      ready_seen[c] = tile_ready;
    end
    if (ready_seen[1] || ready_seen[2] || ready_seen[3] || ready_seen[4] || ready_seen[5] || !ready_seen[6]
        || tile_port.count != 2'd1) begin
      $display("ERROR tile_ready after a reset at edge %0d: %b", reset_edge, ready_seen);
      errors++;
    end
    beat_count = beats_sent;
    $display("core reset: tile_ready low in cycles k + 1 to k + 5, a beat taken at edge k + 7");
  endtask

  // CORE RESET IN A JOB
  // The controller drops the rest of the segment, and the next job must run
  // from a clean front end.
  task automatic reset_in_job;
    start_job((5 << 16) + 1234, 100000, 2000, 400);
    repeat (12) @(negedge clk);
    add_sample_beats(400);
    repeat (600) @(negedge clk);
    core_rst_n = 1'b0;
    beat_count = beats_sent;
    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (job_running || lanes_active || p2_valid != '0 || tile_port.count != 2'd0) begin
      $display("ERROR state left after a core reset in a job");
      errors++;
    end
    $display("core reset in a job at point %0d", next_point[0]);
    run_job("job after a core reset", (9 << 16) + 99, 150000, 700, 300, 1, 1);
  endtask

  // RANDOM JOBS
  task automatic random_jobs(int count);
    for (int n = 0; n < count; n++) begin
      longint start_position;
      longint step;
      int points;
      int beats;
      beats = $urandom_range(9) == 0 ? $urandom_range(3) : $urandom_range(1, 700);
      start_position = longint'($urandom_range(8 * beats + 40)) * 65536 + $urandom_range(65535);
      step = $urandom_range(7) == 0 ? $urandom_range(600) : $urandom_range(18'h3ffff);
      points = $urandom_range(5) == 0 ? $urandom_range(3) : $urandom_range(900);
      ready_low_pct = $urandom_range(3) == 0 ? $urandom_range(60) : 0;
      beat_gap_pct = $urandom_range(3) == 0 ? $urandom_range(60) : 0;
      start_job(start_position, step, points, beats);
      repeat ($urandom_range(12)) @(negedge clk);
      add_sample_beats(beats);
      finish_job($sformatf("random job %0d (start %0d, step %0d, %0d beats, ready low %0d%%)", n,
                           start_position, step, beats, ready_low_pct), 0, 0);
    end
    ready_low_pct = 0;
    beat_gap_pct = 0;
  endtask

  initial begin
    tile_valid = 1'b0;
    job_start = 1'b0;
    job_params = '0;
    core_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge clk);

    run_job("step 1/128, start 0", 0, 512, 600, 40, 1, 1);
    run_job("step 1, start 10.25", (10 << 16) + 16384, 65536, 700, 100, 1, 1);
    run_job("step 2.5, start 5.5, two tile boundaries", (5 << 16) + 32768, 163840, 3400, 1100, 0, 1);
    trace_cycles = 16;
    trace_boundary = 1;
    $display("step 3, start 3.0, from the first issue and across row 512:");
    run_job("step 3, start 3.0, two tile boundaries", 3 << 16, 196608, 2900, 1100, 0, 1);
    trace_boundary = 0;
    run_job("step 3, start 0, 64 beats", 0, 196608, 160, 64, 1, 1);
    run_job("step 3, start 2047 (odd base row)", (2047 << 16) + 7, 196608, 200, 512, 1, 1);
    run_job("start beyond the segment end", 1000 << 16, 65536, 7, 20, 1, 0);
    run_job("positions running past the end", 100 << 16, 196608, 41, 16, 1, 0);
    run_job("one beat", 1 << 16, 40000, 5, 1, 1, 0);
    run_job("two beats, start in the last row", 13 << 16, 70000, 9, 2, 1, 0);
    run_job("step 0 taken as 1/128", 3 << 16, 0, 300, 8, 1, 0);
    run_job("step above 3 taken as 3", 3 << 16, 18'h3ffff, 300, 200, 1, 0);
    run_job("point count 1", 77 << 16, 65536, 1, 30, 1, 0);
    run_job("point count 0", 0, 65536, 0, 30, 0, 0);

    ready_low_pct = 25;
    run_job("out_ready low 25%, step 5/128", (3 << 16) + 99, 2560, 3000, 60, 0, 1);
    run_job("out_ready low 25%, step 3", 3 << 16, 196608, 2000, 800, 0, 1);
    ready_low_pct = 0;
    beat_gap_pct = 30;
    run_job("tile beats missing 30%, step 3", 3 << 16, 196608, 2000, 800, 0, 1);
    beat_gap_pct = 0;

    coefficient_rules();
    reset_in_job();
    random_jobs(40);
    reset_timing();

    if (errors == 0)
      $display("FRONT BENCH PASS");
    else
      $display("FRONT BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
