`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.vh"

  localparam integer CHAINS = 16;
  localparam integer MARGIN = 256;
  localparam integer SHIFTS = LONGEST_CHAIN + MARGIN;
  localparam real HALF_PERIOD = 5.0;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg scan_en = 1'b1;
  reg [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;
  wire [1:0] ev_valid;
  wire [127:0] ev_data;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  // Both clocks run in phase at 10 ns in shift mode.
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) hclk = ~hclk;

  gigha_pur dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_valid       (1'b0),
    .s_data        (12'h000),
    .ev_valid      (ev_valid),
    .ev_data       (ev_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN
  // Alternating bits, a single one, a single zero and pairs come first, so that the longest chains check them
  // too, and a pseudo-random tail follows. Each chain's tail has its own seed, so crossed chains are seen.
  reg pattern [0:CHAINS-1][0:SHIFTS-1];
  reg [31:0] lfsr;
  integer chain;
  integer shift;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
      for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
        if (shift < 32) begin
          pattern[chain][shift] = shift[0];
        end else if (shift < 64) begin
          pattern[chain][shift] = (shift == 40 + chain);
        end else if (shift < 96) begin
          pattern[chain][shift] = (shift != 72 + chain);
        end else if (shift < 128) begin
          pattern[chain][shift] = shift[1];
        end else begin
          lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
          pattern[chain][shift] = lfsr[0];
        end
      end
    end
  end

  // SHIFT AND COMPARE
  // Inputs change and outputs are sampled on the falling edge, halfway between the shift edges.
  integer checked [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer failed_chains;
  integer length;
  reg expected;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      checked[chain] = 0;
      errors[chain] = 0;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      scan_in[chain] = pattern[chain][0];
    end

    for (shift = 1; shift <= SHIFTS; shift = shift + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = chain_length(chain);
        if (shift >= length) begin
          expected = pattern[chain][shift - length] ^ chain_inverts(chain);
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 3) begin
              $display("chain %0d: scan_out %b after %0d shifts, expected %b", chain, scan_out[chain], shift,
                       expected);
            end
          end
        end
        if (shift < SHIFTS) begin
          scan_in[chain] = pattern[chain][shift];
        end
      end
    end

    failed_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, chain_length(chain), checked[chain],
               errors[chain]);
      if (errors[chain] != 0 || checked[chain] < MARGIN) begin
        failed_chains = failed_chains + 1;
      end
    end
    $display("%0d of %0d chains shift correctly", CHAINS - failed_chains, CHAINS);
    if (failed_chains != 0) begin
      $error("scan shift failed on %0d chains", failed_chains);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
