// Two-flop synchronizer for one level signal.
module pur_sync (
  input  clk,
  input  d,
  output q
);

  reg stage1_reg;
  reg stage2_reg;

  always @(posedge clk) begin
    stage1_reg <= d;
    stage2_reg <= stage1_reg;
  end

  assign q = stage2_reg;

endmodule
