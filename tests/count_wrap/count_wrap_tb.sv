`timescale 1ns/1ps

module count_wrap_tb;

  localparam integer RESET_CYCLES = 32;        // core cycles of rst_n low
  localparam integer FABRIC_RESET_CYCLES = 8;  // hclk cycles of hresetn low
  localparam integer START_CYCLES = 40;        // core cycles from rst_n rising to the release of the start value
  localparam integer SETTLE_CYCLES = 100;      // core cycles from rst_n rising to the first transfer
  localparam integer LEAD_CYCLES = 200;        // core cycles from the RUN write to the first sample
  localparam integer TRANSFER_TIMEOUT = 200;   // hclk cycles
  localparam integer STREAM_TIMEOUT = 40000;   // core cycles from the first sample to the wrap
  localparam integer SAMPLE_LINES = 1 << 15;
  localparam integer EVENT_LINES = 1024;
  localparam [11:0] STATUS = 12'hC04;
  localparam [11:0] EVENT_COUNT = 12'hC24;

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

  // CASE DATA
  // The network and the stream are those of the workload bench run. Its words up to the first cell whose two
  // candidates both leave set the start value, so that this cell's two words step the count across 2^32.
  reg [255:0] bank [0:63];
  reg [63:0] templates [0:127];
  reg [15:0] samples [0:SAMPLE_LINES-1];
  reg [111:0] events [0:EVENT_LINES-1];
  integer event_count = 0;
  integer pair_cell = -1;
  integer words_before = 0;
  integer first_line = -1;
  integer line;
  integer index;
  reg [31:0] count_start = 32'd0;

  initial begin
    $readmemh("tests/cases/network/bank_a.hex", bank);
    $readmemh("tests/cases/network/templates.hex", templates);
    $readmemh("tests/cases/workload/samples.hex", samples);
    $readmemh("tests/cases/workload/events.hex", events);
    while (event_count < EVENT_LINES && !$isunknown(events[event_count])) begin
      event_count = event_count + 1;
    end
    for (index = 1; index < event_count && pair_cell < 0; index = index + 1) begin
      if (events[index][103:72] == events[index - 1][103:72]) begin
        pair_cell = events[index][103:72];
      end
    end
    for (index = 0; index < event_count; index = index + 1) begin
      if (events[index][103:72] < pair_cell) begin
        words_before = words_before + 1;
      end
    end
    count_start = 32'hFFFF_FFFF - words_before;
    for (line = 0; line < SAMPLE_LINES && first_line < 0; line = line + 1) begin
      if (samples[line][12] === 1'b1) begin
        first_line = line;
      end
    end
  end

  // The next state of the count's flops is forced from count_start by force_count and release_count.
  `include "count_flops.vh"

  // CHECKS
  integer checks = 0;
  integer failures = 0;

  task judge(input ok, input string message);
    begin
      checks = checks + 1;
      if (!ok) begin
        failures = failures + 1;
        $display("COUNT WRAP FAIL %0s", message);
      end
    end
  endtask

  // WORDS AT THE PORTS
  integer words = 0;
  integer unknown_strobes = 0;
  integer pair_words = -1;  // words that left before the first cycle with both strobes

  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown(ev_valid)) begin
        unknown_strobes = unknown_strobes + 1;
      end else begin
        if (ev_valid == 2'b11 && pair_words < 0) begin
          pair_words = words;
        end
        words = words + ev_valid[0] + ev_valid[1];
      end
    end
  end

  // SAMPLE STREAM
  integer stream_line = -1;

  always @(negedge clk) begin
    if (stream_line >= 0) begin
      if (stream_line < SAMPLE_LINES) begin
        {s_valid, s_data} = {samples[stream_line][12], samples[stream_line][11:0]};
      end else begin
        {s_valid, s_data} = 13'd0;
      end
      stream_line = stream_line + 1;
    end
  end

  // AHB-LITE MASTER
  // Called on a falling hclk edge; the slave samples everything at the next rising one. words_first and
  // words_last bound the words that a read of EVENT_COUNT can have counted.
  integer words_first;
  integer words_last;

  task wait_ready;
    integer waited;
    begin
      waited = 0;
      while (ahb_hready !== 1'b1 && waited < TRANSFER_TIMEOUT) begin
        @(negedge hclk);
        waited = waited + 1;
      end
      judge(waited < TRANSFER_TIMEOUT, $sformatf("hreadyout not high after %0d hclk cycles", TRANSFER_TIMEOUT));
    end
  endtask

  task transfer(input write, input [11:0] address, input [31:0] write_data, output [31:0] read_data);
    begin
      words_first = words;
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
      words_last = words;
      judge(ahb_hresp === 1'b0, $sformatf("%0s 0x%h answered with response %b", write ? "write" : "read", address,
                                          ahb_hresp));
      @(negedge hclk);
    end
  endtask

  task write_word(input [11:0] address, input [31:0] data);
    reg [31:0] ignored;
    begin
      transfer(1'b1, address, data, ignored);
    end
  endtask

  task expect_count(input string when);
    reg [31:0] value;
    reg [31:0] counted;
    begin
      transfer(1'b0, EVENT_COUNT, 32'h0, value);
      counted = value - count_start;
      $display("EVENT_COUNT 0x%h %0s", value, when);
      judge(counted >= words_first && counted <= words_last,
            $sformatf("EVENT_COUNT 0x%h %0s, expected 0x%h plus %0d to %0d words", value, when, count_start,
                      words_first, words_last));
    end
  endtask

  task expect_flag(input expected, input string when);
    reg [31:0] value;
    begin
      transfer(1'b0, STATUS, 32'h0, value);
      $display("STATUS 0x%h %0s", value, when);
      judge(value[5] === expected, $sformatf("STATUS 0x%h %0s: bit 5 is %b, expected %b", value, when, value[5],
                                             expected));
    end
  endtask

  // NETWORK, TEMPLATES AND RUN
  integer word;
  integer slice;

  task configure;
    begin
      for (word = 0; word < 128; word = word + 1) begin
        for (slice = 0; slice < 2; slice = slice + 1) begin
          write_word(12'h800 | (word << 3) | (slice << 2), templates[word][32*slice +: 32]);
        end
      end
      for (word = 0; word < 64; word = word + 1) begin
        for (slice = 0; slice < 8; slice = slice + 1) begin
          write_word((word << 5) | (slice << 2), bank[word][32*slice +: 32]);
        end
      end
      write_word(12'hC00, 32'h2);
      write_word(12'hC20, 32'd1200);
      write_word(12'hC00, 32'h1);
    end
  endtask

  // SEQUENCE
  integer waited_cycles;

  initial begin
    $timeformat(-9, 3, " ns", 12);
    repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
  end

  // The count's clock gate is open while the internal core reset lasts, so its flops take the forced start value
  // at every edge of the reset and keep it once the reset has ended and the gate has closed.
  initial begin
    repeat (RESET_CYCLES - 1) @(negedge clk);
    force_count;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (START_CYCLES) @(negedge clk);
    release_count;
    repeat (SETTLE_CYCLES - START_CYCLES) @(negedge clk);

    judge(pair_cell >= 0 && first_line >= 0, "the workload case has no cell with two words or no sample");
    $display("start 0x%h, %0d words before cell %0d, whose two words wrap the count", count_start, words_before,
             pair_cell);
    @(negedge hclk);
    expect_count("after the start value");
    expect_flag(1'b0, "after reset");
    configure;
    repeat (LEAD_CYCLES) @(negedge clk);
    stream_line = first_line;

    // One word below 2^32
    waited_cycles = 0;
    while (words < words_before && waited_cycles < STREAM_TIMEOUT) begin
      @(negedge clk);
      waited_cycles = waited_cycles + 1;
    end
    @(negedge hclk);
    expect_flag(1'b0, "one word below 2^32");
    expect_count("one word below 2^32");
    judge(pair_words < 0, "the two words left before the reads below 2^32 ended");

    // Across 2^32
    while (pair_words < 0 && waited_cycles < STREAM_TIMEOUT) begin
      @(negedge clk);
      waited_cycles = waited_cycles + 1;
    end
    judge(pair_words == words_before, $sformatf("both strobes first high after %0d words, expected %0d", pair_words,
                                                words_before));

    // A fabric reset alone keeps the flag.
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;

    expect_flag(1'b1, "after the wrap");
    expect_count("after the wrap");
    write_word(STATUS, 32'h0000_0020);
    expect_flag(1'b0, "after writing 0x20");

    judge(unknown_strobes == 0, $sformatf("ev_valid unknown in %0d core cycles", unknown_strobes));
    $display("%0d words left, %0d checks, %0d failed", words, checks, failures);
    if (failures != 0) begin
      $error("count wrap run failed");
    end else begin
      $display("COUNT WRAP PASS");
    end
    $finish;
  end

endmodule
