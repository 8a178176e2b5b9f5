module job_sync_check #(
  parameter int RATIO = 4,
  parameter int WITHDRAW_EDGES = 3,
  parameter int REACH = 0
) (
  input logic         ring_toggle,
  input logic         ring_rst_request,
  input logic         core_rst_request,
  input logic         go,
  input logic         update,
  input logic [103:0] new_word,
  input logic         core_idle_next,
  input logic         core_busy,
  input logic         coefficient_error
);

  // CLOCKS
  // The core clock toggles at every step. A ring clock phase lasts at least
  // RATIO steps, so a ring period spans at least RATIO core periods.
  logic       core_clk = 1'b0;
  logic       ring_clk = 1'b0;
  logic [3:0] ring_phase_steps = '0;

  always @($global_clock) begin
    core_clk <= !core_clk;
    if (ring_phase_steps >= RATIO - 1 && ring_toggle) begin
      ring_clk <= !ring_clk;
      ring_phase_steps <= '0;
    end else if (ring_phase_steps < RATIO - 1) begin
      ring_phase_steps <= ring_phase_steps + 1'b1;
    end
  end

  // RESETS
  // Each reset is a register of its own domain held for at least four edges.
  // The first core reset lasts until the ring has been reset once.
  logic       ring_rst = 1'b1;
  logic [1:0] ring_rst_edges = '0;
  logic       ring_reset_done = 1'b0;
  logic       core_rst = 1'b1;
  logic [1:0] core_rst_edges = '0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      ring_reset_done <= 1'b1;
    if (ring_rst && ring_rst_edges != 2'd3) begin
      ring_rst_edges <= ring_rst_edges + 1'b1;
    end else begin
      ring_rst <= ring_rst_request;
      ring_rst_edges <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst && (core_rst_edges != 2'd3 || !ring_reset_done)) begin
      if (core_rst_edges != 2'd3)
        core_rst_edges <= core_rst_edges + 1'b1;
    end else begin
      core_rst <= core_rst_request;
      core_rst_edges <= '0;
    end
  end

  // RING SIDE
  // As in the ring: the job registers load at an update while no request is
  // pending, and a go at such an update starts a request.
  logic         request_pending;
  logic         go_lost;
  logic         core_busy_ring;
  logic         coefficient_error_ring;
  logic         start_request;
  logic         load_job;
  logic [103:0] job_word;

  assign start_request = update & go & !request_pending & !ring_rst;
  assign load_job = update & !request_pending & !ring_rst;

  logic         launch_toggle = 1'b0;
  logic [103:0] launched_word;

  always_ff @(posedge ring_clk) begin
    if (load_job)
      job_word <= new_word;
    if (start_request) begin
      launch_toggle <= !launch_toggle;
      launched_word <= new_word;
    end
  end

  // CORE SIDE
  logic         core_idle;
  logic         job_start;
  logic [103:0] job_params;

  always_ff @(posedge core_clk) begin
    core_idle <= core_idle_next;
  end

  job_sync dut (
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

  // EVENTS
  // A job start and a go lost are counted once, at the step of the edge that
  // loads them.
  logic         ring_clk_previous = 1'b0;
  logic         ring_rst_previous = 1'b1;
  logic         core_clk_previous = 1'b0;
  logic         launch_toggle_previous = 1'b0;
  logic         core_rst_previous = 1'b1;
  logic [103:0] job_word_previous;
  logic [103:0] job_params_previous;
  logic         ring_edge;
  logic         core_edge;
  logic         launch;
  logic         start;
  logic         lost;
  logic         core_reset_begins;
  logic         withdraw;
  logic         withdrawn;

  assign ring_edge = ring_clk && !ring_clk_previous;
  assign core_edge = core_clk && !core_clk_previous;
  assign launch = launch_toggle != launch_toggle_previous;
  assign start = core_edge && job_start;
  assign lost = ring_edge && go_lost;
  assign core_reset_begins = core_rst && !core_rst_previous;
  assign withdraw = ring_edge && ring_rst_previous;

  // BOOKKEEPING
  // outstanding: a launched go that no start has used and that no core reset
  // has begun after. withdraw_age: core edges since a ring edge in reset
  // cleared the request of an outstanding go, while no start or launch has
  // followed. The core may take such a request for WITHDRAW_EDGES core edges,
  // while the fall passes its synchronizer, and never after.
  // reset_since_launch: a core reset has been seen since the last launch.
  // word_age: steps since job_word last changed, saturating.
  logic         outstanding = 1'b0;
  logic         withdrawing = 1'b0;
  logic [2:0]   withdraw_age = '0;
  logic         reset_since_launch = 1'b0;
  logic [2:0]   word_age = '0;
  logic         params_valid = 1'b0;
  logic         lost_seen = 1'b0;

  assign withdrawn = withdrawing && withdraw_age >= WITHDRAW_EDGES;

  always @($global_clock) begin
    ring_clk_previous <= ring_clk;
    ring_rst_previous <= ring_rst;
    core_clk_previous <= core_clk;
    launch_toggle_previous <= launch_toggle;
    core_rst_previous <= core_rst;
    job_word_previous <= job_word;
    job_params_previous <= job_params;

    if (launch)
      outstanding <= 1'b1;
    else if (start || core_reset_begins)
      outstanding <= 1'b0;

    if (launch || start) begin
      withdrawing <= 1'b0;
    end else if (withdraw && outstanding && !withdrawing) begin
      withdrawing <= 1'b1;
      withdraw_age <= '0;
    end else if (withdrawing && core_edge && withdraw_age != 3'd7) begin
      withdraw_age <= withdraw_age + 1'b1;
    end

    if (core_rst)
      reset_since_launch <= 1'b1;
    else if (launch)
      reset_since_launch <= 1'b0;

    if (job_word != job_word_previous)
      word_age <= '0;
    else if (word_age != 3'd7)
      word_age <= word_age + 1'b1;

    if (start)
      params_valid <= 1'b1;

    if (lost)
      lost_seen <= 1'b1;
  end

  // PROPERTIES
  // REACH selects a run that instead claims an event never happens, so that
  // its failure shows the event reached: 1 a job start, 2 a go lost, 3 a
  // job start after a go lost, 4 a ring reset withdrawing an outstanding go,
  // 5 a job start at the last core edge at which a withdrawn go can start.
  always @* begin
    if (REACH == 0) begin
      if (start) begin
        assert (outstanding);
        assert (job_params == launched_word);
        assert (word_age >= 3'd4);
        assert (!withdrawn);
      end
      if (params_valid && !start)
        assert (job_params == job_params_previous);
      if (lost)
        assert (reset_since_launch);
    end
    if (REACH == 1)
      assert (!start);
    if (REACH == 2)
      assert (!lost);
    if (REACH == 3)
      assert (!(start && lost_seen));
    if (REACH == 4)
      assert (!(withdraw && outstanding && !withdrawing));
    if (REACH == 5)
      assert (!(start && withdrawing && withdraw_age == WITHDRAW_EDGES - 1));
  end

endmodule
