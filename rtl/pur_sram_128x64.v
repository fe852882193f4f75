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

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
