module output_port_bench #(
  parameter int CYCLES = 60000
);

  localparam int LANES = 2;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // OUTPUT PORT
  logic                 core_rst_n;
  logic                 rst_entry;
  logic                 rst;
  logic                 rst_late;
  logic                 out_ready;
  logic                 out_valid;
  logic [191:0]         out_data;
  logic [LANES:0]       ready_registered;
  logic                 lanes_active;
  logic [LANES-1:0]     point_valid;
  logic [LANES*12-1:0]  point_value;
  logic [LANES*2-1:0]   point_mode;
  logic [LANES*12-1:0]  point_min;
  logic [LANES*12-1:0]  point_max;

  output_port #(
    .LANES (LANES)
  ) dut (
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

  // RESET STAGES
  // Entry register and replicated stage as in the top. The late copy marks the last
  // cycle in which out_valid must still be low.
  always @(posedge clk) begin
    rst_entry <= !core_rst_n;
    rst <= rst_entry;
    rst_late <= rst;
  end

  // LANE OUTPUT REGISTERS
  int fill_percent = 90;
  int ready_percent = 100;
  int active_percent = 100;

  // A lane 1 point never comes without a lane 0 point.
  always @(posedge clk) begin
    bit first_valid;

    if (rst) begin
      point_valid <= '0;
      lanes_active <= 1'b0;
    end else begin
      lanes_active <= $urandom_range(0, 99) < active_percent;
      if (ready_registered[LANES] && lanes_active) begin
        first_valid = $urandom_range(0, 99) < fill_percent;
        point_valid[0] <= first_valid;
        point_valid[1] <= first_valid && $urandom_range(0, 9) != 0;
        point_value <= 24'($urandom);
        point_mode <= 4'($urandom);
        point_min <= 24'($urandom);
        point_max <= 24'($urandom);
      end
    end
  end

  // REFERENCE QUEUE
  logic [191:0] model_queue [3];
  int model_count = 0;
  logic previous_ready;
  longint cycle = 0;
  int errors = 0;
  int delivered = 0;
  int pushed = 0;
  int full_cycles = 0;
  int push_with_pop = 0;
  int reset_cycles = 0;

  function automatic logic [191:0] expected_beat();
    logic [191:0] beat;
    logic [47:0] slot;

    beat = '0;
    for (int i = 0; i < LANES; i++) begin
      slot = '0;
      if (point_valid[i]) begin
        slot[11:0] = point_value[12*i +: 12];
        slot[13:12] = point_mode[2*i +: 2];
        slot[15] = 1'b1;
        slot[31:16] = 16'($signed(point_min[12*i +: 12]));
        slot[47:32] = 16'($signed(point_max[12*i +: 12]));
      end
      beat[48*i +: 48] = slot;
    end
    return beat;
  endfunction

  task automatic report_error(string text);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  always @(posedge clk) begin
    bit push;
    bit pop;

    cycle++;
    if (cycle > 2 && out_valid !== (model_count > 0))
      report_error($sformatf("out_valid %b, reference queue holds %0d", out_valid, model_count));
    if (model_count > 0 && out_data !== model_queue[0])
      report_error($sformatf("out_data %h, expected %h", out_data, model_queue[0]));
    if ((rst || rst_late) && out_valid !== 1'b0)
      report_error("out_valid high in reset");
    if (cycle > 2 && ready_registered !== {(LANES + 1){previous_ready}})
      report_error($sformatf("ready_registered %b after out_ready %b", ready_registered, previous_ready));
    previous_ready = out_ready;
    full_cycles += model_count == 2 ? 1 : 0;
    reset_cycles += rst ? 1 : 0;

    if (rst_entry || rst) begin
      model_count = 0;
    end else begin
      pop = model_count > 0 && out_ready;
      push = ready_registered[LANES] && lanes_active && point_valid[0];
      if (pop) begin
        model_queue[0] = model_queue[1];
        model_queue[1] = model_queue[2];
        model_count--;
        delivered++;
      end
      if (push) begin
        if (model_count == 2)
          report_error("a third beat pushed into the output queue");
        else
          model_queue[model_count] = expected_beat();
        model_count = model_count < 2 ? model_count + 1 : 2;
        pushed++;
      end
      push_with_pop += (push && pop) ? 1 : 0;
    end
  end

  // OUT_READY
  int burst = 0;
  bit burst_level = 1'b1;

  always @(posedge clk) begin
    if (burst > 0) begin
      burst--;
      out_ready <= burst_level;
    end else begin
      out_ready <= $urandom_range(0, 99) < ready_percent;
    end
  end

  // SEQUENCE
  initial begin
    core_rst_n = 1'b0;
    out_ready = 1'b0;
    point_value = '0;
    point_mode = '0;
    point_min = '0;
    point_max = '0;
    repeat (6) @(negedge clk);
    core_rst_n = 1'b1;

    for (int phase = 0; phase < CYCLES / 1000; phase++) begin
      case (phase % 6)
        0: ready_percent = 100;
        1: ready_percent = 75;
        2: ready_percent = 50;
        3: ready_percent = 10;
        4: ready_percent = 90;
        default: ready_percent = 60;
      endcase
      fill_percent = phase % 4 == 3 ? 50 : 95;
      active_percent = phase % 5 == 4 ? 80 : 100;
      for (int step = 0; step < 1000; step++) begin
        @(negedge clk);
        if ($urandom_range(0, 999) == 0) begin
          burst = $urandom_range(4, 20);
          burst_level = $urandom_range(0, 1);
        end
        if (step == 500 && phase % 3 == 1) begin
          core_rst_n = 1'b0;
          repeat ($urandom_range(4, 7)) @(negedge clk);
          core_rst_n = 1'b1;
        end
      end
    end

    $display("output_port_bench: %0d cycles, %0d beats pushed, %0d delivered, %0d cycles with two beats queued, %0d push with pop, %0d reset cycles",
      cycle, pushed, delivered, full_cycles, push_with_pop, reset_cycles);
    if (errors == 0)
      $display("PASS output_port_bench");
    else
      $display("FAIL output_port_bench: %0d errors", errors);
    $finish;
  end

endmodule
