`timescale 1ns/1ps

module maggiore_tb;

  localparam int LANES = 2;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_DRIVE_DELAY = 2.0;

  localparam int MAX_JOBS = 64;
  localparam int MAX_COEFFICIENTS = 2048;
  localparam int MAX_SAMPLES = 4096;
  localparam int MAX_EXPECTED = 4096;
  localparam int SWEEP_LAST = 70;                  // core cycles from the update to an idle handshake, with margin

  localparam int BUSY = 106;
  localparam int PENDING = 107;
  localparam int GO_LOST = 108;
  localparam int GO_REFUSED = 109;
  localparam int COEFFICIENT_ERROR = 110;
  localparam logic [111:0] FULL = '1;
  localparam logic [111:0] CLEAR = 112'(1) << 105;

  // RUN SETTINGS
  string test_name;
  int    seed;
  real   core_period;
  real   core_high;
  real   core_low;
  real   core_drive_delay;
  real   ring_offset;
  bit    failed;

  // DUT PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic         tile_valid;
  logic         tile_tag;
  logic [127:0] tile_data;
  logic         tile_ready;
  logic         out_valid;
  logic [191:0] out_data;
  logic         out_ready;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in;
  logic         ring_shift;
  logic         ring_update;
  logic         ring_out;
  logic         scan_en;
  logic [8:0]   scan_in;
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

  // CASE DATA
  logic [415:0] job_table [MAX_JOBS];
  logic [127:0] coefficient_store [MAX_COEFFICIENTS];
  logic [127:0] sample_store [MAX_SAMPLES];
  logic [191:0] expected_store [MAX_EXPECTED];

  function automatic logic [111:0] segment(int job);
    return job_table[job][111:0];
  endfunction

  function automatic logic [111:0] poll_word(int job);
    return {8'b0, job_table[job][103:0]};
  endfunction

  function automatic bit job_error(int job);
    return job_table[job][112];
  endfunction

  function automatic bit sawtooth_job(int job);
    return job_table[job][113];
  endfunction

  function automatic int field(int job, int index);
    return int'(job_table[job][128 + 32 * index +: 32]);
  endfunction

  function automatic int coefficient_first(int job); return field(job, 0); endfunction
  function automatic int coefficient_count(int job); return field(job, 1); endfunction
  function automatic int sample_first(int job);      return field(job, 2); endfunction
  function automatic int sample_count(int job);      return field(job, 3); endfunction
  function automatic int expected_first(int job);    return field(job, 4); endfunction
  function automatic int expected_count(int job);    return field(job, 5); endfunction
  function automatic int late_first(int job);        return field(job, 6); endfunction
  function automatic int late_count(int job);        return field(job, 7); endfunction
  function automatic int late_after(int job);        return field(job, 8); endfunction

  // RANDOM NUMBERS
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // VERDICT
  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL %s: %s (core cycle %0d, ring cycle %0d, %.3f ns)", test_name, message, core_cycle, ring_cycle,
               $realtime);
    failed = 1;
    $finish;
  endfunction

  task automatic halt();
    forever
      @(core_tick);
  endtask

  // STATUS WORDS
  function automatic logic [111:0] status(int job, bit busy, bit pending, bit go_lost, bit go_refused,
                                          bit coefficient_error);
    return {1'b0, coefficient_error, go_refused, go_lost, pending, busy, 2'b00, job_table[job][103:0]};
  endfunction

  function automatic logic [111:0] status_bits(logic [103:0] job_bits, bit busy, bit pending, bit go_lost,
                                               bit go_refused, bit coefficient_error);
    return {1'b0, coefficient_error, go_refused, go_lost, pending, busy, 2'b00, job_bits};
  endfunction

  function automatic logic [111:0] all_but(int index);
    logic [111:0] mask = FULL;
    mask[index] = 1'b0;
    return mask;
  endfunction

  function automatic string describe_status(logic [111:0] word);
    return $sformatf("job %h busy %b pending %b go_lost %b go_refused %b coefficient_error %b bits 105:104 %b bit 111 %b",
                     word[103:0], word[BUSY], word[PENDING], word[GO_LOST], word[GO_REFUSED],
                     word[COEFFICIENT_ERROR], word[105:104], word[111]);
  endfunction

  // TILE DRIVER
  typedef struct packed {
    logic         tag;
    logic [127:0] data;
    logic         last;
  } tile_beat_t;

  tile_beat_t tile_queue [$];
  tile_beat_t restart_beats [$];
  bit tile_offered;
  int tile_gap_percent;
  int last_sample_edge;

  // A segment too long for the case files carries the generator's sawtooth, x[i] = (37 i) xor (i >> 9) in 12 bits.
  function automatic logic [127:0] sawtooth_beat(int row);
    logic [127:0] beat;
    logic [11:0] sample;
    for (int j = 0; j < 8; j++) begin
      sample = 12'(((8 * row + j) * 37) ^ ((8 * row + j) >> 9));
      beat[16 * j +: 16] = {{4{sample[11]}}, sample};
    end
    return beat;
  endfunction

  function automatic logic [127:0] sample_beat(int job, int row);
    if (sawtooth_job(job))
      return sawtooth_beat(row);
    return sample_store[sample_first(job) + row];
  endfunction

  function automatic void push_coefficients(int first, int count);
    for (int i = 0; i < count; i++)
      tile_queue.push_back('{tag: 1'b1, data: coefficient_store[first + i], last: 1'b0});
  endfunction

  function automatic void push_samples(int job);
    int count = sample_count(job);
    for (int i = 0; i < count; i++) begin
      if (late_count(job) > 0 && late_after(job) == i && i > 0)
        push_coefficients(late_first(job), late_count(job));
      tile_queue.push_back('{tag: 1'b0, data: sample_beat(job, i), last: i == count - 1});
    end
    if (late_count(job) > 0 && late_after(job) == count && count > 0)
      push_coefficients(late_first(job), late_count(job));
  endfunction

  function automatic void send_job_beats(int job);
    push_coefficients(coefficient_first(job), coefficient_count(job));
    if (late_count(job) > 0 && late_after(job) == 0)
      push_coefficients(late_first(job), late_count(job));
    push_samples(job);
  endfunction

  function automatic void set_restart_coefficients(int job);
    restart_beats.delete();
    for (int i = 0; i < coefficient_count(job); i++)
      restart_beats.push_back('{tag: 1'b1, data: coefficient_store[coefficient_first(job) + i], last: 1'b0});
  endfunction

  function automatic void set_restart_samples(int job);
    restart_beats.delete();
    for (int i = 0; i < sample_count(job); i++)
      restart_beats.push_back('{tag: 1'b0, data: sample_beat(job, i), last: i == sample_count(job) - 1});
  endfunction

  function automatic bit tile_idle();
    return tile_queue.size() == 0 && !tile_offered;
  endfunction

  // COMPOSITOR
  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_EIGHTHS,
    READY_RANDOM,
    READY_PATTERN
  } ready_mode_t;

  ready_mode_t ready_mode;
  int ready_percent;
  int eighths_origin;
  bit [7:0] eighths_low;
  bit ready_pattern [$];
  int pattern_position;
  bit forbid_out_valid;

  function automatic void start_eighths();
    ready_mode = READY_EIGHTHS;
    eighths_origin = core_cycle + 1;
  endfunction

  function automatic logic next_out_ready();
    int position;
    int first;
    int second;
    case (ready_mode)
      READY_LOW:
        return 1'b0;
      READY_EIGHTHS: begin
        position = (core_cycle - eighths_origin) % 8;
        if (position == 0) begin
          first = random_below(8);
          second = (first + 1 + random_below(7)) % 8;
          eighths_low = '0;
          eighths_low[first] = 1'b1;
          eighths_low[second] = 1'b1;
        end
        return !eighths_low[position];
      end
      READY_RANDOM:
        return random_below(100) < ready_percent;
      READY_PATTERN: begin
        pattern_position++;
        return ready_pattern[(pattern_position - 1) % ready_pattern.size()];
      end
      default:
        return 1'b1;
    endcase
  endfunction

  // SCOREBOARD
  logic [191:0] expected_queue [$];
  int expected_job [$];
  int expected_beat [$];
  int received_beats;
  int measure_job;
  int measure_first_edge;
  int measure_last_edge;
  int measure_points;
  int first_valid_cycle;
  bit watch_first_valid;

  function automatic void expect_job(int job);
    for (int i = 0; i < expected_count(job); i++) begin
      expected_queue.push_back(expected_store[expected_first(job) + i]);
      expected_job.push_back(job);
      expected_beat.push_back(i);
    end
  endfunction

  function automatic string describe_slot(logic [47:0] slot);
    return $sformatf("valid %b mode %0d value %0d min %0d max %0d bit14 %b", slot[15], slot[13:12],
                     $signed(slot[11:0]), $signed(slot[31:16]), $signed(slot[47:32]), slot[14]);
  endfunction

  function automatic void check_beat(logic [191:0] beat, int edge_number);
    logic [191:0] wanted;
    int job;
    int index;
    string detail;
    if (expected_queue.size() == 0) begin
      fail($sformatf("unexpected output beat %h at edge %0d", beat, edge_number));
      return;
    end
    wanted = expected_queue.pop_front();
    job = expected_job.pop_front();
    index = expected_beat.pop_front();
    if (beat !== wanted) begin
      detail = "";
      for (int slot = 0; slot < 4; slot++)
        if (beat[48 * slot +: 48] !== wanted[48 * slot +: 48])
          detail = {detail, $sformatf("; slot %0d expected %s, got %s", slot, describe_slot(wanted[48 * slot +: 48]),
                                      describe_slot(beat[48 * slot +: 48]))};
      fail($sformatf("job %0d beat %0d (point %0d) at edge %0d: expected %h, got %h%s", job, index, LANES * index,
                     edge_number, wanted, beat, detail));
      return;
    end
    received_beats++;
    if (job == measure_job) begin
      if (measure_first_edge < 0)
        measure_first_edge = edge_number;
      measure_last_edge = edge_number;
      for (int slot = 0; slot < LANES; slot++)
        measure_points += beat[48 * slot + 15];
    end
  endfunction

  function automatic void start_measure(int job);
    measure_job = job;
    measure_first_edge = -1;
    measure_last_edge = -1;
    measure_points = 0;
  endfunction

  // CORE CYCLE
  int core_cycle;
  real core_edge_time;
  event core_tick;
  bit core_low_edge [4];
  int core_reset_from;
  int core_reset_length;
  bit checks_armed;
  bit powering_up;
  int core_resets;

  bit sweep_armed;
  bit sweep_ring_too;
  int sweep_offset;
  int sweep_first_edge;
  int sweep_reset_edge;

  function automatic void arm_sweep(int offset, bit ring_too);
    sweep_armed = 1;
    sweep_offset = offset;
    sweep_ring_too = ring_too;
    update_edge_known = 0;
  endfunction

  function automatic void place_sweep();
    int steps;
    real reset_time;
    int ring_edge;
    steps = int'($ceil((update_edge_time - 0.0005 - core_edge_time) / core_period));
    if (steps < 1)
      steps = 1;
    sweep_first_edge = core_cycle + steps;
    sweep_reset_edge = sweep_first_edge + sweep_offset;
    if (sweep_reset_edge - 1 < core_cycle)
      fail($sformatf("reset offset %0d is too early to place", sweep_offset));
    core_reset_from = sweep_reset_edge - 1;
    core_reset_length = 4;
    if (sweep_ring_too) begin
      reset_time = core_edge_time + (sweep_reset_edge - core_cycle) * core_period;
      ring_edge = ring_cycle + int'($ceil((reset_time - 0.0005 - ring_edge_time) / RING_PERIOD));
      if (ring_edge - 1 <= ring_cycle)
        ring_edge = ring_cycle + 2;
      ring_reset_from = ring_edge - 1;
      ring_reset_length = 4;
    end
    sweep_armed = 0;
  endfunction

  function automatic void core_step();
    logic ready_now;
    logic valid_now;
    logic [191:0] data_now;
    tile_beat_t beat;
    ready_now = tile_ready;
    valid_now = out_valid;
    data_now = out_data;

    // RESET WINDOW
    for (int i = 3; i > 0; i--)
      core_low_edge[i] = core_low_edge[i - 1];
    core_low_edge[0] = !core_rst_n;
    if (core_low_edge[1] || core_low_edge[2]) begin
      if (ready_now !== 1'b0)
        fail("tile_ready is not low while the core is in reset");
      if (valid_now !== 1'b0)
        fail("out_valid is not low while the core is in reset");
    end else if (core_low_edge[3]) begin
      if (ready_now !== 1'b1)
        fail("tile_ready is not high in cycle j + 2 of the core reset");
    end
    if (core_cycle >= 2)
      checks_armed = 1;
    if (checks_armed && (ready_now === 1'bx || valid_now === 1'bx))
      fail("tile_ready or out_valid is unknown");
    if (forbid_out_valid && valid_now)
      fail("out_valid rose although out_ready has been low since the job started");
    if (watch_first_valid && valid_now === 1'b1 && first_valid_cycle < 0)
      first_valid_cycle = core_cycle;

    // RESET SCHEDULE
    if (sweep_armed && update_edge_known)
      place_sweep();
    if (core_cycle == core_reset_from) begin
      core_resets++;
      tile_queue = restart_beats;
      tile_offered = 0;
    end
    if (core_cycle == core_reset_from + 2) begin
      tile_queue = restart_beats;
      tile_offered = 0;
      expected_queue.delete();
      expected_job.delete();
      expected_beat.delete();
    end

    // POWER-UP ORDER
    // The core reset is released only after the ring reset has been sampled low
    // at its minimum of four edges, since the request synchronizer is not reset.
    if (powering_up && ring_low_samples >= 4) begin
      core_reset_length = core_cycle + 1 - core_reset_from;
      powering_up = 0;
    end

    // INPUTS
    core_rst_n = !(core_cycle >= core_reset_from && core_cycle < core_reset_from + core_reset_length);
    if (!tile_offered && tile_queue.size() > 0)
      tile_offered = tile_gap_percent == 0 || random_below(100) >= tile_gap_percent;
    tile_valid = tile_offered;
    if (tile_queue.size() > 0) begin
      tile_tag = tile_queue[0].tag;
      tile_data = tile_queue[0].data;
    end
    out_ready = next_out_ready();

    // TRANSFERS AT THE NEXT EDGE
    if (tile_offered && ready_now === 1'b1) begin
      beat = tile_queue.pop_front();
      tile_offered = 0;
      if (beat.last)
        last_sample_edge = core_cycle + 1;
    end
    if (checks_armed && valid_now === 1'b1 && out_ready)
      check_beat(data_now, core_cycle + 1);
  endfunction

  // RING CYCLE
  int ring_cycle;
  real ring_edge_time;
  event ring_tick;
  logic ring_out_sample;
  bit ring_low_edge [3];
  int ring_reset_from;
  int ring_reset_length;
  int ring_clear_edges;
  int ring_low_samples;
  logic host_shift;
  logic host_in;
  logic host_update;
  bit shifted_last_cycle;
  real update_edge_time;
  bit update_edge_known;
  bit ring_sweep_armed;
  int ring_sweep_offset;

  logic [111:0] check_word;
  logic [111:0] check_mask;
  bit check_valid;
  bit check_from_reset;
  string check_label;

  function automatic void ring_step();
    ring_out_sample = ring_out;

    // RESET WINDOW
    ring_low_edge[2] = ring_low_edge[1];
    ring_low_edge[1] = ring_low_edge[0];
    ring_low_edge[0] = !ring_rst_n;
    ring_low_samples += !ring_rst_n;
    if (ring_low_edge[2]) begin
      if (ring_out !== 1'b0)
        fail("ring_out is not 0 during the ring reset");
      ring_clear_edges++;
      check_word = '0;
      check_mask = FULL;
      check_valid = 1;
      check_from_reset = 1;
      check_label = "cleared segment after a ring reset";
    end else if (shifted_last_cycle && check_from_reset) begin
      check_valid = 0;
      check_from_reset = 0;
    end

    // INPUTS
    ring_rst_n = !(ring_cycle >= ring_reset_from && ring_cycle < ring_reset_from + ring_reset_length);
    ring_shift = host_shift;
    ring_in = host_in;
    ring_update = host_update;
    shifted_last_cycle = host_shift && !host_update;
    if (host_update) begin
      update_edge_time = ring_edge_time + RING_PERIOD;
      update_edge_known = 1;
    end
  endfunction

  // RING HOST
  function automatic void compare_read(logic [111:0] read, logic [111:0] word, logic [111:0] mask, string label);
    if (((read ^ word) & mask) != '0)
      fail($sformatf("ring read-back after %s: expected %s, got %s", label, describe_status(word),
                     describe_status(read)));
  endfunction

  // The expectation is taken when the first bit is read, so that a reset that ends just before the shift still
  // counts; a reset edge during the shift voids the comparison.
  task automatic ring_shift_word(input logic [111:0] word, output logic [111:0] read);
    int clears;
    bit had_check;
    logic [111:0] expected;
    logic [111:0] mask;
    string label;
    for (int i = 0; i < 112; i++) begin
      host_shift = 1'b1;
      host_in = word[i];
      host_update = 1'b0;
      @(ring_tick);
      read[i] = ring_out_sample;
      if (i == 0) begin
        clears = ring_clear_edges;
        had_check = check_valid;
        expected = check_word;
        mask = check_mask;
        label = check_label;
      end
    end
    host_shift = 1'b0;
    host_in = 1'b0;
    if (had_check && ring_clear_edges == clears)
      compare_read(read, expected, mask, label);
  endtask

  task automatic ring_write(input logic [111:0] word, input logic [111:0] expected, input logic [111:0] mask,
                            input string label, input bit shift_on_update = 0);
    logic [111:0] read;
    @(ring_tick);
    if (ring_sweep_armed) begin
      ring_reset_from = ring_cycle + 113 + ring_sweep_offset;
      ring_reset_length = 4;
      ring_sweep_armed = 0;
    end
    ring_shift_word(word, read);
    host_update = 1'b1;
    host_shift = shift_on_update;
    @(ring_tick);
    host_update = 1'b0;
    host_shift = 1'b0;
    check_word = expected;
    check_mask = mask;
    check_valid = 1;
    check_from_reset = 0;
    check_label = label;
  endtask

  task automatic ring_read_back(output logic [111:0] read);
    @(ring_tick);
    ring_shift_word('0, read);
    check_word = '0;
    check_mask = FULL;
    check_valid = 1;
    check_from_reset = 0;
    check_label = "a shift of zeros";
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(ring_tick);
  endtask

  // WAITS
  task automatic core_cycles(input int cycles);
    repeat (cycles) @(core_tick);
  endtask

  task automatic wait_done(input string what, input int limit);
    int start = core_cycle;
    while (!(tile_idle() && expected_queue.size() == 0)) begin
      @(core_tick);
      if (core_cycle - start > limit) begin
        fail($sformatf("%s did not complete in %0d cycles: %0d tile beats and %0d output beats outstanding", what, limit,
                       tile_queue.size(), expected_queue.size()));
        halt();
      end
    end
    core_cycles(4);
  endtask

  task automatic wait_tile_idle(input int limit);
    int start = core_cycle;
    while (!tile_idle()) begin
      @(core_tick);
      if (core_cycle - start > limit) begin
        fail($sformatf("the tile port took no beat for %0d cycles (%0d outstanding)", limit, tile_queue.size()));
        halt();
      end
    end
  endtask

  task automatic wait_core_reset_done();
    while (sweep_armed)
      @(core_tick);
    while (core_cycle < core_reset_from + core_reset_length + 4)
      @(core_tick);
  endtask

  task automatic wait_ring_reset_done();
    while (sweep_armed || ring_sweep_armed)
      @(ring_tick);
    while (ring_cycle < ring_reset_from + ring_reset_length)
      @(ring_tick);
  endtask

  task automatic core_reset_now(input int length);
    @(core_tick);
    core_reset_from = core_cycle + 1;
    core_reset_length = length;
    wait_core_reset_done();
  endtask

  task automatic ring_reset_now(input int length);
    @(ring_tick);
    ring_reset_from = ring_cycle + 1;
    ring_reset_length = length;
    wait_ring_reset_done();
  endtask

  task automatic wait_beats_of(input int job, input int count, input int limit);
    int start = core_cycle;
    while (expected_queue.size() > 0 && expected_job[0] == job && expected_beat[0] < count) begin
      @(core_tick);
      if (core_cycle - start > limit) begin
        fail($sformatf("job %0d gave no output beat %0d within %0d cycles", job, count, limit));
        halt();
      end
    end
  endtask

  // JOBS
  bit last_error;

  task automatic run_job(input int job);
    send_job_beats(job);
    expect_job(job);
    ring_write(segment(job), status(job, 1, 1, 0, 0, last_error), FULL, $sformatf("the go of job %0d", job));
    wait_done($sformatf("job %0d", job), 20000 + 4 * sample_count(job) + 4 * expected_count(job));
    last_error = job_error(job);
  endtask

  task automatic load_coefficients(input int job);
    push_coefficients(coefficient_first(job), coefficient_count(job));
    wait_tile_idle(4000);
  endtask

  task automatic final_poll(input int job);
    logic [111:0] read;
    ring_write(poll_word(job) | CLEAR, status(job, 0, 0, 0, 0, last_error), FULL, "the closing status poll");
    ring_read_back(read);
  endtask

  task automatic random_traffic();
    int modes [5] = '{100, 95, 80, 60, 30};
    int gaps [4] = '{0, 0, 10, 50};
    ready_percent = modes[random_below(5)];
    ready_mode = ready_percent == 100 ? READY_HIGH : READY_RANDOM;
    tile_gap_percent = gaps[random_below(4)];
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    real rate;
    send_job_beats(0);
    expect_job(0);
    send_job_beats(1);
    expect_job(1);
    start_measure(0);
    ring_write(segment(0), status(0, 1, 1, 0, 0, 0), FULL, "the go of the step-3 job");
    ring_write(segment(1), status(1, 1, 1, 0, 0, 0), FULL, "the go of the step-1 job");
    wait_done("the workload", 20000);
    final_poll(1);
    rate = 100.0 * measure_points / (LANES * (measure_last_edge - measure_first_edge + 1));
    $display("INFO step-3 job: %0d points from edge %0d to %0d", measure_points, measure_first_edge, measure_last_edge);
    $display("FIGURE sustained_rate_pct %.3f", rate);
  endtask

  // TEST: STALLS
  task automatic test_stalls();
    real rate;
    int job;
    int offset;
    send_job_beats(0);
    expect_job(0);
    ready_mode = READY_LOW;
    core_cycles(2);
    forbid_out_valid = 1;
    ring_write(segment(0), status(0, 1, 1, 0, 0, 0), FULL, "the go of the held job");
    wait_tile_idle(4000);
    core_cycles(300);
    forbid_out_valid = 0;
    ready_mode = READY_HIGH;
    wait_done("the held job", 4000);

    send_job_beats(1);
    expect_job(1);
    start_measure(1);
    start_eighths();
    ring_write(segment(1), status(1, 1, 1, 0, 0, 0), FULL, "the go of the stalled job");
    wait_done("the stalled job", 20000);
    rate = 100.0 * (real'(measure_points) / (LANES * (measure_last_edge - measure_first_edge + 1))) / 0.75;
    $display("INFO stalled job: %0d points from edge %0d to %0d", measure_points, measure_first_edge, measure_last_edge);
    $display("FIGURE stalled_rate_pct %.3f", rate);

    ready_pattern.delete();
    for (int length = 1; length <= 4; length++)
      for (int spacing = 1; spacing <= 17 - 3 * length; spacing++)
        for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
          for (int i = 0; i < length; i++)
            ready_pattern.push_back(1'b0);
          for (int i = 0; i < spacing; i++)
            ready_pattern.push_back(1'b1);
        end
    pattern_position = 0;
    ready_mode = READY_PATTERN;
    run_job(2);

    ready_mode = READY_RANDOM;
    ready_percent = 50;
    run_job(3);
    ready_mode = READY_HIGH;

    // last group held in the lanes
    // Each job has one group. Its samples are sent once the job has started, so the group enters P0 at edge a + 5
    // when the last sample beat is taken at edge a. out_ready falls in cycle a + offset and stays low across a poll:
    // the group cannot leave the lanes, so the job must still be running, and the row sent after the last sample
    // beat must wait for the job's end.
    for (int i = 0; i < 4; i++) begin
      job = 4 + i;
      offset = 4 + i;
      expect_job(job);
      ring_write(segment(job), status(job, 1, 1, 0, 0, last_error), FULL, $sformatf("the go of job %0d", job));
      ring_idle(6);
      last_sample_edge = -1;
      push_samples(job);
      while (last_sample_edge < 0 || core_cycle < last_sample_edge + offset - 1)
        @(core_tick);
      ready_mode = READY_LOW;
      ring_write(poll_word(job), status(job, 1, 0, 0, 0, 0), FULL,
                 $sformatf("a poll with out_ready low from cycle a + %0d", offset));
      ready_mode = READY_HIGH;
      wait_done($sformatf("the job held from cycle a + %0d", offset), 4000);
      last_error = job_error(job);
    end
    final_poll(7);
  endtask

  // TEST: LATENCY
  task automatic test_latency();
    logic [111:0] read;
    int latency;
    load_coefficients(0);
    for (int job = 0; job < 4; job++) begin
      expect_job(job);
      ring_write(segment(job), status(job, 1, 1, 0, 0, 0), FULL, $sformatf("the go of job %0d", job));
      ring_write(poll_word(job), status(job, 1, 0, 0, 0, 0), FULL, $sformatf("the poll after the go of job %0d", job));
      ring_read_back(read);
      first_valid_cycle = -1;
      watch_first_valid = 1;
      push_samples(job);
      wait_done($sformatf("job %0d", job), 10000);
      watch_first_valid = 0;
      latency = first_valid_cycle - last_sample_edge - 5;
      $display("INFO job %0d (%0d beats): last sample beat at edge %0d, first out_valid in cycle %0d, latency %0d",
               job, sample_count(job), last_sample_edge, first_valid_cycle, latency);
      if (job == 0)
        $display("FIGURE latency_cycles %0d", latency);
      if (latency != 9) begin
        fail($sformatf("job %0d: latency %0d cycles, expected 9", job, latency));
        halt();
      end
    end
    final_poll(3);
  endtask

  // TEST: SEQUENTIAL JOBS
  task automatic test_sequence(input bit random_mode);
    int last_job = -1;
    for (int job = 0; job < MAX_JOBS; job++) begin
      if (job_table[job] === 'x || job_table[job] == '0)
        break;
      if (segment(job)[104] == 1'b0) begin
        load_coefficients(job);
        continue;
      end
      if (random_mode)
        random_traffic();
      run_job(job);
      last_job = job;
    end
    ready_mode = READY_HIGH;
    tile_gap_percent = 0;
    final_poll(last_job);
  endtask

  // TEST: COEFFICIENTS
  task automatic test_coefficients();
    logic [111:0] read;
    run_job(0);

    ready_mode = READY_LOW;
    push_samples(1);
    expect_job(1);
    ring_write(segment(1), status(1, 1, 1, 0, 0, 0), FULL, "the go of the held job");
    wait_tile_idle(4000);
    push_coefficients(coefficient_first(2), coefficient_count(2));
    core_cycles(20);
    ring_write(segment(2), status(2, 1, 1, 0, 0, 0), FULL, "the go of the waiting job");
    push_coefficients(late_first(2), late_count(2));
    push_samples(2);
    expect_job(2);
    ring_write(poll_word(1), status(2, 1, 1, 0, 0, 0), FULL, "a poll while the waiting job is pending");
    core_cycles(20);
    ready_mode = READY_HIGH;
    wait_done("the held and the waiting job", 10000);

    run_job(3);
    ring_write(poll_word(3), status(3, 0, 0, 0, 0, 1), FULL, "the poll after the dropped coefficient beat");
    run_job(4);
    ring_write(poll_word(4), status(4, 0, 0, 0, 0, 0), FULL, "the poll after the coefficient beat that waited");
    run_job(5);
    final_poll(5);
  endtask

  // TEST: RING
  task automatic test_ring();
    logic [111:0] read;
    for (int word = 0; word < 6; word++)
      ring_write(segment(word), status_bits(segment(word)[103:0], 0, 0, 0, 0, 0), FULL,
                 $sformatf("field word %0d", word));

    load_coefficients(6);
    ready_mode = READY_LOW;
    push_samples(6);
    expect_job(6);
    push_samples(7);
    expect_job(7);
    ring_write(segment(6), status(6, 1, 1, 0, 0, 0), FULL, "the go of the running job");
    ring_write(poll_word(6), status(6, 1, 0, 0, 0, 0), FULL, "a poll of the running job");
    ring_write(segment(7), status(7, 1, 1, 0, 0, 0), FULL, "the go of the pending job");
    ring_write(segment(8), status(7, 1, 1, 0, 0, 0), FULL, "a poll while a job is pending");
    ring_write(segment(9), status(7, 1, 1, 0, 1, 0), FULL, "a go while a job is pending");
    ring_write(segment(8) | CLEAR, status(7, 1, 1, 0, 0, 0), FULL, "a clear while a job is pending");
    ring_write(segment(9) | CLEAR, status(7, 1, 1, 0, 1, 0), FULL, "a go with clear while a job is pending");
    ring_write(poll_word(7) | CLEAR, status(7, 1, 1, 0, 0, 0), FULL, "a second clear");
    ring_read_back(read);
    ready_mode = READY_HIGH;
    wait_done("the running and the pending job", 10000);
    ring_write(poll_word(7), status(7, 0, 0, 0, 0, 0), FULL, "the poll after both jobs");

    ring_write(segment(4), status_bits(segment(4)[103:0], 0, 0, 0, 0, 0), FULL, "an update with shift high", 1);
    ring_read_back(read);
    ring_write(segment(5), status_bits(segment(5)[103:0], 0, 0, 0, 0, 0), FULL, "an update with shift high", 1);
    ring_write(segment(2), status_bits(segment(2)[103:0], 0, 0, 0, 0, 0), FULL, "a plain update");
    ring_read_back(read);
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    int mid_lengths [2] = '{4, 13};
    int offset;
    bit lost_known;
    bit lost;
    load_coefficients(0);
    set_restart_coefficients(2);

    // mid-traffic
    for (int i = 0; i < 2; i++) begin
      push_samples(0);
      expect_job(0);
      ring_write(segment(0) | CLEAR, status(0, 1, 1, 0, 0, 0), FULL, "the go of the long job");
      wait_beats_of(0, 30 + 20 * i, 4000);
      if (tile_idle())
        fail("the long job took all its beats before the reset");
      core_reset_now(mid_lengths[i]);
      wait_tile_idle(1000);
      run_job(i == 0 ? 3 : 1);
    end

    // out_ready low across the reset
    push_samples(0);
    expect_job(0);
    ring_write(segment(0), status(0, 1, 1, 0, 0, 0), FULL, "the go of the long job");
    wait_beats_of(0, 40, 4000);
    ready_mode = READY_LOW;
    core_cycles(12);
    core_reset_now(6);
    core_cycles(40);
    ready_mode = READY_HIGH;
    core_cycles(60);
    wait_tile_idle(1000);
    run_job(1);

    // idle
    core_cycles(20);
    core_reset_now(4);
    wait_tile_idle(1000);
    ring_write(poll_word(1), status(1, 0, 0, 0, 0, 0), FULL, "the poll after an idle core reset");
    run_job(1);

    // handshake sweep, one reset for each core cycle from before the update to the idle handshake
    for (offset = -2; offset <= SWEEP_LAST; offset++) begin
      push_samples(4);
      expect_job(4);
      arm_sweep(offset, 0);
      ring_write(segment(4) | CLEAR, status(4, 1, 1, 0, 0, 0), FULL, $sformatf("the go before the reset at %0d", offset));
      wait_core_reset_done();
      wait_tile_idle(1000);
      // The go is surely lost when the reset is sampled by the first core edge after the update, before a two-flop
      // synchronizer can pass the request, and surely not once the handshake is idle again.
      lost_known = offset <= 0 || offset >= 56;
      lost = offset <= 0;
      $display("INFO core reset at offset %0d: first edge after the update %0d, reset sampled from edge %0d", offset,
               sweep_first_edge, sweep_reset_edge);
      push_samples(1);
      expect_job(1);
      ring_write(segment(1), status(1, 1, 1, lost, 0, 0), lost_known ? FULL : all_but(GO_LOST),
                 $sformatf("the go after the reset at %0d", offset));
      wait_done("the job after the reset", 10000);
    end
    final_poll(1);
  endtask

  // TEST: RING RESET
  task automatic test_ring_reset();
    logic [111:0] read;
    logic [111:0] mask;
    int offset;
    string outcome;
    load_coefficients(0);

    // idle, minimum length
    ring_write(poll_word(2) | 112'h1, status_bits(poll_word(2)[103:0] | 104'h1, 0, 0, 0, 0, 0), FULL,
               "a write before the ring reset");
    ring_idle(3);
    ring_reset_now(4);
    ring_read_back(read);

    // handshake sweep, one reset for each ring cycle from before the update to the idle handshake
    for (offset = -3; offset <= 8; offset++) begin
      ring_sweep_armed = 1;
      ring_sweep_offset = offset;
      ring_write(segment(2), status(2, 1, 1, 0, 0, 0), FULL, $sformatf("the go with a ring reset at %0d", offset));
      wait_ring_reset_done();
      mask = offset == -1 ? all_but(BUSY) : FULL;
      ring_write(poll_word(2), status(2, offset >= 0, 0, 0, 0, 0), mask,
                 $sformatf("the poll after a ring reset at %0d", offset));
      ring_read_back(read);
      outcome = read[BUSY] ? "runs" : "did not start";
      $display("INFO ring reset at offset %0d: the job %s", offset, outcome);
      if (read[BUSY]) begin
        push_samples(2);
        expect_job(2);
        wait_done("the job that survived the ring reset", 10000);
      end else begin
        run_job(2);
      end
    end

    // pending request withdrawn
    ready_mode = READY_LOW;
    push_samples(0);
    expect_job(0);
    ring_write(segment(0), status(0, 1, 1, 0, 0, 0), FULL, "the go of the held job");
    ring_write(segment(1), status(1, 1, 1, 0, 0, 0), FULL, "the go of the pending job");
    ring_write(segment(1), status(1, 1, 1, 0, 1, 0), FULL, "a refused go");
    ring_idle(2);
    ring_reset_now(4);
    ring_write(poll_word(0), status(0, 1, 0, 0, 0, 0), FULL, "the poll after the withdrawing reset");
    ready_mode = READY_HIGH;
    wait_done("the held job", 10000);
    ring_write(poll_word(0), status(0, 0, 0, 0, 0, 0), FULL, "the poll after the held job");
    run_job(1);

    // mid-traffic, minimum length and then long with shifting
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    send_job_beats(3);
    expect_job(3);
    ring_write(segment(3), status(3, 1, 1, 0, 0, 0), FULL, "the go of the job under the ring resets");
    wait_beats_of(3, 20, 4000);
    ring_reset_now(4);
    fork
      begin
        ring_shift_word(FULL, read);
      end
      begin
        ring_idle(5);
        if (expected_queue.size() == 0)
          fail("the job ended before the ring reset");
        ring_reset_from = ring_cycle + 1;
        ring_reset_length = 30;
      end
    join
    wait_ring_reset_done();
    ring_write(poll_word(3), status(3, 1, 0, 0, 0, 0), all_but(BUSY), "the first write after the ring reset");
    ring_read_back(read);
    wait_done("the job under the ring resets", 10000);
    ready_mode = READY_HIGH;
    final_poll(3);
  endtask

  // TEST: BOTH RESETS
  task automatic test_both_resets();
    int offset;
    load_coefficients(0);
    for (offset = -2; offset <= SWEEP_LAST + 1; offset++) begin
      set_restart_samples(1);
      if (offset <= SWEEP_LAST) begin
        push_samples(0);
        expect_job(0);
        arm_sweep(offset, 1);
        ring_write(segment(0), status(0, 1, 1, 0, 0, 0), FULL, $sformatf("the go before both resets at %0d", offset));
      end else begin
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        push_samples(2);
        expect_job(2);
        ring_write(segment(2), status(2, 1, 1, 0, 0, 0), FULL, "the go of the traffic job");
        wait_beats_of(2, 5 + random_below(100), 10000);
        @(ring_tick);
        core_reset_from = core_cycle + 1;
        core_reset_length = 4;
        ring_reset_from = ring_cycle + 1;
        ring_reset_length = 4;
      end
      wait_core_reset_done();
      wait_ring_reset_done();
      ready_mode = READY_HIGH;
      restart_beats.delete();
      expect_job(1);
      ring_write(segment(1), status(1, 1, 1, 0, 0, 0), FULL, "the go after both resets");
      wait_done("the job after both resets", 10000);
    end
    final_poll(1);
  endtask

  // CLOCKS
  task automatic core_clock();
    forever begin
      #(core_low) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  endtask

  task automatic ring_clock();
    #(ring_offset);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  endtask

  // Inputs change and outputs are sampled a quarter period after the edge, so that no input moves on an edge of a
  // gated clock or of a netlist clock.
  task automatic core_loop();
    forever begin
      @(posedge core_clk);
      core_edge_time = $realtime;
      core_cycle++;
      #(core_drive_delay);
      // The scan inputs must have no effect while scan_en is 0, so they toggle
      // at random through every run. On a scan netlist this checks the
      // multicycle budget that the functional constraints give them.
      scan_in = 9'($urandom);
      core_step();
      ->core_tick;
    end
  endtask

  task automatic ring_loop();
    forever begin
      @(posedge ring_clk);
      ring_edge_time = $realtime;
      ring_cycle++;
      #(RING_DRIVE_DELAY);
      ring_step();
      ->ring_tick;
    end
  endtask

  // MAIN
  initial begin
    int period_ps;
    string folder;
    real watchdog_us;

    core_clk = 1'b0;
    ring_clk = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    tile_valid = 1'b0;
    tile_tag = 1'b0;
    tile_data = '0;
    out_ready = 1'b1;
    ring_in = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    failed = 0;
    core_cycle = 0;
    ring_cycle = 0;
    core_edge_time = 0.0;
    ring_edge_time = 0.0;
    core_low_edge = '{default: 1'b0};
    ring_low_edge = '{default: 1'b0};
    core_reset_from = 0;
    core_reset_length = 1000;
    powering_up = 1;
    ring_reset_from = 0;
    ring_reset_length = 4;
    checks_armed = 0;
    core_resets = 0;
    sweep_armed = 0;
    sweep_ring_too = 0;
    sweep_offset = 0;
    sweep_first_edge = 0;
    sweep_reset_edge = 0;
    tile_offered = 0;
    tile_gap_percent = 0;
    last_sample_edge = -1;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    eighths_origin = 0;
    eighths_low = '0;
    pattern_position = 0;
    forbid_out_valid = 0;
    received_beats = 0;
    measure_job = -1;
    measure_first_edge = -1;
    measure_last_edge = -1;
    measure_points = 0;
    first_valid_cycle = -1;
    watch_first_valid = 0;
    ring_clear_edges = 0;
    ring_low_samples = 0;
    host_shift = 1'b0;
    host_in = 1'b0;
    host_update = 1'b0;
    shifted_last_cycle = 0;
    update_edge_time = 0.0;
    update_edge_known = 0;
    ring_sweep_armed = 0;
    ring_sweep_offset = 0;
    check_word = '0;
    check_mask = '0;
    check_valid = 0;
    check_from_reset = 0;
    check_label = "";
    last_error = 0;
    ring_out_sample = 1'b0;
    tile_queue.delete();
    restart_beats.delete();
    expected_queue.delete();
    expected_job.delete();
    expected_beat.delete();
    ready_pattern.delete();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.941;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0)
      random_state = 1;

    // Round the half periods to the 1 ps grid so that the period stays exact.
    period_ps = int'(core_period * 1000.0);
    core_high = (period_ps / 2) / 1000.0;
    core_low = (period_ps - period_ps / 2) / 1000.0;
    core_drive_delay = (period_ps / 4) / 1000.0;
    ring_offset = 1.0 + ((seed * 3137 + test_name.len() * 611) % 8000) / 1000.0 + 0.0007;

    for (int i = 0; i < MAX_JOBS; i++)
      job_table[i] = '0;
    folder = {"tests/cases/", test_name, "/"};
    $readmemh({folder, "jobs.hex"}, job_table);
    $readmemh({folder, "coefficients.hex"}, coefficient_store);
    $readmemh({folder, "samples.hex"}, sample_store);
    $readmemh({folder, "expected.hex"}, expected_store);
    if (job_table[0] == '0) begin
      fail({"no cases for this test in ", folder});
    end

    $display("INFO test %s, seed %0d, core_clk period %.3f ns, ring_clk offset %.4f ns", test_name, seed, core_period,
             ring_offset);

    watchdog_us = 400.0;
    fork
      core_clock();
      ring_clock();
      core_loop();
      ring_loop();
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog expired");
      end
    join_none

    while (powering_up || core_cycle < core_reset_length + 4 || ring_cycle < ring_reset_length + 2)
      @(core_tick);

    case (test_name)
      "workload":     test_workload();
      "stalls":       test_stalls();
      "latency":      test_latency();
      "kernels":      test_sequence(0);
      "edges":        test_sequence(0);
      "coefficients": test_coefficients();
      "ring":         test_ring();
      "core_reset":   test_core_reset();
      "ring_reset":   test_ring_reset();
      "both_resets":  test_both_resets();
      "random_1":     test_sequence(1);
      "random_2":     test_sequence(1);
      default:        fail({"unknown test ", test_name});
    endcase

    core_cycles(20);
    if (expected_queue.size() != 0)
      fail($sformatf("%0d expected output beats never arrived", expected_queue.size()));
    $display("INFO %0d output beats checked, %0d core resets, %0d core cycles", received_beats, core_resets, core_cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
