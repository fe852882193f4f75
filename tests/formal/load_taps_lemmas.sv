`ifndef STAGE
`define STAGE 6
`endif

// Lemma n is asserted in stage n and assumed in every later stage. Stage 6 asserts the pairs left.
`define LEMMA(n, condition, property) \
  always @* if (condition) if (`STAGE == n) assert (property); else if (`STAGE > n) assume (property);

module load_taps_lemmas (
  input clk
);

  wire [17:1]  step;
  wire [4:0]   delay;
  wire [1:0]   accept;
  wire [30:0]  round_gold;
  wire [30:0]  round_mutant;
  wire [527:0] product_gold;
  wire [527:0] product_mutant;
  wire [303:0] diff_gold;
  wire [303:0] diff_mutant;
  wire [79:0]  group_gold;
  wire [79:0]  group_mutant;
  wire [1:0]   flag_gold;
  wire [1:0]   flag_mutant;

  // The other inputs of equiv are left open and become free in every cycle.
  equiv u_equiv (
    .clk (clk),
    .\u_fitter.step_q (step),
    .\u_event_out.delay_q (delay),
    .\accept (accept),
    .\u_fitter.operand_round_q_gold (round_gold),
    .\u_fitter.operand_round_q_mutant_gate (round_mutant),
    .\u_fitter.product_q_gold (product_gold),
    .\u_fitter.product_q_mutant_gate (product_mutant),
    .\u_validator.diff_q_gold (diff_gold),
    .\u_validator.diff_q_mutant_gate (diff_mutant),
    .\u_validator.group_q_gold (group_gold),
    .\u_validator.group_q_mutant_gate (group_mutant),
    .\u_validator.residual_flag_gold (flag_gold),
    .\u_validator.residual_flag_mutant_gate (flag_mutant)
  );

  // LEMMAS
  // In a fit with an accepted candidate both designs load the same rounding term in steps 12 to 15, so from
  // step 13 on the products, residuals, group sums and flags agree until the event words leave.
  wire live = |accept;
  wire flags_out = delay == 5'd2 || delay == 5'd1;

  `LEMMA(1, live && (|step[17:13]), round_gold == round_mutant)
  `LEMMA(2, live && (|step[17:14]), product_gold == product_mutant)
  `LEMMA(3, live && (|step[17:15]), diff_gold == diff_mutant)
  `LEMMA(4, live && (|step[17:16]), group_gold == group_mutant)
  `LEMMA(5, live && (step[17] || flags_out), flag_gold[1] == flag_mutant[1])
  `LEMMA(5, live && flags_out, flag_gold[0] == flag_mutant[0])

endmodule
