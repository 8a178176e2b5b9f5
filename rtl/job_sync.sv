// Job start handshake and status crossing between the ring and core clocks.
module job_sync (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         start_request,
  output logic         request_pending,
  output logic         go_lost,
  output logic         core_busy_ring,
  output logic         coefficient_error_ring,
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic [103:0] job_word,
  input  logic         core_idle,
  output logic         job_start,
  output logic [103:0] job_params,
  input  logic         core_busy,
  input  logic         coefficient_error
);

  logic request;
  logic acknowledge;
  logic reject;

  // REQUEST SIDE (RING CLOCK)
  // The acknowledge synchronizer is not reset. A cleared copy would show the
  // acknowledge low after a ring reset while the core still holds it, and a
  // new request raised then would be taken for answered.
  logic acknowledge_ring;

  synchronizer acknowledge_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // The handshake stays pending until the acknowledge is seen low, and for
  // two cycles after the request drops in any case. A core reset can cut the
  // acknowledge short and the core then answers the dropped request once more;
  // the hold keeps a new request from taking that second answer for its own.
  logic       drop;
  logic [1:0] drop_delay;

  assign drop = request & acknowledge_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
      drop_delay <= 2'b00;
      go_lost <= 1'b0;
    end else begin
      request <= start_request | (request & ~acknowledge_ring);
      drop_delay <= {drop_delay[0], drop};
      go_lost <= drop & reject;
    end
  end

  assign request_pending = request | acknowledge_ring | drop_delay[0] | drop_delay[1];

  // STATUS TO THE RING
  synchronizer busy_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (core_busy),
    .q   (core_busy_ring)
  );

  synchronizer coefficient_error_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (coefficient_error),
    .q   (coefficient_error_ring)
  );

  // ACKNOWLEDGE SIDE (CORE CLOCK)
  // The request synchronizer is not reset. A cleared copy would show the
  // request low for two cycles after a core reset, and the core would then
  // take a request that was pending across the reset.
  logic request_core;

  synchronizer request_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_core)
  );

  logic seen_low;
  logic answer;
  logic take;

  assign answer = request_core & ~acknowledge & (core_idle | ~seen_low);
  assign take = answer & seen_low;

  // A core reset sets reject, so that a request taken just before the reset
  // and not yet seen answered by the ring is reported lost.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      seen_low <= 1'b0;
      acknowledge <= 1'b0;
      reject <= 1'b1;
      job_start <= 1'b0;
    end else begin
      seen_low <= seen_low | ~request_core;
      acknowledge <= answer | (acknowledge & request_core);
      job_start <= take;
      if (take)
        reject <= 1'b0;
    end
  end

  // JOB PARAMETERS
  // Not loaded in reset, so that job_params changes only with job_start.
  always_ff @(posedge core_clk) begin
    if (take & ~core_rst)
      job_params <= job_word;
  end

endmodule
