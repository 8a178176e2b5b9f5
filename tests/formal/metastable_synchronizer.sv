module synchronizer (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  // The first stage takes either value when d changed in the step before the
  // edge, as a flop caught in its setup window may.
  (* anyseq *) logic resolution;

  // D ONE STEP BEFORE
  logic d_previous;

  always @($global_clock) begin
    d_previous <= d;
  end

  // STAGES
  logic first_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= 1'b0;
      q <= 1'b0;
    end else begin
      first_stage <= (d == d_previous) ? d : resolution;
      q <= first_stage;
    end
  end

endmodule
