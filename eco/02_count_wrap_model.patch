--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -32,11 +32,12 @@
     "CONF_THRESH": 0xC14, "SEP_MIN": 0xC18, "SHIFTS": 0xC1C, "RES_THRESH": 0xC20,
 }
 REG_MASK = {
-    "CTRL": 0x3, "STATUS": 0x1F, "NEW_NET_CELL": 0xFFFFFFFF, "BL_THRESH": 0xFFF, "GAIN": 0xFF,
+    "CTRL": 0x3, "STATUS": 0x3F, "NEW_NET_CELL": 0xFFFFFFFF, "BL_THRESH": 0xFFF, "GAIN": 0xFF,
     "CONF_THRESH": 0xFF, "SEP_MIN": 0x3FF, "SHIFTS": 0x1F1F, "RES_THRESH": 0xFFFF,
 }
 EVENT_COUNT = 0xC24          # the bench expects the count of the strobes it saw, not a value from here
-SAMPLE_GAP = 16
+SAMPLE_GAP = gp.STATUS["SAMPLE_GAP"]
+COUNT_WRAP = gp.STATUS["COUNT_WRAP"]
 SWAP_SPAN = 332              # sampling cycle to the end of period s+3
 
 # BENCH CLOCKS
@@ -465,6 +466,7 @@
             assert phase not in ambiguous[cell], "%s: cell %d fits a phase being written" % (self.name, cell)
         self.check_resets(segment, events)
         self.check_gaps(segment)
+        self.check_count_wrap(segment, events)
         return events, layers, cells
 
     def check_gaps(self, segment):
@@ -477,6 +479,17 @@
             seen = any(cleared < g < cycle for g in gaps)
             assert seen == bool(expect), "%s: SAMPLE_GAP at %d" % (self.name, cycle)
 
+    # No run comes near 2^32 words, so every STATUS read expects COUNT_WRAP clear.
+    def check_count_wrap(self, segment, events):
+        strobes = Counter(segment.t0 + gp.CELL_CYCLES * cell + gp.LATENCY for cell, _, _ in events)
+        count, wrapped = 0, False
+        for cycle in sorted(strobes):
+            count, wrapped = gp.count_step(count, wrapped, strobes[cycle])
+        assert not wrapped, "%s: EVENT_COUNT wraps in segment %d" % (self.name, self.segments.index(segment))
+        for _, kind, _, addr, _, _, _, expect in self.ops:
+            if addr == REG["STATUS"] and kind in (READ, POLL):
+                assert not expect & COUNT_WRAP, "%s: a STATUS read expects COUNT_WRAP set" % self.name
+
     def check_resets(self, segment, events):
         for cycle, kind, _ in self.resets[1:]:
             if kind != 1:
@@ -900,7 +913,7 @@
     case.hi += 60
     case.read_reg("CONF_THRESH", 0, at=release + 100)
     case.read_reg("CTRL", 0)
-    case.read_reg("STATUS", 0x4, mask=0x1F)
+    case.read_reg("STATUS", 0x4, mask=0x3F)
     case.write_reg("CTRL", 1, at=case.between_captures(case.hi + 10), flags=F_ON_TIME)
     case.write_reg("RES_THRESH", 1500, at=case.between_captures(case.hi + 10), flags=F_ON_TIME)
 
@@ -911,7 +924,7 @@
     case.swap(at=case.period_cycle(k, 52), flags=F_ON_TIME)
     first_new = case.segment.swaps[-1]
     case.read_reg("NEW_NET_CELL", first_new, at=case.segment.swap_end + 60, flags=F_ON_TIME)
-    case.read_reg("STATUS", 0x0D, mask=0x1F)
+    case.read_reg("STATUS", 0x0D, mask=0x3F)
     case.read_count()
     for cell in (first_new + 7, first_new + 10):
         case.read_count(at=case.t0(cell) + 40, flags=F_ON_TIME)
@@ -941,7 +954,7 @@
     length = 16
     case.fabric_reset(reset_at, length)
     case.read_reg("CONF_THRESH", 3, at=reset_at + length * 5 // 2, flags=F_ON_TIME)
-    case.read_reg("STATUS", 0x0D, mask=0x1F)
+    case.read_reg("STATUS", 0x0D, mask=0x3F)
     case.read_count()
     case.write_weight(10, 0x600DCAFE << 224, pieces=(7,))
     case.read_weight(10, 0)
@@ -982,7 +995,7 @@
     for piece in (0, 3, 7):
         case.read_weight(20, piece)
     case.read_reg("NEW_NET_CELL", segment.swaps[-1])
-    case.read_reg("STATUS", 0x0C, mask=0x1F)
+    case.read_reg("STATUS", 0x0C, mask=0x3F)
     case.finish(until_cell(case, segment.swaps[-1] + 25))
     return case
 
@@ -1011,20 +1024,25 @@
         case.lines[line(m) + 1] = (1, 0xFFF)
     for m in range(32 * 23, 32 * 23 + 40):
         case.lines[line(m)] = (0, 0x800)
-    case.read_reg("STATUS", 0x1D, mask=0x1F, at=case.t0(26))
+    case.read_reg("STATUS", 0x1D, mask=0x3F, at=case.t0(26))
 
     # Clear, then stay clean
     case.write_reg("STATUS", 0x10, at=case.t0(27), flags=F_ON_TIME)
-    case.read_reg("STATUS", 0x0D, mask=0x1F, at=case.t0(29), flags=F_ON_TIME)
+    case.read_reg("STATUS", 0x0D, mask=0x3F, at=case.t0(29), flags=F_ON_TIME)
 
     # Second burst
     for m in range(32 * 40 + 1, 32 * 40 + 64, 3):
         case.lines[line(m)] = (0, 0)
         case.lines[line(m) + 1] = (1, 0x123)
-    case.read_reg("STATUS", 0x1D, mask=0x1F, at=case.t0(44), flags=F_ON_TIME)
-    case.write_reg("STATUS", 0x10, at=case.t0(45), flags=F_ON_TIME)
-    case.read_reg("STATUS", 0x0D, mask=0x1F, at=case.t0(47), flags=F_ON_TIME)
-    case.status_checks = [(case.t0(26), 1), (case.t0(29), 0), (case.t0(44), 1), (case.t0(47), 0)]
+    case.read_reg("STATUS", 0x1D, mask=0x3F, at=case.t0(44), flags=F_ON_TIME)
+
+    # Writes of 1 and of 0 to COUNT_WRAP alone keep SAMPLE_GAP
+    case.write_reg("STATUS", COUNT_WRAP, at=case.t0(45), flags=F_ON_TIME)
+    case.write_reg("STATUS", 0)
+    case.read_reg("STATUS", 0x1D, mask=0x3F, at=case.t0(46), flags=F_ON_TIME)
+    case.write_reg("STATUS", 0x10, at=case.t0(47), flags=F_ON_TIME)
+    case.read_reg("STATUS", 0x0D, mask=0x3F, at=case.t0(49), flags=F_ON_TIME)
+    case.status_checks = [(case.t0(26), 1), (case.t0(29), 0), (case.t0(44), 1), (case.t0(46), 1), (case.t0(49), 0)]
     case.finish(until_cell(case, last_cell))
     return case
 
@@ -1070,7 +1088,7 @@
 
     # Swap before the timeline starts is taken at once
     case.swap()
-    case.read_reg("STATUS", 0x1, mask=0x1F)
+    case.read_reg("STATUS", 0x1, mask=0x3F)
     case.read_reg("CTRL", 0x0)
     case.read_reg("NEW_NET_CELL", 0)
     case.write_reg("RES_THRESH", 1500)
--- a/model/gigha_pur_model.py
+++ b/model/gigha_pur_model.py
@@ -303,6 +303,20 @@
             | int(residual_flag) << 63)
 
 
+# EVENT COUNT AND STATUS
+
+STATUS_BITS = ("ACTIVE_BANK", "SWAP_BUSY", "STARTED", "PICKER_OPEN", "SAMPLE_GAP", "COUNT_WRAP")
+STATUS = {name: 1 << bit for bit, name in enumerate(STATUS_BITS)}
+COUNT_LIMIT = 1 << 32
+
+
+def count_step(count, count_wrap, words, clear=False):
+    """EVENT_COUNT and COUNT_WRAP after a core cycle in which `words` words leave and, with clear, STATUS is
+    written with bit 5 set. A wrap in the cycle of the clear wins."""
+    total = count + words
+    return total % COUNT_LIMIT, total >= COUNT_LIMIT or (count_wrap and not clear)
+
+
 # CHANNEL
 
 def run_channel(codes, cells, regs, network_of_cell, templates_of_cell, picker_open, transition):
