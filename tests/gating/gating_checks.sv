`timescale 1ns/1ps

package gating_pkg;

  localparam int REPORT_LIMIT = 10;  // per checker

  // The simulator may stop at the first $error, so the line that the make targets read goes out ahead of it.
  function automatic void fail(input string where, input string what);
    $display("GATING FAIL %s: %s", where, what);
    $error("%s: %s", where, what);
  endfunction

endpackage

// One clock gate. Cycles are judged at the falling edge of the gate's clock, once the high phase is over.
module gating_gate_check (
  input clk,
  input gated_clk,
  input scan_shift            // the design's scan_en
);

  string path;
  bit started;
  bit in_shift;
  int rises;                  // gated clock rises in this high phase
  int reports;
  longint edge_index;
  longint edges;
  longint open_edges;
  longint shift_edges;

  initial path = $sformatf("%m");

  function automatic void report(input string what);
    if (reports < gating_pkg::REPORT_LIMIT)
      gating_pkg::fail(path, what);
    reports++;
  endfunction

  always @(posedge clk) begin
    started = 1;
    edge_index = edges;
    in_shift = $sampled(scan_shift) === 1'b1;
  end

  // A rise from or to an unknown level is not counted as an open edge.
  always @(posedge gated_clk) begin
    if (gated_clk === 1'b1) begin
      if (clk !== 1'b1)
        report($sformatf("gated clock rose while clk was %b, after edge %0d", clk, edge_index));
      rises++;
    end
  end

  always @(negedge clk) begin
    if (started) begin
      if (rises > 1)
        report($sformatf("%0d gated clock rises at edge %0d", rises, edge_index));
      if (in_shift) begin
        shift_edges++;
        if (rises == 0)
          report($sformatf("closed in scan shift at edge %0d", edge_index));
      end
      if (rises > 0)
        open_edges++;
      edges++;
    end
    rises = 0;
  end

  final
    $display("GATING GATE %s edges %0d open %0d shift %0d", path, edges, open_edges, shift_edges);

endmodule

// One SRAM macro behind its clock gate, against the same macro on the free-running clock. At each core edge the
// pins' sampled values are what the ungated macro would take, and the gated macro must take exactly those.
module gating_macro_check #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input                 clk,
  input                 scan_shift,
  input                 macro_clk,
  input                 ce_in,
  input                 we_in,
  input [ADDR_BITS-1:0] addr_in,
  input [DATA_BITS-1:0] wd_in
);

  string path;
  bit started;
  bit in_shift;
  logic enabled;
  logic expected_we;
  logic [ADDR_BITS-1:0] expected_addr;
  logic [DATA_BITS-1:0] expected_data;
  int rises;
  logic seen_ce;
  logic seen_we;
  logic [ADDR_BITS-1:0] seen_addr;
  logic [DATA_BITS-1:0] seen_data;
  int reports;
  longint edge_index;
  longint edges;
  longint enabled_edges;
  longint clocked_edges;
  longint unknown_edges;
  bit poison;
  bit held;                   // no access at the last edge, so the read data is forced to X
  longint poisoned_edges;

  initial begin
    path = $sformatf("%m");
    poison = $test$plusargs("gating_poison");
  end

  function automatic void report(input string what);
    if (reports < gating_pkg::REPORT_LIMIT)
      gating_pkg::fail(path, what);
    reports++;
  endfunction

  // ungated reference
  always @(posedge clk) begin
    started = 1;
    edge_index = edges;
    in_shift = $sampled(scan_shift) === 1'b1;
    enabled = $sampled(ce_in);
    expected_we = $sampled(we_in);
    expected_addr = $sampled(addr_in);
    expected_data = $sampled(wd_in);
  end

  // POISONED READ
  // With +gating_poison the read data goes to X after every edge without an access, as the ungated macro drives
  // it, instead of holding the last word. The force waits for the non-blocking update of held, so flops on the
  // same edge still take the old word. A released variable keeps the X until the macro's own update at the
  // access edge.
  always @(posedge clk) begin
    if (poison) begin
      if ($sampled(ce_in) === 1'b1)
        release u_macro.rd_out;
      held <= $sampled(ce_in) !== 1'b1 && $sampled(scan_shift) !== 1'b1;
    end
  end

  always @(posedge held)
    force u_macro.rd_out = 'x;

  // what the macro takes
  always @(posedge macro_clk) begin
    if (macro_clk === 1'b1) begin
      if (clk !== 1'b1)
        report($sformatf("macro clock rose while clk was %b, after edge %0d", clk, edge_index));
      rises++;
      seen_ce = ce_in;
      seen_we = we_in;
      seen_addr = addr_in;
      seen_data = wd_in;
    end
  end

  always @(negedge clk) begin
    if (started) begin
      if (rises > 1)
        report($sformatf("%0d macro clock rises at edge %0d", rises, edge_index));

      if (enabled === 1'b1) begin
        enabled_edges++;
        if (rises == 0)
          report($sformatf("chip enable at edge %0d without a macro clock edge", edge_index));
        else if (seen_ce !== 1'b1 || seen_we !== expected_we || seen_addr !== expected_addr
                 || seen_data !== expected_data)
          report($sformatf("macro took ce %b we %b addr %h at edge %0d, the core edge had ce 1 we %b addr %h%s",
                           seen_ce, seen_we, seen_addr, edge_index, expected_we, expected_addr,
                           seen_data !== expected_data ? ", and other write data" : ""));
      end else if (!in_shift && rises > 0) begin
        report($sformatf("macro clock edge at edge %0d without chip enable (ce %b)", edge_index, enabled));
      end

      // Chip and write enables stay off in shift, so that the contents are kept.
      if (in_shift && rises > 0 && (seen_ce !== 1'b0 || seen_we !== 1'b0))
        report($sformatf("ce %b we %b at the macro in scan shift, edge %0d", seen_ce, seen_we, edge_index));

      if (held) begin
        poisoned_edges++;
        if (u_macro.rd_out !== 'x)
          report($sformatf("read data %h is not X after edge %0d without chip enable", u_macro.rd_out, edge_index));
      end

      if (enabled !== 1'b0 && enabled !== 1'b1)
        unknown_edges++;
      if (rises > 0)
        clocked_edges++;
      edges++;
    end
    rises = 0;
  end

  final
    $display("GATING MACRO %s edges %0d enabled %0d clocked %0d unknown %0d poisoned %0d", path, edges,
             enabled_edges, clocked_edges, unknown_edges, poisoned_edges);

endmodule

// A gate in front of a register that loads a word read one edge earlier. Every edge that the gate passes outside
// scan shift must follow an edge with a read (an SRAM chip enable, sampled at the core edge) or an edge passed by
// the gate of the register it copies. The first edge after a shift is not judged, because the read flags may then
// mark an access that the scan enable held off at the macro.
module gating_read_check #(
  parameter string SOURCE = "read"
) (
  input clk,
  input scan_shift,
  input gated_clk,
  input access,               // SRAM access at this core edge
  input source_clk            // upstream gated clock
);

  string path;
  bit started;
  bit in_shift;
  bit was_shift;
  bit accessed;
  bit sourced;                // read or upstream edge at the previous core edge
  int rises;
  int source_rises;
  int reports;
  longint edge_index;
  longint edges;
  longint judged_edges;
  longint open_edges;

  initial path = $sformatf("%m");

  function automatic void report(input string what);
    if (reports < gating_pkg::REPORT_LIMIT)
      gating_pkg::fail(path, what);
    reports++;
  endfunction

  always @(posedge clk) begin
    started = 1;
    edge_index = edges;
    in_shift = $sampled(scan_shift) === 1'b1;
    accessed = $sampled(access) === 1'b1;
  end

  always @(posedge gated_clk)
    if (gated_clk === 1'b1)
      rises++;

  always @(posedge source_clk)
    if (source_clk === 1'b1)
      source_rises++;

  always @(negedge clk) begin
    if (started) begin
      if (!in_shift && !was_shift) begin
        judged_edges++;
        if (rises > 0) begin
          open_edges++;
          if (edge_index == 0)
            report($sformatf("passed edge 0, before any %s", SOURCE));
          else if (!sourced)
            report($sformatf("passed edge %0d without a %s at edge %0d", edge_index, SOURCE, edge_index - 1));
        end
      end
      was_shift = in_shift;
      sourced = accessed || source_rises > 0;
      edges++;
    end
    rises = 0;
    source_rises = 0;
  end

  final
    $display("GATING READ %s edges %0d judged %0d open %0d", path, edges, judged_edges, open_edges);

endmodule

// The sixteen conv1 rows of the engine. Outside scan shift, each row must load at exactly the core edges that
// sample c1_valid high with the row's tag, since the front holds c1_data only until its next strobe. Edges with an
// unknown strobe, before reset, are not judged.
module gating_row_check (
  input        clk,
  input        scan_shift,
  input        valid,
  input [3:0]  tag,
  input [15:0] row_clk
);

  string path;
  bit started;
  bit in_shift;
  bit was_shift;
  bit known;
  bit [15:0] strobed;
  int rises [16];
  int loads [16];
  int reports;
  longint edges;
  longint judged_edges;

  initial path = $sformatf("%m");

  function automatic void report(input string what);
    if (reports < gating_pkg::REPORT_LIMIT)
      gating_pkg::fail(path, what);
    reports++;
  endfunction

  always @(posedge clk) begin
    started = 1;
    in_shift = $sampled(scan_shift) === 1'b1;
    known = $sampled(valid) !== 1'bx && $sampled(valid) !== 1'bz;
    strobed = 16'd0;
    if ($sampled(valid) === 1'b1 && !$isunknown($sampled(tag)))
      strobed[$sampled(tag)] = 1'b1;
  end

  for (genvar row = 0; row < 16; row++) begin : g_row
    always @(posedge row_clk[row])
      if (row_clk[row] === 1'b1)
        rises[row]++;
  end

  always @(negedge clk) begin
    if (started) begin
      if (!in_shift && !was_shift && known) begin
        judged_edges++;
        for (int row = 0; row < 16; row++) begin
          if (rises[row] > 0)
            loads[row]++;
          if (rises[row] > 0 && !strobed[row])
            report($sformatf("row %0d loaded at edge %0d without its strobe", row, edges));
          else if (rises[row] == 0 && strobed[row])
            report($sformatf("row %0d missed its strobe at edge %0d", row, edges));
        end
      end
      was_shift = in_shift;
      edges++;
    end
    for (int row = 0; row < 16; row++)
      rises[row] = 0;
  end

  final
    for (int row = 0; row < 16; row++)
      $display("GATING ROW %s row %0d edges %0d judged %0d loads %0d", path, row, edges, judged_edges, loads[row]);

endmodule

// BINDS
// The design is the instance dut under every top that runs these checks, so dut.scan_en is found upwards.
bind pur_clock_gate gating_gate_check u_gating_gate (
  .clk        (clk),
  .gated_clk  (gated_clk),
  .scan_shift (dut.scan_en)
);

bind pur_sram_64x256 gating_macro_check #(.ADDR_BITS(6), .DATA_BITS(256)) u_gating_macro (
  .clk        (clk),
  .scan_shift (dut.scan_en),
  .macro_clk  (u_macro.clk),
  .ce_in      (u_macro.ce_in),
  .we_in      (u_macro.we_in),
  .addr_in    (u_macro.addr_in),
  .wd_in      (u_macro.wd_in)
);

bind pur_sram_256x64 gating_macro_check #(.ADDR_BITS(8), .DATA_BITS(64)) u_gating_macro (
  .clk        (clk),
  .scan_shift (dut.scan_en),
  .macro_clk  (u_macro.clk),
  .ce_in      (u_macro.ce_in),
  .we_in      (u_macro.we_in),
  .addr_in    (u_macro.addr_in),
  .wd_in      (u_macro.wd_in)
);

bind pur_sram_128x64 gating_macro_check #(.ADDR_BITS(7), .DATA_BITS(64)) u_gating_macro (
  .clk        (clk),
  .scan_shift (dut.scan_en),
  .macro_clk  (u_macro.clk),
  .ce_in      (u_macro.ce_in),
  .we_in      (u_macro.we_in),
  .addr_in    (u_macro.addr_in),
  .wd_in      (u_macro.wd_in)
);

// READ REGISTERS
// weight_near loads the bank read of the edge before, weight_mid copies weight_near an edge later
bind pur_conv_engine gating_read_check #(.SOURCE("weight bank read")) u_gating_near (
  .clk        (clk),
  .scan_shift (dut.scan_en),
  .gated_clk  (near_clk),
  .access     (u_wbank0.u_macro.ce_in | u_wbank1.u_macro.ce_in),
  .source_clk (1'b0)
);

bind pur_conv_engine gating_read_check #(.SOURCE("u_near_gate edge")) u_gating_mid (
  .clk        (clk),
  .scan_shift (dut.scan_en),
  .gated_clk  (mid_clk),
  .access     (1'b0),
  .source_clk (near_clk)
);

bind pur_conv_engine gating_read_check #(.SOURCE("weight bank read")) u_gating_port (
  .clk        (clk),
  .scan_shift (dut.scan_en),
  .gated_clk  (port_clk),
  .access     (u_wbank0.u_macro.ce_in | u_wbank1.u_macro.ce_in),
  .source_clk (1'b0)
);

// Both history banks are read together.
bind pur_history gating_read_check #(.SOURCE("history read")) u_gating_read (
  .clk        (clk),
  .scan_shift (dut.scan_en),
  .gated_clk  (read_clk),
  .access     (u_hist_even.u_macro.ce_in & u_hist_odd.u_macro.ce_in),
  .source_clk (1'b0)
);

bind pur_fitter gating_read_check #(.SOURCE("template read")) u_gating_port_read (
  .clk        (clk),
  .scan_shift (dut.scan_en),
  .gated_clk  (port_read_clk),
  .access     (u_template.u_macro.ce_in),
  .source_clk (1'b0)
);

// CONV1 ROWS
bind pur_conv_engine gating_row_check u_gating_rows (
  .clk        (clk),
  .scan_shift (dut.scan_en),
  .valid      (c1_valid),
  .tag        ({c1_cell_odd, c1_position}),
  .row_clk    ({g_conv1_row[15].row_clk, g_conv1_row[14].row_clk, g_conv1_row[13].row_clk, g_conv1_row[12].row_clk,
                 g_conv1_row[11].row_clk, g_conv1_row[10].row_clk, g_conv1_row[9].row_clk, g_conv1_row[8].row_clk,
                 g_conv1_row[7].row_clk, g_conv1_row[6].row_clk, g_conv1_row[5].row_clk, g_conv1_row[4].row_clk,
                 g_conv1_row[3].row_clk, g_conv1_row[2].row_clk, g_conv1_row[1].row_clk, g_conv1_row[0].row_clk})
);
