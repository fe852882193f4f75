`timescale 1ns/1ps

// Checks, in every bench run, the inputs that the mutant proof's harness assumes for the fitter.
module formal_environment_check (
  input       clk,
  input       rst,
  input       res_valid,
  input [1:0] accept,
  input       fit_busy
);

  // RESULT SPACING
  // The harness lets a result come at most once in 64 cycles, and at once after a reset.
  integer since_result;
  integer results;

  initial begin
    since_result = 64;
    results = 0;
  end

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      since_result <= 64;
    end else if (res_valid === 1'b1) begin
      if (since_result < 64) begin
        $error("ENVIRONMENT FAIL result %0d cycles after the previous one", since_result);
      end
      if (fit_busy !== 1'b0) begin
        $error("ENVIRONMENT FAIL result while a fit runs");
      end
      since_result <= 1;
      results <= results + 1;
    end else if (since_result < 64) begin
      since_result <= since_result + 1;
    end
  end

  // DECISION HOLD
  // accept may change only in the cycle after a result or a reset.
  reg [1:0] accept_last;
  reg       loaded_last;

  initial loaded_last = 1'b1;

  always @(posedge clk) begin
    if (!loaded_last && accept !== accept_last) begin
      $error("ENVIRONMENT FAIL accept changed from %b to %b without a result", accept_last, accept);
    end
    accept_last <= accept;
    loaded_last <= (rst !== 1'b0) || (res_valid !== 1'b0);
  end

  final begin
    $display("ENVIRONMENT CHECKED %0d results", results);
  end

endmodule

bind pur_fitter formal_environment_check u_environment_check (
  .clk       (clk),
  .rst       (rst),
  .res_valid (res_valid),
  .accept    (accept),
  .fit_busy  (|step_q)
);
