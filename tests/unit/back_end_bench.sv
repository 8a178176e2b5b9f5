module back_end_bench #(
  parameter int JOB_POINTS = 3001
);

  import point_reference::*;

  localparam int LANES = 2;
  localparam int JOB_BEATS = (JOB_POINTS + LANES - 1) / LANES;
  localparam int HISTORY = 1 << 20;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // RESETS
  logic core_rst_n;
  logic rst_entry;
  logic rst;

  always @(posedge clk) begin
    rst_entry <= !core_rst_n;
    rst <= rst_entry;
  end

  // LANES AND OUTPUT PORT
  logic                 kernel;
  logic [11:0]          threshold;
  logic                 coef_write;
  logic [7:0]           coef_write_address;
  logic [127:0]         coef_write_data;
  logic                 out_ready;
  logic                 out_valid;
  logic [191:0]         out_data;
  logic [LANES:0]       ready_registered;
  logic                 lanes_active;
  logic [LANES-1:0]     p0_valid;
  logic [7:0]           coef_read_address [LANES];
  logic [LANES-1:0]     p2_valid;
  logic [95:0]          p2_window [LANES];
  logic [6:0]           p2_phase [LANES];
  logic [1:0]           p2_raw_count [LANES];
  logic [LANES-1:0]     point_valid;
  logic [LANES*12-1:0]  point_value;
  logic [LANES*2-1:0]   point_mode;
  logic [LANES*12-1:0]  point_min;
  logic [LANES*12-1:0]  point_max;

  for (genvar i = 0; i < LANES; i++) begin : lane_slice
    lane dut_lane (
      .clk                (clk),
      .rst                (rst),
      .scan_en            (1'b0),
      .ready_registered   (ready_registered[i]),
      .lanes_active       (lanes_active),
      .kernel             (kernel),
      .threshold          (threshold),
      .p0_valid           (p0_valid[i]),
      .coef_read_address  (coef_read_address[i]),
      .coef_write         (coef_write),
      .coef_write_address (coef_write_address),
      .coef_write_data    (coef_write_data),
      .p2_valid           (p2_valid[i]),
      .p2_window          (p2_window[i]),
      .p2_phase           (p2_phase[i]),
      .p2_raw_count       (p2_raw_count[i]),
      .point_valid        (point_valid[i]),
      .point_value        (point_value[12*i +: 12]),
      .point_mode         (point_mode[2*i +: 2]),
      .point_min          (point_min[12*i +: 12]),
      .point_max          (point_max[12*i +: 12])
    );
  end

  output_port #(
    .LANES (LANES)
  ) dut_port (
    .clk              (clk),
    .rst              (rst),
    .rst_entry        (rst_entry),
    .scan_en          (1'b0),
    .out_ready        (out_ready),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .ready_registered (ready_registered),
    .lanes_active     (lanes_active),
    .point_valid      (point_valid),
    .point_value      (point_value),
    .point_mode       (point_mode),
    .point_min        (point_min),
    .point_max        (point_max)
  );

  // STIMULUS AND EXPECTED BEATS
  logic [127:0] table_model [256];
  logic [95:0]  window_store [JOB_POINTS];
  logic [6:0]   phase_store [JOB_POINTS];
  logic [1:0]   raw_store [JOB_POINTS];
  logic [191:0] expected_beat [JOB_BEATS];
  longint       p0_edge [JOB_BEATS];
  bit           ready_history [HISTORY];

  int errors = 0;
  int exact_latency_beats = 0;
  int delayed_beats = 0;
  int total_beats = 0;

  task automatic report_error(string text);
    errors++;
    if (errors < 20)
      $display("ERROR: %s", text);
  endtask

  // FRONT END
  // Stand-in for position and window extraction. P0 issues a point pair on the
  // front-end ready copy, and P1 and P2 advance on each lane's own copy.
  bit     job_start = 1'b0;
  int     job_points = 0;
  int     job_beats = 0;
  int     bubble_percent = 0;
  int     ready_percent = 100;
  int     issued = 0;
  int     pushed = 0;
  int     received = 0;
  bit     head_seen = 1'b0;
  longint edge_count = 0;
  logic [LANES-1:0] p1_valid;
  int     p0_point [LANES];
  int     p1_point [LANES];

  always @(posedge clk) begin
    longint presented;
    bit held;

    edge_count++;
    ready_history[(edge_count - 1) % HISTORY] = out_ready;

    if (out_valid && !head_seen && received < job_beats) begin
      head_seen = 1'b1;
      presented = edge_count - 1;
      if (presented < p0_edge[received] + 9) begin
        report_error($sformatf("beat %0d presented in cycle %0d, P0 at edge %0d", received, presented, p0_edge[received]));
      end else if (presented == p0_edge[received] + 9) begin
        exact_latency_beats++;
      end else begin
        held = 1'b0;
        for (longint c = p0_edge[received] - 1; c <= p0_edge[received] + 8; c++)
          held = held | !ready_history[c % HISTORY];
        if (held)
          delayed_beats++;
        else
          report_error($sformatf("beat %0d presented in cycle %0d, P0 at edge %0d, out_ready high throughout", received, presented, p0_edge[received]));
      end
    end
    if (out_valid && out_ready) begin
      if (received >= job_beats)
        report_error("beat delivered with none outstanding");
      else if (out_data !== expected_beat[received])
        report_error($sformatf("beat %0d: got %h, expected %h", received, out_data, expected_beat[received]));
      received++;
      total_beats++;
      head_seen = 1'b0;
    end

    if (rst) begin
      lanes_active <= 1'b0;
      p0_valid <= '0;
      p1_valid <= '0;
      p2_valid <= '0;
    end else begin
      if (job_start)
        lanes_active <= 1'b1;
      if (ready_registered[LANES] && lanes_active && point_valid[0]) begin
        pushed++;
        if (pushed == job_beats)
          lanes_active <= 1'b0;
      end
      for (int i = 0; i < LANES; i++) begin
        if (ready_registered[i] && lanes_active) begin
          p2_valid[i] <= p1_valid[i];
          p2_window[i] <= window_store[p1_point[i]];
          p2_phase[i] <= phase_store[p1_point[i]];
          p2_raw_count[i] <= raw_store[p1_point[i]];
          p1_valid[i] <= p0_valid[i];
          p1_point[i] <= p0_point[i];
        end
      end
      if (ready_registered[LANES] && lanes_active) begin
        if (issued < job_points && $urandom_range(0, 99) >= bubble_percent) begin
          p0_edge[issued / LANES] = edge_count;
          for (int i = 0; i < LANES; i++) begin
            p0_valid[i] <= issued + i < job_points;
            p0_point[i] <= issued + i < job_points ? issued + i : 0;
            coef_read_address[i] <= {kernel, phase_store[issued + i < job_points ? issued + i : 0]};
          end
          issued = issued + LANES;
        end else begin
          p0_valid <= '0;
        end
      end
    end
    out_ready <= $urandom_range(0, 99) < ready_percent;
  end

  // SEQUENCE
  task automatic write_rows();
    for (int address = 0; address < 256; address++) begin
      @(negedge clk);
      coef_write = 1'b1;
      coef_write_address = address[7:0];
      coef_write_data = make_row(address % 16 == 9 ? 1 : 0);
      table_model[address] = coef_write_data;
    end
    @(negedge clk);
    coef_write = 1'b0;
  endtask

  task automatic start_job(bit job_kernel, int job_threshold, int points, int ready, int bubbles);
    point_result result;
    logic [47:0] slot;

    @(negedge clk);
    kernel = job_kernel;
    threshold = job_threshold[11:0];
    for (int b = 0; b < JOB_BEATS; b++)
      expected_beat[b] = '0;
    for (int k = 0; k < points; k++) begin
      window_store[k] = make_window($urandom_range(0, 3), job_threshold);
      phase_store[k] = 7'($urandom_range(0, 127));
      raw_store[k] = 2'($urandom_range(0, 3));
      result = compute_point(window_store[k], table_model[{job_kernel, phase_store[k]}], phase_store[k], job_kernel, job_threshold, raw_store[k]);
      slot = {{4{result.high[11]}}, result.high, {4{result.low[11]}}, result.low, 1'b1, 1'b0, result.mode, result.value};
      expected_beat[k / LANES][48 * (k % LANES) +: 48] = slot;
    end
    job_points = points;
    job_beats = (points + LANES - 1) / LANES;
    issued = 0;
    pushed = 0;
    received = 0;
    head_seen = 1'b0;
    ready_percent = ready;
    bubble_percent = bubbles;
    job_start = 1'b1;
    @(negedge clk);
    job_start = 1'b0;
  endtask

  task automatic finish_job();
    int timeout;

    timeout = 0;
    while (received < job_beats && timeout < 50 * JOB_POINTS) begin
      @(negedge clk);
      timeout++;
    end
    if (received < job_beats)
      report_error($sformatf("job stopped after %0d of %0d beats", received, job_beats));
    if (lanes_active !== 1'b0)
      report_error("lanes_active still high after the last beat");
    repeat (4) @(negedge clk);
  endtask

  initial begin
    core_rst_n = 1'b0;
    coef_write = 1'b0;
    coef_write_address = '0;
    coef_write_data = '0;
    kernel = 1'b0;
    threshold = '0;
    out_ready = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      p0_point[i] = 0;
      p1_point[i] = 0;
      coef_read_address[i] = '0;
    end
    repeat (6) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge clk);

    write_rows();
    start_job(1'b0, 4095, JOB_POINTS, 100, 0);
    finish_job();
    start_job(1'b1, 150, JOB_POINTS, 75, 10);
    finish_job();
    start_job(1'b0, 40, JOB_POINTS - 1, 50, 0);
    finish_job();
    start_job(1'b1, 1, JOB_POINTS, 90, 30);
    finish_job();

    start_job(1'b0, 300, JOB_POINTS, 75, 0);
    repeat (JOB_POINTS / 4) @(negedge clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (lanes_active !== 1'b0 || point_valid !== '0 || out_valid !== 1'b0)
      report_error("state left after a core reset");

    start_job(1'b1, 500, JOB_POINTS, 75, 5);
    finish_job();

    $display("back_end_bench: %0d beats checked, %0d at latency 9, %0d held by out_ready", total_beats, exact_latency_beats, delayed_beats);
    if (errors == 0)
      $display("PASS back_end_bench");
    else
      $display("FAIL back_end_bench: %0d errors", errors);
    $finish;
  end

endmodule
