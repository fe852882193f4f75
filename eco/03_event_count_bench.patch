diff -ruN a/tb/gigha_pur_tb.sv b/tb/gigha_pur_tb.sv
--- a/tb/gigha_pur_tb.sv
+++ b/tb/gigha_pur_tb.sv
@@ -19,6 +19,8 @@
   localparam longint HCLK_HALF_PS = 1250;
   localparam longint HCLK_OFFSET_PS = 370;
   localparam int QUIET_AFTER_RESET = 24;  // core cycles of s_valid low after rst_n rises
+  localparam longint RESET_STRETCH = 19;  // clk edges from the rst_n rise to the end of the internal reset
+  localparam longint SETTLE_EDGES = 5;    // hclk edges from the last one with hresetn low to the first request
 
   // DUT PORTS
 
@@ -126,6 +128,24 @@
   int wait_edges;
   logic [31:0] last_rdata;
   bit reset_edge;       // the slave saw hresetn low at the previous hclk edge
+  longint fabric_low_edge;
+  longint address_edge;
+  longint okay_end_edge;
+  bit core_side_unknown; // a transfer was dropped by the fabric reset
+
+  // EVENT COUNT
+
+  logic [31:0] words_seen;
+  longint release_edge;         // clk edge at which rst_n last rose
+  longint take_cycle;           // core cycle that takes the pending EVENT_COUNT read
+  logic [31:0] count_expected;
+  bit count_known;
+  bit double_before;
+  bit double_at;
+  int count_reads;
+  int reads_after_double;
+  int reads_at_double;
+  bit boundary_case;            // the case must take reads at both sides of a double strobe
 
   // VERDICT
 
@@ -193,7 +213,7 @@
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.0;
     clk_half_ps = longint'(period_ns * 500.0 + 0.5);
-    case_dir = {"tests/cases/", test_name, "/"};
+    case_dir = {"build/eco/src/tests/cases/", test_name, "/"};
 
     for (longint i = 0; i < SAMPLE_DEPTH; i++)
       samples[i[20:0]] = '0;
@@ -220,6 +240,7 @@
     total_cycles = longint'(meta[0][95:64]);
     event_count = (meta[0][63:32] > EVENT_DEPTH) ? EVENT_DEPTH + 1 : int'(meta[0][63:32]);
     workload = meta[0][0];
+    boundary_case = meta[0][1];
     reset_count = 0;
     while (reset_count < RESET_DEPTH && resets[reset_count][23:20] != 4'd0)
       reset_count++;
@@ -260,6 +281,20 @@
     wait_edges = 0;
     last_rdata = '0;
     reset_edge = 1;
+    fabric_low_edge = 0;
+    address_edge = -1;
+    okay_end_edge = -1;
+    core_side_unknown = 0;
+    words_seen = '0;
+    release_edge = 0;
+    take_cycle = -1;
+    count_expected = '0;
+    count_known = 0;
+    double_before = 0;
+    double_at = 0;
+    count_reads = 0;
+    reads_after_double = 0;
+    reads_at_double = 0;
     for (int i = 0; i < RESET_DEPTH; i++)
       fabric_reset_start[i] = -1;
 
@@ -389,6 +424,21 @@
       observe(cycle - 1);
     end
 
+    // words counted since the core reset, at the take cycle of a pending EVENT_COUNT read
+    if (rst_n !== 1'b1) begin
+      words_seen = '0;
+      release_edge = cycle;
+    end else begin
+      words_seen = words_seen + 32'(ev_valid[0] === 1'b1) + 32'(ev_valid[1] === 1'b1);
+    end
+    if (cycle == take_cycle) begin
+      count_expected = words_seen;
+      count_known = 1;
+      double_before = ev_valid === 2'b11;
+    end
+    if (cycle == take_cycle + 1)
+      double_at = ev_valid === 2'b11;
+
     if (cycle == total_cycles)
       finish_run();
 
@@ -437,6 +487,78 @@
     return index >= OP_DEPTH || ops[index][119:116] == 4'd0 || ops[index][119:116] == 4'd4;
   endfunction
 
+  function automatic bit counts_events(input int index);
+    return ops[index][115];
+  endfunction
+
+  function automatic longint hclk_edge_ps(input longint edge_index);
+    return HCLK_OFFSET_PS + edge_index * 2 * HCLK_HALF_PS;
+  endfunction
+
+  // The request rises at the hclk edge after the address phase, or once the slave has settled after hresetn,
+  // and two synchronizer flops later the core takes it.
+  function automatic void plan_take(input int index);
+    longint request_edge;
+    if (core_side_unknown)
+      mismatch($sformatf("%s follows a transfer dropped by the fabric reset, so its take cycle is unknown",
+                         describe_op(index)));
+    if (address_edge < okay_end_edge + 2)
+      mismatch($sformatf("%s: address phase at hclk edge %0d, less than one idle cycle after edge %0d",
+                         describe_op(index), address_edge, okay_end_edge));
+    request_edge = address_edge + 1;
+    if (request_edge < fabric_low_edge + SETTLE_EDGES)
+      request_edge = fabric_low_edge + SETTLE_EDGES;
+    take_cycle = (hclk_edge_ps(request_edge) - clk_half_ps) / (2 * clk_half_ps) + 3;
+    count_known = 0;
+    double_before = 0;
+    double_at = 0;
+  endfunction
+
+  // The synchronized core reset falls at the second hclk edge after the internal reset ends, and the slave
+  // takes transfers from the next edge on.
+  function automatic longint first_okay_edge();
+    return (clk_edge_ps(release_edge + RESET_STRETCH) - HCLK_OFFSET_PS) / (2 * HCLK_HALF_PS) + 3;
+  endfunction
+
+  // EVENT_COUNT answer, 1 when the op is over
+  function automatic bit complete_count(input int index, input logic response, input logic [31:0] rdata);
+    bit poll;
+    poll = ops[index][119:116] == 4'd3;
+    reads++;
+
+    if (response == 1'b1) begin
+      if (!poll || address_edge >= first_okay_edge()) begin
+        mismatch($sformatf("%s got ERROR on EVENT_COUNT, address phase at hclk edge %0d", describe_op(index),
+                           address_edge));
+        return 1;
+      end
+      if (reads >= POLL_READS) begin
+        mismatch($sformatf("%s: no OKAY after %0d reads", describe_op(index), reads));
+        return 1;
+      end
+      return 0;
+    end
+
+    if (poll) begin
+      if (address_edge < first_okay_edge())
+        mismatch($sformatf("%s got OKAY at hclk edge %0d, before the core reset allows it at edge %0d",
+                           describe_op(index), address_edge, first_okay_edge()));
+      $display("EVENT_COUNT after the core reset: OKAY at read %0d, address phase %0.3f ns after rst_n rose", reads,
+               real'(hclk_edge_ps(address_edge) - clk_edge_ps(release_edge)) / 1000.0);
+    end
+    if (!count_known) begin
+      mismatch($sformatf("%s answered before its take cycle %0d", describe_op(index), take_cycle));
+      return 1;
+    end
+    if (rdata !== count_expected)
+      mismatch($sformatf("%s EVENT_COUNT read %08h, expected %08h (take cycle %0d, double strobe before %0d, at %0d)",
+                         describe_op(index), rdata, count_expected, take_cycle, double_before, double_at));
+    count_reads++;
+    reads_after_double += int'(double_before);
+    reads_at_double += int'(double_at);
+    return 1;
+  endfunction
+
   // data phase closed, 1 when the op is over
   function automatic bit complete(input int index, input logic response, input logic [31:0] rdata);
     logic [3:0] kind;
@@ -457,6 +579,9 @@
       return 1;
     end
 
+    if (counts_events(index))
+      return complete_count(index, response, rdata);
+
     if (kind == 4'd3) begin
       reads++;
       if (response == 1'b0 && (rdata & mask) === expect_data)
@@ -508,6 +633,8 @@
     end
     last_rdata = rdata;
     reset_edge = !hresetn;
+    if (hresetn !== 1'b1)
+      fabric_low_edge = hclk_edge;
 
     // fabric reset
     if (!fabric_released && now >= clk_edge_ps(power_on_cycles))
@@ -528,6 +655,7 @@
     if (fabric_reset) begin
       if (master_state == MASTER_ADDRESS || master_state == MASTER_DATA) begin
         $display("note: %s dropped by the fabric reset at hclk edge %0d", describe_op(op), hclk_edge);
+        core_side_unknown = 1;
         op++;
         ops_done++;
         master_state = MASTER_WAIT;
@@ -537,6 +665,10 @@
       if (master_state == MASTER_DATA) begin
         if (ready === 1'b1) begin
           wait_edges = 0;
+          if (response === 1'b0) begin
+            okay_end_edge = hclk_edge;
+            core_side_unknown = 0;
+          end
           if (complete(op, response, rdata)) begin
             op++;
             ops_done++;
@@ -552,6 +684,9 @@
         end
       end else if (master_state == MASTER_ADDRESS) begin
         if (ready === 1'b1) begin
+          address_edge = hclk_edge;
+          if (counts_events(op))
+            plan_take(op);
           drive_idle();
           ahb_hwdata <= ops[op][95:64];
           master_state = MASTER_DATA;
@@ -561,10 +696,13 @@
         end
       end
 
+      // An EVENT_COUNT read leaves one idle cycle after an OKAY transfer. Without it the acknowledge and busy
+      // levels of that transfer can still be high when its request is due, and the take moves a cycle later.
       if (master_state == MASTER_WAIT) begin
         if (op_ends_list(op)) begin
           master_state = MASTER_DONE;
-        end else if (now >= clk_edge_ps(longint'(ops[op][151:120]))) begin
+        end else if (now >= clk_edge_ps(longint'(ops[op][151:120]))
+                     && !(counts_events(op) && hclk_edge == okay_end_edge)) begin
           if (ops[op][119:116] > 4'd4) begin
             mismatch($sformatf("%s has an unknown kind", describe_op(op)));
             master_state = MASTER_STUCK;
@@ -644,6 +782,10 @@
       mismatch($sformatf("bus ops unfinished at the end, %0d of them done", ops_done));
 
     $display("%0d of %0d events seen, %0d bus ops done, %0d cycles", matched, event_count, ops_done, cycle);
+    $display("EVENT_COUNT: %0d reads, %0d taken right after a double strobe, %0d taken in one", count_reads,
+             reads_after_double, reads_at_double);
+    if (boundary_case && (reads_after_double == 0 || reads_at_double == 0))
+      mismatch("no EVENT_COUNT read was taken right after a double strobe and in one");
     if (matched > 0) begin
       $display("FIGURE latency_min_cycles %0d", latency_min);
       $display("FIGURE latency_max_cycles %0d", latency_max);
