diff -ruN a/rtl/gigha_pur.v b/rtl/gigha_pur.v
--- a/rtl/gigha_pur.v
+++ b/rtl/gigha_pur.v
@@ -371,6 +371,7 @@
     .new_net_cell  (new_net_cell),
     .started       (started),
     .gap_event     (gap_event),
+    .event_strobe  (ev_valid),
     .run_open      (run_open),
     .swap_req      (swap_req),
     .bl_thresh     (bl_thresh),
diff -ruN a/rtl/pur_ahb_slave.v b/rtl/pur_ahb_slave.v
--- a/rtl/pur_ahb_slave.v
+++ b/rtl/pur_ahb_slave.v
@@ -43,7 +43,7 @@
 
   assign refused = ahb_hsize != 3'd2
                 || ahb_haddr[1:0] != 2'd0
-                || (ahb_haddr[11:10] == 2'b11 && ahb_haddr[9:2] > 8'd8)
+                || (ahb_haddr[11:10] == 2'b11 && ahb_haddr[9:2] > 8'd9)
                 || core_reset;
 
   always @(posedge hclk) begin
diff -ruN a/rtl/pur_regs.v b/rtl/pur_regs.v
--- a/rtl/pur_regs.v
+++ b/rtl/pur_regs.v
@@ -18,6 +18,7 @@
   input      [31:0]  new_net_cell,
   input              started,
   input              gap_event,
+  input      [1:0]   event_strobe,
 
   // CONTROLS
   output             run_open,
@@ -56,6 +57,7 @@
   localparam [3:0] REG_SEP_MIN      = 4'd6;
   localparam [3:0] REG_SHIFTS       = 4'd7;
   localparam [3:0] REG_RES_THRESH   = 4'd8;
+  localparam [3:0] REG_EVENT_COUNT  = 4'd9;
 
   // ADDRESS DECODE
   // Unmapped addresses and bad sizes are refused by the slave and never arrive here.
@@ -167,6 +169,27 @@
     end
   end
 
+  // EVENT COUNT
+  // Clocked only in a cycle with a word on either lane, and in reset to clear.
+  reg  [31:0] event_count;
+  wire [1:0]  event_words = {event_strobe[1] & event_strobe[0], event_strobe[1] ^ event_strobe[0]};
+  wire        count_clk;
+
+  pur_clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (rst || (|event_strobe)),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  always @(posedge count_clk) begin
+    if (rst) begin
+      event_count <= 32'd0;
+    end else begin
+      event_count <= event_count + {30'd0, event_words};
+    end
+  end
+
   // MEMORY PORTS
   reg [2:0] read_slice;
 
@@ -218,6 +241,7 @@
       REG_SEP_MIN: register_value[9:0] = sep_min;
       REG_SHIFTS: register_value[12:0] = {rebuild_shift, 3'd0, fit_shift};
       REG_RES_THRESH: register_value[15:0] = res_thresh;
+      REG_EVENT_COUNT: register_value = event_count;
       default: ;
     endcase
   end
