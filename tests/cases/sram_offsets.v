// Registers five buffers down the clk tree, u_wbank0 gated at the port and so ahead of them, and u_wbank1 gated
// from the registers' leaf and so behind them.
module gigha_pur (clk, hclk, d, q, hq, rd0, rd1);
  input clk, hclk, d;
  output q, hq, rd0, rd1;
  wire clk_1, clk_2, clk_3, clk_4, clk_leaf, hclk_leaf, sram0_clk, sram1_clk, first_qn, second_qn, fabric_qn;
  wire [63:0] rdata0, rdata1;

  BUFx2_ASAP7_75t_L clk_buffer_1 (.A(clk), .Y(clk_1));
  BUFx2_ASAP7_75t_L clk_buffer_2 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_L clk_buffer_3 (.A(clk_2), .Y(clk_3));
  BUFx2_ASAP7_75t_L clk_buffer_4 (.A(clk_3), .Y(clk_4));
  BUFx2_ASAP7_75t_L clk_buffer_5 (.A(clk_4), .Y(clk_leaf));
  BUFx2_ASAP7_75t_L hclk_buffer (.A(hclk), .Y(hclk_leaf));
  SDFHx1_ASAP7_75t_L first (.CLK(clk_leaf), .D(d), .SI(d), .SE(1'b0), .QN(first_qn));
  SDFHx1_ASAP7_75t_L second (.CLK(clk_leaf), .D(first_qn), .SI(first_qn), .SE(1'b0), .QN(second_qn));
  SDFHx1_ASAP7_75t_L fabric (.CLK(hclk_leaf), .D(d), .SI(d), .SE(1'b0), .QN(fabric_qn));
  BUFx2_ASAP7_75t_L core_out (.A(second_qn), .Y(q));
  BUFx2_ASAP7_75t_L fabric_out (.A(fabric_qn), .Y(hq));

  ICGx8DC_ASAP7_75t_L sram0_gate (.CLK(clk), .ENA(d), .SE(1'b0), .GCLK(sram0_clk));
  fakeram_256x64 u_wbank0 (.clk(sram0_clk), .ce_in(first_qn), .we_in(first_qn), .rd_out(rdata0));
  ICGx8DC_ASAP7_75t_L sram1_gate (.CLK(clk_leaf), .ENA(d), .SE(1'b0), .GCLK(sram1_clk));
  fakeram_256x64 u_wbank1 (.clk(sram1_clk), .ce_in(first_qn), .we_in(first_qn), .rd_out(rdata1));
  BUFx2_ASAP7_75t_L read0 (.A(rdata0[0]), .Y(rd0));
  BUFx2_ASAP7_75t_L read1 (.A(rdata1[0]), .Y(rd1));
endmodule
