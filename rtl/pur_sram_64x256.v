// Wrapper of the 64x256 single-port SRAM macro that holds a weight bank.
module pur_sram_64x256 (
  input          clk,
  input          scan_en,
  input          ce,
  input          we,
  input  [5:0]   addr,
  input  [255:0] wdata,
  output [255:0] rdata
);

  // Chip and write enables are held off during scan shift.
  wire macro_ce = ce & ~scan_en;
  wire macro_we = we & ~scan_en;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
