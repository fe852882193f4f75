`timescale 1ns/1ps

module four_state_tb;

  `include "scan_chains.vh"

  localparam integer RESET_CYCLES = 32;        // core cycles of rst_n low
  localparam integer FABRIC_RESET_CYCLES = 8;  // hclk cycles of hresetn low
  localparam integer SETTLE_CYCLES = 100;      // core cycles from rst_n rising to the first transfer
  localparam integer LEAD_CYCLES = 200;        // core cycles from the RUN write to the first sample
  localparam integer STREAM_CELLS = 40;        // cells whose events are judged
  localparam integer LATENCY = 352;
  localparam integer CELL_CYCLES = 64;
  localparam integer TRANSFER_TIMEOUT = 200;   // hclk cycles
  localparam integer REPORT_LIMIT = 10;
  localparam integer SAMPLE_LINES = 1 << 15;
  localparam integer EVENT_LINES = 1024;
  localparam integer CHAINS = 16;
  localparam integer MARGIN = 128;             // shifts judged beyond the longest chain
  localparam integer SHIFTS = LONGEST_CHAIN + MARGIN;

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
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'h0000;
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CASE DATA
  // The configuration and the stream repeat the workload bench run, so its expected events apply.
  reg [255:0] bank [0:63];
  reg [63:0] templates [0:127];
  reg [15:0] samples [0:SAMPLE_LINES-1];
  reg [111:0] events [0:EVENT_LINES-1];
  integer event_count = 0;
  integer first_line = -1;
  integer line;

  initial begin
    $readmemh("tests/cases/network/bank_a.hex", bank);
    $readmemh("tests/cases/network/templates.hex", templates);
    $readmemh("tests/cases/workload/samples.hex", samples);
    $readmemh("tests/cases/workload/events.hex", events);
    while (event_count < EVENT_LINES && !$isunknown(events[event_count])) begin
      event_count = event_count + 1;
    end
    for (line = 0; line < SAMPLE_LINES && first_line < 0; line = line + 1) begin
      if (samples[line][12] === 1'b1) begin
        first_line = line;
      end
    end
  end

  // UNKNOWN OUTPUTS
  // Outputs are sampled on the falling edge of their own clock, from the end of both resets to the end of
  // the functional part.
  reg checking = 1'b0;
  integer unknowns = 0;
  integer core_samples = 0;
  integer fabric_samples = 0;
  integer unknown_ev_valid = 0;
  integer unknown_ev_data = 0;
  integer unknown_hreadyout = 0;
  integer unknown_hresp = 0;
  integer unknown_hrdata = 0;
  integer unknown_scan_outputs = 0;
  reg [15:0] unknown_scan_bits = 16'h0000;
  integer chain;

  initial begin
    $timeformat(-9, 3, " ns", 12);
  end

  task note_unknown(input string port);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= REPORT_LIMIT) begin
        $display("%t: %0s unknown", $time, port);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_samples = core_samples + 1;
      if ($isunknown(ev_valid)) begin
        unknown_ev_valid = unknown_ev_valid + 1;
        note_unknown("ev_valid");
      end
      if ($isunknown(ev_data)) begin
        unknown_ev_data = unknown_ev_data + 1;
        note_unknown("ev_data");
      end
      // scan_out is defined only in shift mode, so here it is reported and not judged. Chains end on data
      // registers without reset, which stay unknown until the datapath first loads them.
      if ($isunknown(scan_out)) begin
        unknown_scan_outputs = unknown_scan_outputs + 1;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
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
      if ($isunknown(ahb_hreadyout)) begin
        unknown_hreadyout = unknown_hreadyout + 1;
        note_unknown("ahb_hreadyout");
      end
      if ($isunknown(ahb_hresp)) begin
        unknown_hresp = unknown_hresp + 1;
        note_unknown("ahb_hresp");
      end
      if ($isunknown(ahb_hrdata)) begin
        unknown_hrdata = unknown_hrdata + 1;
        note_unknown("ahb_hrdata");
      end
    end
  end

  // SAMPLE STREAM
  // Lines are driven on the falling edge and captured by the next rising one, so t0_edge counts the edge
  // that captures sample 0.
  integer core_edge = 0;
  integer t0_edge = -1;
  integer stream_line = -1;

  always @(posedge clk) begin
    core_edge = core_edge + 1;
  end

  always @(negedge clk) begin
    if (stream_line >= 0) begin
      if (stream_line < SAMPLE_LINES) begin
        {s_valid, s_data} = {samples[stream_line][12], samples[stream_line][11:0]};
      end else begin
        {s_valid, s_data} = 13'd0;
      end
      if (stream_line == first_line) begin
        t0_edge = core_edge + 1;
      end
      stream_line = stream_line + 1;
    end
  end

  // EVENTS
  // A strobe launched by edge n belongs to the cell whose t0 is n - 352 and must match that cell's word.
  reg [EVENT_LINES-1:0] event_seen = '0;
  integer events_matched = 0;
  integer event_errors = 0;
  integer lane;
  integer index;
  integer launch;
  integer event_cell;
  reg found;

  always @(negedge clk) begin
    if (checking && t0_edge >= 0) begin
      for (lane = 0; lane < 2; lane = lane + 1) begin
        if (ev_valid[lane] === 1'b1) begin
          launch = core_edge - t0_edge - LATENCY;
          event_cell = launch / CELL_CYCLES;
          found = 1'b0;
          for (index = 0; index < event_count; index = index + 1) begin
            if (launch >= 0 && launch % CELL_CYCLES == 0 && events[index][103:72] == event_cell
                && events[index][71:68] == lane) begin
              found = 1'b1;
              event_seen[index] = 1'b1;
              if (ev_data[64*lane +: 64] === events[index][63:0]) begin
                events_matched = events_matched + 1;
              end else begin
                event_errors = event_errors + 1;
                $display("%t: cell %0d lane %0d word %h, expected %h", $time, event_cell, lane, ev_data[64*lane +: 64],
                         events[index][63:0]);
              end
            end
          end
          if (!found) begin
            event_errors = event_errors + 1;
            $display("%t: unexpected strobe on lane %0d, %0d edges after t0, word %h", $time, lane,
                     core_edge - t0_edge, ev_data[64*lane +: 64]);
          end
        end
      end
    end
  end

  // AHB-LITE MASTER
  // Called on a falling hclk edge; the slave samples everything at the next rising one.
  integer transfer_errors = 0;
  integer transfers = 0;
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
      transfers = transfers + 1;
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

  task write_word(input [11:0] address, input [31:0] data);
    begin
      expect_transfer(1'b1, address, data, 32'h0, 1'b0);
    end
  endtask

  // NETWORK, TEMPLATES AND REGISTERS
  integer word;
  integer slice;

  task configure;
    begin
      expect_transfer(1'b0, 12'hC0C, 32'h0, 32'd16, 1'b0);
      expect_transfer(1'b0, 12'hD00, 32'h0, 32'h0, 1'b1);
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
      expect_transfer(1'b0, 12'h7E4, 32'h0, bank[63][63:32], 1'b0);

      // Before the timeline starts a swap is taken at once.
      write_word(12'hC00, 32'h2);
      expect_transfer(1'b0, 12'hC04, 32'h0, 32'h1, 1'b0);
      write_word(12'hC20, 32'd1200);
      write_word(12'hC00, 32'h1);
      expect_transfer(1'b0, 12'hC00, 32'h0, 32'h1, 1'b0);
    end
  endtask

  // SHIFT MODE
  // Each chain shifts its own pseudo-random pattern from scan_in, and once as many shifts as it has flops
  // have passed, scan_out must repeat the pattern that many shifts late. Inputs change and outputs are
  // sampled on the falling edge of the chain's clock.
  reg pattern [0:CHAINS-1][0:SHIFTS-1];
  reg [31:0] lfsr;
  integer checked [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  integer unknown_bits [0:CHAINS-1];
  integer failed_chains;
  integer shift;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
      for (shift = 0; shift < SHIFTS; shift = shift + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][shift] = lfsr[0];
      end
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown_bits[chain] = 0;
    end
  end

  task judge_shift(input integer chain_index, input integer shift_index);
    integer length;
    reg expected;
    begin
      length = chain_length(chain_index);
      if (shift_index >= length) begin
        expected = pattern[chain_index][shift_index - length] ^ chain_inverts(chain_index);
        checked[chain_index] = checked[chain_index] + 1;
        if (scan_out[chain_index] !== 1'b0 && scan_out[chain_index] !== 1'b1) begin
          unknown_bits[chain_index] = unknown_bits[chain_index] + 1;
        end else if (scan_out[chain_index] !== expected) begin
          wrong[chain_index] = wrong[chain_index] + 1;
        end
      end
    end
  endtask

  task shift_core_chains;
    integer count;
    integer index;
    begin
      for (index = 0; index < 15; index = index + 1) begin
        scan_in[index] = pattern[index][0];
      end
      for (count = 1; count <= SHIFTS; count = count + 1) begin
        @(negedge clk);
        for (index = 0; index < 15; index = index + 1) begin
          judge_shift(index, count);
          if (count < SHIFTS) begin
            scan_in[index] = pattern[index][count];
          end
        end
      end
    end
  endtask

  task shift_fabric_chain;
    integer count;
    begin
      scan_in[15] = pattern[15][0];
      for (count = 1; count <= SHIFTS; count = count + 1) begin
        @(negedge hclk);
        judge_shift(15, count);
        if (count < SHIFTS) begin
          scan_in[15] = pattern[15][count];
        end
      end
    end
  endtask

  // SEQUENCE
  integer missed = 0;
  integer last_edge;
  integer entry;

  initial begin
    repeat (FABRIC_RESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    if (event_count == 0 || first_line < 0) begin
      $display("the workload case gave %0d events and no sample line", event_count);
      event_errors = event_errors + 1;
    end

    @(negedge hclk);
    configure;
    repeat (LEAD_CYCLES) @(negedge clk);
    stream_line = first_line;

    wait (t0_edge >= 0);
    last_edge = t0_edge + CELL_CYCLES * STREAM_CELLS + LATENCY;
    while (core_edge < last_edge + 8) begin
      @(negedge clk);
    end
    checking = 1'b0;

    for (entry = 0; entry < event_count; entry = entry + 1) begin
      if (!event_seen[entry] && t0_edge + CELL_CYCLES * events[entry][103:72] + LATENCY <= last_edge) begin
        missed = missed + 1;
        $display("cell %0d lane %0d never left", events[entry][103:72], events[entry][71:68]);
      end
    end

    // Functional outputs are no longer judged in shift mode.
    stream_line = -1;
    {s_valid, s_data} = 13'd0;
    scan_en = 1'b1;
    fork
      shift_core_chains;
      shift_fabric_chain;
    join

    $display("ev_valid unknown in %0d of %0d core cycles", unknown_ev_valid, core_samples);
    $display("ev_data unknown in %0d of %0d core cycles", unknown_ev_data, core_samples);
    $display("ahb_hreadyout unknown in %0d of %0d hclk cycles", unknown_hreadyout, fabric_samples);
    $display("ahb_hresp unknown in %0d of %0d hclk cycles", unknown_hresp, fabric_samples);
    $display("ahb_hrdata unknown in %0d of %0d hclk cycles", unknown_hrdata, fabric_samples);
    $display("scan_out in functional mode unknown in %0d of %0d core cycles, on chains %b (1 = unknown)",
             unknown_scan_outputs, core_samples, unknown_scan_bits);
    $display("%0d transfers, %0d transfer errors", transfers, transfer_errors);
    $display("%0d events matched, %0d wrong or unexpected, %0d missed, cells 0 to %0d", events_matched,
             event_errors, missed, STREAM_CELLS);

    failed_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong, %0d unknown", chain, chain_length(chain),
               checked[chain], wrong[chain], unknown_bits[chain]);
      if (wrong[chain] != 0 || unknown_bits[chain] != 0 || checked[chain] < MARGIN) begin
        failed_chains = failed_chains + 1;
      end
    end
    $display("scan_out carries the pattern on %0d of %0d chains", CHAINS - failed_chains, CHAINS);

    if (unknowns != 0 || transfer_errors != 0 || event_errors != 0 || missed != 0 || events_matched == 0
        || failed_chains != 0) begin
      $error("four-state run failed");
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
