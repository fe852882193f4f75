--- a/tb/gigha_pur_tb.sv
+++ b/tb/gigha_pur_tb.sv
@@ -147,6 +147,16 @@
   int reads_at_double;
   bit boundary_case;            // the case must take reads at both sides of a double strobe
 
+  // STATUS
+
+  localparam logic [11:0] STATUS_ADDRESS = 12'hC04;
+  longint reset_cycles;         // core cycles with rst_n low so far
+  longint address_reset_cycles; // reset_cycles at the address phase of the current op
+  bit gap_held;                 // a STATUS read showed SAMPLE_GAP set after the last clear
+  longint gap_reset_cycles;     // reset_cycles at that read
+  int status_reads;
+  int held_reads;
+
   // VERDICT
 
   int failures;
@@ -213,7 +223,7 @@
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.0;
     clk_half_ps = longint'(period_ns * 500.0 + 0.5);
-    case_dir = {"tests/cases/", test_name, "/"};
+    case_dir = {"build/eco/src/tests/cases/", test_name, "/"};
 
     for (longint i = 0; i < SAMPLE_DEPTH; i++)
       samples[i[20:0]] = '0;
@@ -295,6 +305,12 @@
     count_reads = 0;
     reads_after_double = 0;
     reads_at_double = 0;
+    reset_cycles = 0;
+    address_reset_cycles = 0;
+    gap_held = 0;
+    gap_reset_cycles = 0;
+    status_reads = 0;
+    held_reads = 0;
     for (int i = 0; i < RESET_DEPTH; i++)
       fabric_reset_start[i] = -1;
 
@@ -428,6 +444,7 @@
     if (rst_n !== 1'b1) begin
       words_seen = '0;
       release_edge = cycle;
+      reset_cycles++;
     end else begin
       words_seen = words_seen + 32'(ev_valid[0] === 1'b1) + 32'(ev_valid[1] === 1'b1);
     end
@@ -559,6 +576,35 @@
     return 1;
   endfunction
 
+  function automatic bit clears_gap(input int index);
+    logic [31:0] data;
+    data = ops[index][95:64];
+    return ops[index][111:100] == STATUS_ADDRESS && ops[index][119:116] == 4'd1 && data[4];
+  endfunction
+
+  // No run comes near 2^32 words, so COUNT_WRAP reads 0. SAMPLE_GAP, once read as set, stays set until a write of
+  // 1 to bit 4 or a core reset. Reads whose address phase comes before a core reset are not judged for it.
+  function automatic void check_status(input int index, input logic [31:0] rdata);
+    bit held;
+    status_reads++;
+    if (rdata[5] !== 1'b0)
+      mismatch($sformatf("%s STATUS read %08h with COUNT_WRAP set, though no run reaches 2^32 words",
+                         describe_op(index), rdata));
+    if (address_reset_cycles != reset_cycles)
+      return;
+    held = gap_held && gap_reset_cycles == reset_cycles;
+    if (held) begin
+      held_reads++;
+      if (rdata[4] !== 1'b1)
+        mismatch($sformatf("%s STATUS read %08h: SAMPLE_GAP cleared without a write of 1 to bit 4 or a core reset",
+                           describe_op(index), rdata));
+    end
+    if (rdata[4] === 1'b1) begin
+      gap_held = 1;
+      gap_reset_cycles = reset_cycles;
+    end
+  endfunction
+
   // data phase closed, 1 when the op is over
   function automatic bit complete(input int index, input logic response, input logic [31:0] rdata);
     logic [3:0] kind;
@@ -579,6 +625,9 @@
       return 1;
     end
 
+    if (ops[index][111:100] == STATUS_ADDRESS && (kind == 4'd2 || kind == 4'd3) && response == 1'b0)
+      check_status(index, rdata);
+
     if (counts_events(index))
       return complete_count(index, response, rdata);
 
@@ -656,6 +705,7 @@
       if (master_state == MASTER_ADDRESS || master_state == MASTER_DATA) begin
         $display("note: %s dropped by the fabric reset at hclk edge %0d", describe_op(op), hclk_edge);
         core_side_unknown = 1;
+        gap_held = 0;
         op++;
         ops_done++;
         master_state = MASTER_WAIT;
@@ -685,6 +735,9 @@
       end else if (master_state == MASTER_ADDRESS) begin
         if (ready === 1'b1) begin
           address_edge = hclk_edge;
+          address_reset_cycles = reset_cycles;
+          if (clears_gap(op))
+            gap_held = 0;
           if (counts_events(op))
             plan_take(op);
           drive_idle();
@@ -786,6 +839,7 @@
              reads_after_double, reads_at_double);
     if (boundary_case && (reads_after_double == 0 || reads_at_double == 0))
       mismatch("no EVENT_COUNT read was taken right after a double strobe and in one");
+    $display("STATUS: %0d reads checked, %0d of them after a read that showed SAMPLE_GAP", status_reads, held_reads);
     if (matched > 0) begin
       $display("FIGURE latency_min_cycles %0d", latency_min);
       $display("FIGURE latency_max_cycles %0d", latency_max);
