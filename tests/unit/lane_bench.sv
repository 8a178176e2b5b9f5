module lane_bench #(
  parameter int JOB_POINTS = 3000
);

  import point_reference::*;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // LANE
  logic         rst;
  logic         ready_registered;
  logic         lanes_active;
  logic         kernel;
  logic [11:0]  threshold;
  logic         p0_valid;
  logic [7:0]   coef_read_address;
  logic         coef_write;
  logic [7:0]   coef_write_address;
  logic [127:0] coef_write_data;
  logic         p2_valid;
  logic [95:0]  p2_window;
  logic [6:0]   p2_phase;
  logic [1:0]   p2_raw_count;
  logic         point_valid;
  logic [11:0]  point_value;
  logic [1:0]   point_mode;
  logic [11:0]  point_min;
  logic [11:0]  point_max;

  lane dut (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .ready_registered   (ready_registered),
    .lanes_active       (lanes_active),
    .kernel             (kernel),
    .threshold          (threshold),
    .p0_valid           (p0_valid),
    .coef_read_address  (coef_read_address),
    .coef_write         (coef_write),
    .coef_write_address (coef_write_address),
    .coef_write_data    (coef_write_data),
    .p2_valid           (p2_valid),
    .p2_window          (p2_window),
    .p2_phase           (p2_phase),
    .p2_raw_count       (p2_raw_count),
    .point_valid        (point_valid),
    .point_value        (point_value),
    .point_mode         (point_mode),
    .point_min          (point_min),
    .point_max          (point_max)
  );

  // STIMULUS AND EXPECTED POINTS
  logic [127:0] table_model [256];
  logic [95:0]  window_store [JOB_POINTS];
  logic [6:0]   phase_store [JOB_POINTS];
  logic [1:0]   raw_store [JOB_POINTS];
  point_result  expected [JOB_POINTS];
  longint       issue_step [JOB_POINTS];

  int errors = 0;
  int total_checked = 0;
  int linear_points = 0;
  int saturated_points = 0;
  int slope_at_threshold = 0;
  int slope_above_threshold = 0;
  int raw_count_seen [4] = '{0, 0, 0, 0};

  // FRONT END
  // P0 to P2 of position and window extraction, advancing with the lane.
  int     issued = 0;
  int     checked = 0;
  int     job_points = 0;
  bit     job_running = 1'b0;
  int     stall_percent = 0;
  int     stall_pattern = 0;
  int     bubble_percent = 0;
  int     active_drop_percent = 0;
  longint advance_count = 0;
  longint cycle = 0;
  logic   p1_valid;
  int     p0_index;
  int     p1_index;

  function automatic bit next_ready();
    case (stall_pattern)
      1: return cycle[0];
      2: return (cycle % 3) != 2;
      default: return $urandom_range(0, 99) >= stall_percent;
    endcase
  endfunction

  task automatic check_point();
    point_result wanted;

    if (checked >= issued) begin
      errors++;
      $display("ERROR cycle %0d: point in P8 with none outstanding", cycle);
      return;
    end
    wanted = expected[checked];
    if (point_value !== wanted.value || point_mode !== wanted.mode || point_min !== wanted.low || point_max !== wanted.high) begin
      errors++;
      if (errors < 20)
        $display("ERROR point %0d: got value %h mode %0d min %h max %h, expected %h %0d %h %h (window %h phase %0d raw %0d)",
          checked, point_value, point_mode, point_min, point_max, wanted.value, wanted.mode, wanted.low, wanted.high,
          window_store[checked], phase_store[checked], raw_store[checked]);
    end
    if (advance_count - issue_step[checked] != 9) begin
      errors++;
      if (errors < 20)
        $display("ERROR point %0d: left P8 %0d advancing edges after P0", checked, advance_count - issue_step[checked]);
    end
    checked++;
    total_checked++;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      p0_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else if (ready_registered && lanes_active) begin
      if (point_valid)
        check_point();
      p2_valid <= p1_valid;
      p2_window <= window_store[p1_index];
      p2_phase <= phase_store[p1_index];
      p2_raw_count <= raw_store[p1_index];
      p1_valid <= p0_valid;
      p1_index <= p0_index;
      if (job_running && issued < job_points && $urandom_range(0, 99) >= bubble_percent) begin
        p0_valid <= 1'b1;
        p0_index <= issued;
        coef_read_address <= {kernel, phase_store[issued]};
        issue_step[issued] = advance_count;
        issued++;
      end else begin
        p0_valid <= 1'b0;
      end
      advance_count++;
    end
    lanes_active <= job_running && ($urandom_range(0, 99) >= active_drop_percent);
    ready_registered <= next_ready();
  end

  // SEQUENCE
  task automatic write_rows(int first, int count);
    for (int address = first; address < first + count; address++) begin
      @(negedge clk);
      coef_write = 1'b1;
      coef_write_address = address[7:0];
      coef_write_data = make_row(address % 16 == 5 ? 1 : 0);
      table_model[address] = coef_write_data;
    end
    @(negedge clk);
    coef_write = 1'b0;
  endtask

  task automatic prepare_job(bit job_kernel, int job_threshold);
    point_result result;

    @(negedge clk);
    kernel = job_kernel;
    threshold = job_threshold[11:0];
    for (int k = 0; k < JOB_POINTS; k++) begin
      window_store[k] = make_window($urandom_range(0, 3), job_threshold);
      phase_store[k] = 7'($urandom_range(0, 127));
      raw_store[k] = 2'($urandom_range(0, 3));
      result = compute_point(window_store[k], table_model[{job_kernel, phase_store[k]}], phase_store[k], job_kernel, job_threshold, raw_store[k]);
      expected[k] = result;
      linear_points += result.mode == 2'd2 ? 1 : 0;
      saturated_points += (result.mode != 2'd2 && result.saturated) ? 1 : 0;
      slope_at_threshold += result.slope == job_threshold ? 1 : 0;
      slope_above_threshold += result.slope == job_threshold + 1 ? 1 : 0;
      raw_count_seen[raw_store[k]]++;
    end
    issued = 0;
    checked = 0;
    job_points = JOB_POINTS;
  endtask

  task automatic run_job(bit job_kernel, int job_threshold, int stall, int pattern, int bubbles, int drops);
    int timeout;

    prepare_job(job_kernel, job_threshold);
    stall_percent = stall;
    stall_pattern = pattern;
    bubble_percent = bubbles;
    active_drop_percent = drops;
    job_running = 1'b1;
    timeout = 0;
    while (checked < job_points && timeout < 100 * JOB_POINTS) begin
      @(negedge clk);
      timeout++;
    end
    if (checked < job_points) begin
      errors++;
      $display("ERROR job stopped after %0d of %0d points", checked, job_points);
    end
    job_running = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // A core reset with ready low and points in flight must clear every valid bit.
  task automatic reset_in_flight();
    prepare_job(1'b0, 300);
    stall_percent = 0;
    stall_pattern = 0;
    bubble_percent = 0;
    active_drop_percent = 0;
    job_running = 1'b1;
    while (issued < 12)
      @(negedge clk);
    stall_percent = 100;
    repeat (3) @(negedge clk);
    rst = 1'b1;
    job_running = 1'b0;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    if (point_valid !== 1'b0) begin
      errors++;
      $display("ERROR point_valid %b after a reset with ready low", point_valid);
    end
    issued = 0;
    checked = 0;
    job_points = 0;
    stall_percent = 0;
    job_running = 1'b1;
    repeat (12) @(negedge clk);
    job_running = 1'b0;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    rst = 1'b1;
    coef_write = 1'b0;
    coef_write_address = '0;
    coef_write_data = '0;
    kernel = 1'b0;
    threshold = '0;
    coef_read_address = '0;
    p1_index = 0;
    p0_index = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    write_rows(0, 256);
    run_job(1'b0, 4095, 0, 0, 0, 0);
    run_job(1'b1, 0, 25, 0, 0, 0);
    run_job(1'b0, 1 + $urandom_range(0, 400), 25, 0, 10, 5);
    run_job(1'b1, 200, 0, 1, 0, 0);
    run_job(1'b0, 60, 0, 2, 5, 0);
    run_job(1'b1, 1000, 50, 0, 30, 0);
    write_rows(0, 256);
    run_job(1'b1, 2047, 25, 0, 0, 0);
    run_job(1'b0, 12, 25, 0, 10, 0);
    reset_in_flight();
    write_rows(100, 40);
    run_job(1'b0, 300, 25, 0, 0, 0);

    $display("lane_bench: %0d points checked, %0d linear, %0d saturated kernel, slope at threshold %0d, one above %0d, raw counts %0d %0d %0d %0d",
      total_checked, linear_points, saturated_points, slope_at_threshold, slope_above_threshold,
      raw_count_seen[0], raw_count_seen[1], raw_count_seen[2], raw_count_seen[3]);
    if (errors == 0)
      $display("PASS lane_bench");
    else
      $display("FAIL lane_bench: %0d errors", errors);
    $finish;
  end

endmodule
