// Job control, point positions and the issue of each cycle's points into P0.
module position #(
  parameter  int LANES = 2,
  localparam int ADVANCE_BITS = (3 * LANES + 7) / 8 > 1 ? 2 : 1
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    ready_registered,
  input  logic                    job_start,
  input  logic [91:0]             job_params,
  input  logic                    beats_complete,
  input  logic [17:0]             rows_captured,
  output logic                    job_running,
  output logic                    core_idle,
  output logic                    job_loaded,
  output logic                    points_pending,
  output logic [16:0]             segment_beats,
  output logic                    queue_start,
  output logic [17:0]             first_row,
  output logic                    lanes_active,
  output logic [LANES-1:0]        p0_valid,
  output logic [LANES*8-1:0]      coef_read_address,
  output logic [LANES*40-1:0]     p0_select,
  output logic [LANES*2-1:0]      p0_raw_count,
  output logic [ADVANCE_BITS-1:0] p0_advance
);

  localparam logic [17:0] STEP_MINIMUM = 18'd512;
  localparam logic [17:0] STEP_MAXIMUM = 18'd196608;
  localparam logic [3:0] PIPELINE_DEPTH = 4'd9;

  // JOB REGISTERS
  // Positions are kept as P(k) - 3, so the integer part is the index of the
  // window's first sample.
  logic               loading;
  logic               setup;
  logic signed [39:0] start_position;
  logic [17:0]        step;
  logic [19:0]        last_sample;
  logic [16:0]        last_row;
  logic [16:0]        row_before_last;
  logic               kernel;

  logic [17:0] step_requested;
  logic [17:0] step_clamped;

  assign step_requested = job_params[53:36];

  always_comb begin
    step_clamped = step_requested;
    if (step_requested < STEP_MINIMUM)
      step_clamped = STEP_MINIMUM;
    if (step_requested > STEP_MAXIMUM)
      step_clamped = STEP_MAXIMUM;
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      start_position <= {4'd0, job_params[35:0]} - {24'd3, 16'd0};
      step <= step_clamped;
      segment_beats <= job_params[90:74];
      last_sample <= {job_params[90:74] - 17'd1, 3'b111};
      last_row <= job_params[90:74] - 17'd1;
      row_before_last <= job_params[90:74] - 17'd2;
      kernel <= job_params[91];
    end
  end

  // JOB STATE
  logic       issue;
  logic       last_issue;
  logic       stage_enable;
  logic       job_done;
  logic [1:0] prime_count;
  logic       chain_ready;
  logic [19:0] points_left;
  logic [LANES-1:0] lane_due;
  logic [3:0] drain_count;
  logic [3:0] drain_next;

  assign stage_enable = ready_registered & lanes_active;
  assign job_done = job_running & ~loading & ~points_pending & drain_count == 4'd0 & beats_complete;
  assign job_loaded = job_running & ~loading;
  assign core_idle = ~job_running;
  assign last_issue = points_left <= 20'(LANES);

  always_ff @(posedge clk) begin
    if (rst) begin
      job_running <= 1'b0;
      loading <= 1'b0;
      setup <= 1'b0;
    end else begin
      loading <= job_start;
      setup <= loading;
      if (job_start)
        job_running <= 1'b1;
      else if (job_done)
        job_running <= 1'b0;
    end
  end

  // Points stay pending until the last group is issued, so a job with no point
  // or no beat issues nothing.
  logic pending_next;

  always_comb begin
    pending_next = points_pending;
    if (loading)
      pending_next = job_params[73:54] != 20'd0 & job_params[90:74] != 17'd0;
    else if (issue & last_issue)
      pending_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      points_left <= 20'd0;
      points_pending <= 1'b0;
      lane_due <= '0;
    end else begin
      points_pending <= pending_next;
      if (loading) begin
        points_left <= job_params[73:54];
        for (int i = 0; i < LANES; i++)
          lane_due[i] <= job_params[73:54] > 20'(i);
      end else if (issue) begin
        points_left <= last_issue ? 20'd0 : points_left - 20'(LANES);
        for (int i = 0; i < LANES; i++)
          lane_due[i] <= points_left > 20'(LANES + i);
      end
    end
  end

  // Precompute chain priming
  always_ff @(posedge clk) begin
    if (rst) begin
      prime_count <= 2'd0;
      chain_ready <= 1'b0;
      queue_start <= 1'b0;
    end else begin
      queue_start <= prime_count == 2'd1;
      if (job_start)
        chain_ready <= 1'b0;
      else if (prime_count == 2'd1)
        chain_ready <= 1'b1;
      if (setup)
        prime_count <= points_pending ? 2'd3 : 2'd0;
      else if (prime_count != 2'd0)
        prime_count <= prime_count - 2'd1;
    end
  end

  // Drain of the last group through P0 to P8
  always_comb begin
    drain_next = drain_count;
    if (issue & last_issue)
      drain_next = PIPELINE_DEPTH;
    else if (stage_enable & drain_count != 4'd0)
      drain_next = drain_count - 4'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= 4'd0;
      lanes_active <= 1'b0;
    end else begin
      drain_count <= drain_next;
      lanes_active <= pending_next | drain_next != 4'd0;
    end
  end

  // STAGE A: LANE POSITIONS
  // The chain holds four consecutive groups and moves by one group at each
  // issue. Three advances after setup fill it. The low 20 bits of a position
  // are added one advance ahead of the high bits, with the carry held between
  // them, so that no adder spans the whole position.
  logic               advance;
  logic [19:0]        group_step;
  logic [19:0]        low_sum [LANES];
  logic               low_carry [LANES];
  logic signed [39:0] lane_position [LANES];

  assign advance = issue | prime_count != 2'd0;

  always_ff @(posedge clk) begin
    if (setup) begin
      group_step <= 20'(LANES) * 20'(step);
      for (int i = 0; i < LANES; i++) begin
        {low_carry[i], low_sum[i]} <= 21'(start_position[19:0]) + 21'(i) * 21'(step);
        lane_position[i][39:20] <= start_position[39:20];
      end
    end else if (advance) begin
      for (int i = 0; i < LANES; i++) begin
        {low_carry[i], low_sum[i]} <= 21'(low_sum[i]) + 21'(group_step);
        lane_position[i] <= {lane_position[i][39:20] + 20'(low_carry[i]), low_sum[i]};
      end
    end
  end

  // STAGE B: CLAMPED SAMPLE INDEX, PHASE, RAW COUNT
  // A window starting at or past the last sample reads only the last sample,
  // so the index is limited to it.
  logic signed [20:0] window_start_b [LANES];
  logic [6:0]         phase_b [LANES];
  logic [1:0]         raw_count_b [LANES];
  logic [1:0]         last_integer_b;
  logic               first_group_b;

  always_ff @(posedge clk) begin
    if (advance) begin
      first_group_b <= prime_count == 2'd2;
      last_integer_b <= lane_position[LANES-1][17:16];
      for (int i = 0; i < LANES; i++) begin
        if ($signed(lane_position[i][39:16]) > $signed({4'd0, last_sample}))
          window_start_b[i] <= $signed({1'b0, last_sample});
        else
          window_start_b[i] <= lane_position[i][36:16];
        phase_b[i] <= lane_position[i][15:9];
      end

      // The step is at most 3, so two bits of the integer part give the
      // number of samples passed since the previous point.
      if (prime_count == 2'd2)
        raw_count_b[0] <= 2'd0;
      else
        raw_count_b[0] <= lane_position[0][17:16] - last_integer_b;
      for (int i = 1; i < LANES; i++)
        raw_count_b[i] <= lane_position[i][17:16] - lane_position[i-1][17:16];
    end
  end

  // STAGE C: NEXT GROUP
  // The base row of lane 0 is the queue head while the group is in P1. The
  // first group counts its advance from the even row where reading starts.
  logic [16:0]             base_row;
  logic [16:0]             base_row_c;
  logic [17:0]             rows_needed_c;
  logic [ADVANCE_BITS-1:0] advance_c;
  logic [4:0]              offset_c [LANES];
  logic [4:0]              limit_c;
  logic [6:0]              phase_c [LANES];
  logic [1:0]              raw_count_c [LANES];
  logic [ADVANCE_BITS-1:0] base_step;

  assign base_row = window_start_b[0][20] ? 17'd0 : window_start_b[0][19:3];
  assign base_step = base_row[ADVANCE_BITS-1:0] - base_row_c[ADVANCE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (advance) begin
      base_row_c <= base_row;
      rows_needed_c <= 18'(base_row) + 18'd3;
      if (first_group_b)
        advance_c <= ADVANCE_BITS'(base_row[0]);
      else
        advance_c <= base_step;
      if (base_row == last_row)
        limit_c <= 5'd7;
      else if (base_row == row_before_last)
        limit_c <= 5'd15;
      else
        limit_c <= 5'd23;
      for (int i = 0; i < LANES; i++) begin
        offset_c[i] <= window_start_b[i][4:0] - {base_row[1:0], 3'b000};
        phase_c[i] <= phase_b[i];
        raw_count_c[i] <= raw_count_b[i];
      end
    end
  end

  assign first_row = {1'b0, base_row_c[16:1], 1'b0};

  // ISSUE
  // A group is issued once rows base to base + 2 have been captured in the
  // queue. Rows past the segment end are captured as placeholders.
  assign issue = stage_enable & chain_ready & points_pending & rows_needed_c <= rows_captured;

  // Window selects, buffer index of each sample clamped to the segment
  logic [4:0] select [LANES][8];

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < 8; j++) begin
        logic signed [5:0] index;
        index = $signed({offset_c[i][4], offset_c[i]}) + 6'(j);
        if (index < 0)
          select[i][j] = 5'd0;
        else if (index[4:0] > limit_c)
          select[i][j] = limit_c;
        else
          select[i][j] = index[4:0];
      end
    end
  end

  // P0 REGISTER
  logic p0_clk;

  clock_gate p0_gate (
    .clk         (clk),
    .enable      (stage_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (p0_clk)
  );

  always_ff @(posedge p0_clk) begin
    if (rst)
      p0_valid <= '0;
    else
      p0_valid <= issue ? lane_due : '0;
  end

  always_ff @(posedge p0_clk) begin
    p0_advance <= advance_c;
    for (int i = 0; i < LANES; i++) begin
      coef_read_address[8*i +: 8] <= {kernel, phase_c[i]};
      p0_raw_count[2*i +: 2] <= raw_count_c[i];
      for (int j = 0; j < 8; j++)
        p0_select[40*i + 5*j +: 5] <= select[i][j];
    end
  end

endmodule
