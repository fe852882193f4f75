--- a/rtl/pur_regs.v
+++ b/rtl/pur_regs.v
@@ -76,14 +76,17 @@
 
   // CONTROL AND STATUS
   reg        run;
+  wire       count_wraps;
   reg [9:0]  open_count;
   reg        sample_gap;
+  reg        count_wrap;
 
   always @(posedge clk) begin
     if (rst) begin
       run <= 1'b0;
       swap_req <= 1'b0;
       sample_gap <= 1'b0;
+      count_wrap <= 1'b0;
     end else begin
       if (ctrl_write) begin
         run <= req_wdata[0];
@@ -96,6 +99,13 @@
       end else if (status_write && req_wdata[4]) begin
         sample_gap <= 1'b0;
       end
+
+      // A wrap in the cycle of the clearing write wins.
+      if (count_wraps) begin
+        count_wrap <= 1'b1;
+      end else if (status_write && req_wdata[5]) begin
+        count_wrap <= 1'b0;
+      end
     end
   end
 
@@ -173,6 +183,9 @@
   // Clocked only in a cycle with a word on either lane, and in reset to clear.
   reg  [31:0] event_count;
   wire [1:0]  event_words = {event_strobe[1] & event_strobe[0], event_strobe[1] ^ event_strobe[0]};
+  // Carry out of the count's top bit
+  wire [32:0] event_sum = {1'b0, event_count} + {31'd0, event_words};
+  assign count_wraps = event_sum[32];
   wire        count_clk;
 
   pur_clock_gate u_count_gate (
@@ -233,7 +246,7 @@
     register_value = 32'd0;
     case (register_index)
       REG_CTRL: register_value[1:0] = {swap_busy, run};
-      REG_STATUS: register_value[4:0] = {sample_gap, run_open, started, swap_busy, active_bank};
+      REG_STATUS: register_value[5:0] = {count_wrap, sample_gap, run_open, started, swap_busy, active_bank};
       REG_NEW_NET_CELL: register_value = new_net_cell;
       REG_BL_THRESH: register_value[11:0] = bl_thresh;
       REG_GAIN: register_value[7:0] = gain;
