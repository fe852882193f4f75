// Registers on both clocks without a clock tree, so every clock arrival at them is zero.
module gigha_pur (clk, hclk, d, q, hq);
  input clk, hclk, d;
  output q, hq;
  wire first_qn, second_qn, fabric_qn;

  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(d), .SI(d), .SE(1'b0), .QN(first_qn));
  SDFHx1_ASAP7_75t_L second (.CLK(clk), .D(first_qn), .SI(first_qn), .SE(1'b0), .QN(second_qn));
  SDFHx1_ASAP7_75t_L fabric (.CLK(hclk), .D(d), .SI(d), .SE(1'b0), .QN(fabric_qn));
  BUFx2_ASAP7_75t_L core_out (.A(second_qn), .Y(q));
  BUFx2_ASAP7_75t_L fabric_out (.A(fabric_qn), .Y(hq));
endmodule
