`timescale 1ns/1ps

module gating_scan_tb;

  localparam integer RESET_CYCLES = 16;
  localparam integer IDLE_CYCLES = 32;
  localparam integer FIRST_SHIFT = 200;
  localparam integer SECOND_SHIFT = 64;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg s_valid = 1'b0;
  reg [11:0] s_data = 12'h000;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;
  wire [1:0] ev_valid;
  wire [127:0] ev_data;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  gigha_pur dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_valid       (s_valid),
    .s_data        (s_data),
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

  // Edges taken with scan_en high, which every gate check must count too
  integer shift_edges = 0;

  always @(posedge clk)
    if (scan_en)
      shift_edges <= shift_edges + 1;

  task shift(input integer cycles);
    integer i;
    begin
      scan_en = 1'b1;
      for (i = 0; i < cycles; i = i + 1) begin
        scan_in = $random;
        @(negedge clk);
      end
      scan_en = 1'b0;
      scan_in = 16'h0000;
    end
  endtask

  // SEQUENCE
  // The bench never raises scan_en, so shift is run here. The first burst comes right after reset, while every
  // functional enable is still low, and a few samples start the engine before the second. Inputs change at the
  // falling edge, away from the rising edges that the checks judge.
  integer i;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    shift(FIRST_SHIFT);
    repeat (IDLE_CYCLES) @(negedge clk);

    for (i = 0; i < 2 * IDLE_CYCLES; i = i + 1) begin
      s_valid = 1'b1;
      s_data = 12'h100 + i;
      @(negedge clk);
    end
    s_valid = 1'b0;

    shift(SECOND_SHIFT);
    repeat (IDLE_CYCLES) @(negedge clk);

    $display("GATING SCAN shift edges %0d", shift_edges);
    $finish;
  end

endmodule
