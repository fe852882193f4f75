`timescale 1ns/1ps

module four_state_tb;

  localparam integer RESET_CYCLES = 32;        // core cycles of rst_n low
  localparam integer FABRIC_RESET_CYCLES = 8;  // hclk cycles of hresetn low
  localparam integer QUIET_CYCLES = 24;        // s_valid low after rst_n rises
  localparam integer RUN_CYCLES = 1500;        // core cycles checked after both resets
  localparam integer TRANSFER_TIMEOUT = 200;   // hclk cycles
  localparam integer REPORT_LIMIT = 10;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg s_valid = 1'b0;
  reg [11:0] s_data = 12'd0;
  reg ahb_hsel = 1'b0;
  reg [11:0] ahb_haddr = 12'h000;
  reg [1:0] ahb_htrans = 2'b00;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = 3'd2;
  reg [31:0] ahb_hwdata = 32'h0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [1:0] ev_valid;
  wire [127:0] ev_data;
  wire [15:0] scan_out;

  // The slave is alone on the bus, so its own hreadyout closes the data phase.
  assign ahb_hready = ahb_hreadyout;

  // The fabric clock starts 0.37 ns after the core clock, so no edges of the two coincide.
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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // UNKNOWN CONTROL OUTPUTS
  // Outputs are sampled on the falling edge of their own clock, once both resets have been applied.
  reg checking = 1'b0;
  integer unknowns = 0;
  integer core_samples = 0;
  integer fabric_samples = 0;
  integer unknown_event_strobes = 0;
  integer unknown_scan_outputs = 0;
  integer unknown_responses = 0;
  reg [15:0] unknown_scan_bits = 16'h0000;
  integer chain;

  initial begin
    $timeformat(-9, 3, " ns", 12);
  end

  always @(negedge clk) begin
    if (checking) begin
      core_samples = core_samples + 1;
      if ($isunknown(ev_valid)) begin
        unknown_event_strobes = unknown_event_strobes + 1;
        unknowns = unknowns + 1;
        if (unknowns <= REPORT_LIMIT) begin
          $display("%t: ev_valid %b", $time, ev_valid);
        end
      end
      // scan_out is a test output, defined only in the shift mode, so it is reported and not judged. Chains end
      // on data registers without reset, which stay unknown until the datapath first loads them.
      if ($isunknown(scan_out)) begin
        unknown_scan_outputs = unknown_scan_outputs + 1;
        for (chain = 0; chain < 16; chain = chain + 1) begin
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown_scan_bits[chain] = 1'b1;
          end
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      fabric_samples = fabric_samples + 1;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        unknown_responses = unknown_responses + 1;
        unknowns = unknowns + 1;
        if (unknowns <= REPORT_LIMIT) begin
          $display("%t: ahb_hreadyout %b ahb_hresp %b", $time, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end

  // SAMPLE STREAM
  // A flat baseline with a short pulse every 160 samples, one sample every two core cycles.
  integer sample_count = 0;
  reg streaming = 1'b0;

  always @(negedge clk) begin
    if (streaming) begin
      s_valid = ~s_valid;
      if (!s_valid) begin
        sample_count = sample_count + 1;
      end
      if (sample_count % 160 < 6) begin
        s_data = 12'd200 + 12'd300 * (6 - sample_count % 160);
      end else begin
        s_data = 12'd200;
      end
    end
  end

  // AHB-LITE MASTER
  // Called on a falling hclk edge; the slave samples everything at the next rising one.
  integer transfer_errors = 0;
  integer waited;

  task wait_ready;
    begin
      waited = 0;
      while (ahb_hready !== 1'b1 && waited < TRANSFER_TIMEOUT) begin
        @(negedge hclk);
        waited = waited + 1;
      end
      if (waited == TRANSFER_TIMEOUT) begin
        transfer_errors = transfer_errors + 1;
        $display("%t: hreadyout not high after %0d hclk cycles", $time, TRANSFER_TIMEOUT);
      end
    end
  endtask

  task transfer(input write, input [11:0] address, input [31:0] write_data, output [31:0] read_data,
                output response);
    begin
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = address;
      ahb_hwrite = write;
      wait_ready;
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = write ? write_data : 32'h0;
      wait_ready;
      read_data = ahb_hrdata;
      response = ahb_hresp;
      @(negedge hclk);
    end
  endtask

  task expect_transfer(input write, input [11:0] address, input [31:0] write_data, input [31:0] expected,
                       input expected_response);
    reg [31:0] read_data;
    reg response;
    begin
      transfer(write, address, write_data, read_data, response);
      if (response !== expected_response || (!write && !response && read_data !== expected)) begin
        transfer_errors = transfer_errors + 1;
        $display("%t: %0s 0x%h gave response %b data 0x%h, expected %b 0x%h", $time, write ? "write" : "read",
                 address, response, read_data, expected_response, expected);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (QUIET_CYCLES) @(negedge clk);
    streaming = 1'b1;

    @(negedge hclk);
    expect_transfer(1'b0, 12'hC0C, 32'h0, 32'd16, 1'b0);
    expect_transfer(1'b1, 12'hC0C, 32'd40, 32'h0, 1'b0);
    expect_transfer(1'b0, 12'hC0C, 32'h0, 32'd40, 1'b0);
    expect_transfer(1'b1, 12'hC10, 32'h18, 32'h0, 1'b0);
    expect_transfer(1'b0, 12'hC20, 32'h0, 32'hFFFF, 1'b0);
    expect_transfer(1'b0, 12'hD00, 32'h0, 32'h0, 1'b1);
    expect_transfer(1'b1, 12'h800, 32'h0001_0002, 32'h0, 1'b0);
    expect_transfer(1'b0, 12'hC04, 32'h0, 32'h4, 1'b0);

    while (core_samples < RUN_CYCLES) begin
      @(negedge clk);
    end

    $display("ev_valid unknown in %0d of %0d core cycles", unknown_event_strobes, core_samples);
    $display("scan_out unknown in %0d of %0d core cycles, on chains %b (1 = unknown), ending as %b",
             unknown_scan_outputs, core_samples, unknown_scan_bits, scan_out);
    $display("ahb_hreadyout or ahb_hresp unknown in %0d of %0d hclk cycles", unknown_responses, fabric_samples);
    $display("%0d transfer errors", transfer_errors);
    if (unknowns != 0 || transfer_errors != 0) begin
      $error("control outputs unknown after reset");
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
