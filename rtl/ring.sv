// Register ring segment with the job registers and the status read-back.
module ring (
  input  logic         clk,
  input  logic         rst,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  output logic         ring_out,
  output logic [103:0] job_word,
  output logic         start_request,
  input  logic         request_pending,
  input  logic         go_lost,
  input  logic         core_busy,
  input  logic         coefficient_error
);

  localparam int GO = 104;
  localparam int CLEAR = 105;

  logic [111:0] segment;
  logic         go_lost_flag;
  logic         go_refused_flag;

  // UPDATE DECODE
  logic update;
  logic load_job;
  logic go_refused;
  logic clear;

  assign update = ring_update & ~rst;
  assign load_job = update & ~request_pending;
  assign start_request = load_job & segment[GO];
  assign go_refused = update & request_pending & segment[GO];
  assign clear = update & segment[CLEAR];

  // JOB REGISTERS
  always_ff @(posedge clk) begin
    if (load_job)
      job_word <= segment[103:0];
  end

  // STICKY FLAGS
  logic go_lost_next;
  logic go_refused_next;

  assign go_lost_next = go_lost | (go_lost_flag & ~clear);
  assign go_refused_next = go_refused | (go_refused_flag & ~clear);

  always_ff @(posedge clk) begin
    if (rst) begin
      go_lost_flag <= 1'b0;
      go_refused_flag <= 1'b0;
    end else begin
      go_lost_flag <= go_lost_next;
      go_refused_flag <= go_refused_next;
    end
  end

  // READ-BACK WORD
  // The pending and busy bits include a go accepted at this update, so that
  // busy reads high from the update onward.
  logic         pending;
  logic         busy;
  logic [111:0] read_back;

  assign pending = request_pending | start_request;
  assign busy = pending | core_busy;
  assign read_back[103:0] = request_pending ? job_word : segment[103:0];
  assign read_back[105:104] = 2'b00;
  assign read_back[106] = busy;
  assign read_back[107] = pending;
  assign read_back[108] = go_lost_next;
  assign read_back[109] = go_refused_next;
  assign read_back[110] = coefficient_error;
  assign read_back[111] = 1'b0;

  // SEGMENT
  always_ff @(posedge clk) begin
    if (rst)
      segment <= '0;
    else if (ring_update)
      segment <= read_back;
    else if (ring_shift)
      segment <= {ring_in, segment[111:1]};
  end

  assign ring_out = segment[0];

endmodule
