// Wrapper of the 128x64 single-port SRAM macro that holds the pulse templates.
module pur_sram_128x64 (
  input         clk,
  input         scan_en,
  input         ce,
  input         we,
  input  [6:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
);

  // Chip and write enables are held off during scan shift.
  wire macro_ce = ce & ~scan_en;
  wire macro_we = we & ~scan_en;

  // The macro's view charges every clock edge, so the clock stops in cycles without an access.
  wire macro_clk;

  pur_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
