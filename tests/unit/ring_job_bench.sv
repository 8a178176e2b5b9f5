`timescale 1ps / 1ps

module ring_job_bench;

  // CLOCKS
  int unsigned core_period = 941;
  int unsigned ring_period = 10000;
  int unsigned ring_offset = 3217;
  int unsigned seed = 1;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("core_period=%d", core_period));
    void'($value$plusargs("ring_period=%d", ring_period));
    void'($value$plusargs("ring_offset=%d", ring_offset));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("clocks: core %0d ps, ring %0d ps, ring offset %0d ps, seed %0d",
             core_period, ring_period, ring_offset, seed);
  end

  initial begin
    #1;
    forever begin
      #(core_period / 2) core_clk = 1'b1;
      #(core_period - core_period / 2) core_clk = 1'b0;
    end
  end

  initial begin
    #1;
    #(ring_offset);
    forever begin
      #(ring_period / 2) ring_clk = 1'b1;
      #(ring_period - ring_period / 2) ring_clk = 1'b0;
    end
  end

  // DESIGN
  logic         ring_rst = 1'b1;
  logic         core_rst = 1'b1;
  logic         ring_in = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_out;
  logic [103:0] job_word;
  logic         start_request;
  logic         request_pending;
  logic         go_lost;
  logic         core_busy_ring;
  logic         coefficient_error_ring;
  logic         core_idle;
  logic         job_start;
  logic [103:0] job_params;
  logic         core_busy;
  logic         coefficient_error = 1'b0;

  ring segment (
    .clk               (ring_clk),
    .rst               (ring_rst),
    .ring_in           (ring_in),
    .ring_shift        (ring_shift),
    .ring_update       (ring_update),
    .ring_out          (ring_out),
    .job_word          (job_word),
    .start_request     (start_request),
    .request_pending   (request_pending),
    .go_lost           (go_lost),
    .core_busy         (core_busy_ring),
    .coefficient_error (coefficient_error_ring)
  );

  job_sync crossing (
    .ring_clk               (ring_clk),
    .ring_rst               (ring_rst),
    .start_request          (start_request),
    .request_pending        (request_pending),
    .go_lost                (go_lost),
    .core_busy_ring         (core_busy_ring),
    .coefficient_error_ring (coefficient_error_ring),
    .core_clk               (core_clk),
    .core_rst               (core_rst),
    .job_word               (job_word),
    .core_idle              (core_idle),
    .job_start              (job_start),
    .job_params             (job_params),
    .core_busy              (core_busy),
    .coefficient_error      (coefficient_error)
  );

  // CORE MODEL
  // A job runs for job_length core cycles from job_start; a core reset ends it.
  int unsigned job_length = 1000;
  int unsigned job_remaining = 0;
  logic        running = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      running <= 1'b0;
    end else if (job_start) begin
      running <= 1'b1;
      job_remaining <= job_length;
    end else if (running) begin
      if (job_remaining == 0)
        running <= 1'b0;
      else
        job_remaining <= job_remaining - 1;
    end
  end

  assign core_idle = !running;
  assign core_busy = running;

  // START MONITOR
  int unsigned  start_count = 0;
  logic [103:0] last_params;

  always @(posedge core_clk) begin
    if (job_start) begin
      check(!running, "job_start while a job runs");
      start_count <= start_count + 1;
      last_params <= job_params;
    end
  end

  // CHECKS
  int unsigned errors = 0;
  int unsigned checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL %0t ps: %s", $time, what);
    end
  endtask

  // HOST
  localparam int BUSY = 106;
  localparam int PENDING = 107;
  localparam int GO_LOST = 108;
  localparam int GO_REFUSED = 109;
  localparam int COEFFICIENT_ERROR = 110;

  function automatic logic [111:0] segment_word(input logic [103:0] job, input bit go, input bit clear);
    return {6'b0, clear, go, job};
  endfunction

  function automatic logic [103:0] random_job();
    logic [127:0] bits;
    bits = {$urandom, $urandom, $urandom, $urandom};
    return bits[103:0];
  endfunction

  task automatic transfer(input logic [111:0] word, output logic [111:0] previous);
    for (int i = 0; i < 112; i++) begin
      @(negedge ring_clk);
      previous[i] = ring_out;
      ring_in = word[i];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
  endtask

  task automatic pulse_update();
    @(negedge ring_clk);
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
  endtask

  task automatic write(input logic [111:0] word);
    logic [111:0] unused;
    transfer(word, unused);
    pulse_update();
  endtask

  task automatic access(input logic [111:0] word, output logic [111:0] read_back);
    write(word);
    transfer('0, read_back);
  endtask

  task automatic wait_core_cycles(input int unsigned count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ring_cycles(input int unsigned count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Polls with the given job word and no go until nothing is pending, then
  // returns the last read-back.
  task automatic wait_not_pending(input logic [103:0] job, output logic [111:0] read_back);
    int unsigned polls = 0;
    do begin
      access(segment_word(job, 1'b0, 1'b0), read_back);
      polls++;
    end while (read_back[PENDING] && polls < 40);
    check(!read_back[PENDING], "request still pending after 40 polls");
  endtask

  task automatic wait_core_idle();
    int unsigned cycles = 0;
    while (running && cycles < 100000) begin
      @(posedge core_clk);
      cycles++;
    end
    check(!running, "core model still running");
  endtask

  // RESETS
  task automatic apply_core_reset();
    @(negedge core_clk);
    core_rst = 1'b1;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst = 1'b0;
  endtask

  task automatic apply_ring_reset();
    @(negedge ring_clk);
    ring_rst = 1'b1;
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst = 1'b0;
  endtask

  // Phases: 1 request raised, 2 request seen by the core, 3 acknowledge
  // raised, 4 request dropped, 5 acknowledge dropped.
  task automatic wait_phase(input int phase);
    case (phase)
      1: @(posedge crossing.request);
      2: @(posedge crossing.request_core);
      3: @(posedge crossing.acknowledge);
      4: @(negedge crossing.request);
      default: @(negedge crossing.acknowledge);
    endcase
  endtask

  // Domains: 0 core, 1 ring, 2 both.
  function automatic string domain_name(input int domain);
    return domain == 0 ? "core" : domain == 1 ? "ring" : "both";
  endfunction

  task automatic reset_case(input int domain, input int phase);
    logic [103:0] job;
    logic [103:0] next_job;
    logic [111:0] read_back;
    int unsigned  starts_before;
    bit           expect_start;
    bit           expect_lost;
    bit           killed;
    string        name;

    name = $sformatf("%s reset in phase %0d", domain_name(domain), phase);
    job = random_job();
    job_length = 1000;
    starts_before = start_count;

    fork
      write(segment_word(job, 1'b1, 1'b1));
      begin
        wait_phase(phase);
        case (domain)
          0: apply_core_reset();
          1: apply_ring_reset();
          default: fork
            apply_core_reset();
            apply_ring_reset();
          join
        endcase
      end
    join

    expect_start = domain == 1 || phase >= 3;
    expect_lost = domain == 0 && phase <= 3;
    killed = domain != 1 && phase >= 3;

    if (killed)
      check(!running, {name, ": job not ended by the core reset"});
    wait_ring_cycles(20);
    wait_not_pending(job, read_back);
    check(start_count - starts_before == (expect_start ? 1 : 0),
          $sformatf("%s: %0d job starts, expected %0d", name, start_count - starts_before, expect_start));
    if (expect_start && start_count != starts_before)
      check(last_params == job, {name, ": wrong job_params"});
    check(read_back[GO_LOST] == expect_lost,
          $sformatf("%s: go_lost %0d, expected %0d", name, read_back[GO_LOST], expect_lost));
    check(!read_back[GO_REFUSED], {name, ": go_refused set"});
    check(!crossing.request && !crossing.acknowledge, {name, ": handshake not idle"});

    // Next job
    wait_core_idle();
    next_job = random_job();
    job_length = 50;
    starts_before = start_count;
    access(segment_word(next_job, 1'b1, 1'b1), read_back);
    check(read_back[BUSY] && read_back[PENDING] && !read_back[GO_LOST],
          {name, ": next go read-back status"});
    wait_core_idle();
    wait_not_pending(next_job, read_back);
    check(start_count - starts_before == 1,
          $sformatf("%s: next job started %0d times", name, start_count - starts_before));
    check(last_params == next_job, {name, ": next job has wrong job_params"});
    $display("case %s: job started %0d, go_lost %0d, next job started", name,
             expect_start, expect_lost);
  endtask

  // SEQUENCE
  initial begin
    logic [111:0] pattern;
    logic [111:0] read_back;
    logic [103:0] first_job;
    logic [103:0] second_job;
    logic [103:0] third_job;
    int unsigned  starts_before;

    wait_ring_cycles(6);
    wait_core_cycles(8);
    core_rst = 1'b0;
    ring_rst = 1'b0;
    wait_ring_cycles(4);

    // Shift
    pattern = {random_job(), 8'($urandom)};
    transfer(pattern, read_back);
    check(read_back == '0, "segment not cleared by the ring reset");
    transfer('0, read_back);
    check(read_back == pattern, "shifted pattern not returned after 112 shifts");
    $display("shift checked");

    // Read-back
    first_job = random_job();
    access(segment_word(first_job, 1'b0, 1'b0), read_back);
    check(read_back[103:0] == first_job, "job registers not read back");
    check(read_back[111:104] == 8'h00, "status not zero in an idle read-back");
    check(job_word == first_job, "job registers not loaded");
    coefficient_error = 1'b1;
    wait_ring_cycles(4);
    access(segment_word(first_job, 1'b0, 1'b0), read_back);
    check(read_back[COEFFICIENT_ERROR], "coefficient_error not read back");
    coefficient_error = 1'b0;
    $display("read-back checked");

    // Go
    starts_before = start_count;
    job_length = 200;
    fork
      access(segment_word(first_job, 1'b1, 1'b0), read_back);
      begin
        int unsigned pending_cycles;
        pending_cycles = 0;
        @(posedge job_start);
        @(negedge ring_clk);
        while (request_pending) begin
          @(negedge ring_clk);
          pending_cycles++;
        end
        $display("pending fell at ring edge %0d after job_start", pending_cycles + 1);
      end
    join
    check(read_back[BUSY] && read_back[PENDING], "busy and pending not set by a go");
    wait_core_idle();
    check(start_count - starts_before == 1, "go did not start exactly one job");
    check(last_params == first_job, "go started with wrong job_params");
    wait_ring_cycles(4);
    access(segment_word(first_job, 1'b0, 1'b0), read_back);
    check(!read_back[BUSY] && !read_back[PENDING], "busy or pending left after the job");
    $display("go checked");

    // Update while pending
    second_job = random_job();
    third_job = random_job();
    job_length = 30000;
    starts_before = start_count;
    write(segment_word(first_job, 1'b1, 1'b0));
    wait (running);
    job_length = 50;
    access(segment_word(second_job, 1'b1, 1'b0), read_back);
    check(read_back[PENDING] && !read_back[GO_REFUSED], "go while the core runs not pending");
    access(segment_word(third_job, 1'b1, 1'b0), read_back);
    check(read_back[103:0] == second_job, "job registers changed while pending");
    check(job_word == second_job, "job_word changed while pending");
    check(read_back[GO_REFUSED], "go_refused not set");
    check(read_back[PENDING] && read_back[BUSY], "pending or busy low while pending");

    // Clear
    access(segment_word(third_job, 1'b0, 1'b1), read_back);
    check(!read_back[GO_REFUSED], "clear did not clear go_refused");
    check(read_back[103:0] == second_job, "job registers changed by a clear while pending");
    access(segment_word(third_job, 1'b1, 1'b1), read_back);
    check(read_back[GO_REFUSED], "go_refused not kept against a clear in the same update");
    access(segment_word(third_job, 1'b0, 1'b0), read_back);
    check(read_back[GO_REFUSED], "go_refused not sticky");
    wait_core_idle();
    wait_core_cycles(100);
    wait_core_idle();
    check(start_count - starts_before == 2, $sformatf("%0d starts for two accepted gos", start_count - starts_before));
    check(last_params == second_job, "pending job started with wrong job_params");
    wait_not_pending(second_job, read_back);
    check(read_back[103:0] == second_job, "read-back after the pending job");
    $display("update while pending and clear checked");

    // Ring reset against updates
    // The segment holds a go when the reset and an update arrive together.
    starts_before = start_count;
    transfer(segment_word(first_job, 1'b1, 1'b0), read_back);
    @(negedge ring_clk);
    ring_rst = 1'b1;
    ring_update = 1'b1;
    ring_shift = 1'b1;
    ring_in = 1'b1;
    repeat (4) @(posedge ring_clk);
    check(ring_out == 1'b0, "ring_out not 0 in reset");
    check(request_pending == 1'b0, "request raised in reset");
    @(negedge ring_clk);
    ring_rst = 1'b0;
    ring_update = 1'b0;
    ring_shift = 1'b0;
    ring_in = 1'b0;
    wait_core_cycles(100);
    check(start_count == starts_before, "job started by an update in ring reset");
    access(segment_word(second_job, 1'b0, 1'b0), read_back);
    check(read_back[111:104] == 8'h00, "sticky flags not cleared by the ring reset");
    $display("ring reset checked");

    // Resets against the handshake
    for (int domain = 0; domain < 3; domain++) begin
      for (int phase = 1; phase <= 5; phase++)
        reset_case(domain, phase);
    end

    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0)
      $display("RESULT: PASS");
    else
      $fatal(1, "RESULT: FAIL");
    $finish;
  end

  // TIMEOUT
  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "RESULT: FAIL (timeout)");
  end

endmodule
