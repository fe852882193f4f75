diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1,5 +1,6 @@
 import os
 import sys
+from collections import Counter
 
 import numpy as np
 
@@ -24,7 +25,7 @@
 QUIET_AFTER_RESET = 24
 
 WRITE, READ, POLL, IDLE = 1, 2, 3, 4
-F_ERROR, F_FREE, F_ON_TIME = 1, 2, 4
+F_ERROR, F_FREE, F_ON_TIME, F_COUNT = 1, 2, 4, 8
 
 REG = {
     "CTRL": 0xC00, "STATUS": 0xC04, "NEW_NET_CELL": 0xC08, "BL_THRESH": 0xC0C, "GAIN": 0xC10,
@@ -34,9 +35,17 @@
     "CTRL": 0x3, "STATUS": 0x1F, "NEW_NET_CELL": 0xFFFFFFFF, "BL_THRESH": 0xFFF, "GAIN": 0xFF,
     "CONF_THRESH": 0xFF, "SEP_MIN": 0x3FF, "SHIFTS": 0x1F1F, "RES_THRESH": 0xFFFF,
 }
+EVENT_COUNT = 0xC24          # the bench expects the count of the strobes it saw, not a value from here
 SAMPLE_GAP = 16
 SWAP_SPAN = 332              # sampling cycle to the end of period s+3
 
+# BENCH CLOCKS
+# The bench rounds half of its 1.0 ns period to 501 ps, so clk edge n falls at 501 + 1002 n ps.
+CLK_HALF_PS = 501
+HCLK_PS = 2500
+HCLK_OFFSET_PS = 370
+BOUNDARY_READS = 3           # EVENT_COUNT reads on each side of a double strobe
+
 
 def reset_registers():
     return {
@@ -155,6 +164,9 @@
             mask = 0 if flags & F_ERROR else REG_MASK[name]
         return self.op(READ, REG[name], mask=mask, expect=expect, at=at, flags=flags)
 
+    def read_count(self, at=0, flags=0, kind=READ):
+        return self.op(kind, EVENT_COUNT, mask=0xFFFFFFFF, at=at, flags=flags | F_COUNT)
+
     def poll_reg(self, name, expect, mask, at=0):
         lo, hi = self.op(POLL, REG[name], mask=mask, expect=expect, at=at)
         self.hi += 4 * OP_SLOW
@@ -535,6 +547,29 @@
     return case.t0(cell) + gp.LATENCY + 32
 
 
+def take_cycle(at):
+    # The bench drives the address at the first hclk edge at or after clk edge `at`, the slave raises its request
+    # two hclk edges later, and the core takes it in the cycle that begins at the third clk edge after that.
+    edge = -(-(CLK_HALF_PS * (2 * at + 1) - HCLK_OFFSET_PS) // HCLK_PS)
+    request = HCLK_OFFSET_PS + HCLK_PS * (edge + 2)
+    return (request - CLK_HALF_PS) // (2 * CLK_HALF_PS) + 3
+
+
+def clear_start(at):
+    # The bench starts an op at the first hclk edge at or after clk edge `at`, comparing times in whole
+    # picoseconds. Where the two edges are 1 ps apart, simulators round differently and start a cycle apart.
+    clk = CLK_HALF_PS * (2 * at + 1) - HCLK_OFFSET_PS
+    return min(clk % HCLK_PS, -clk % HCLK_PS) > 2
+
+
+def strobe_cycles(case, segment=0):
+    t0 = case.segments[segment].t0
+    lanes = Counter(cell for number, cell, _, _ in case.events if number == segment)
+    single = sorted(t0 + gp.CELL_CYCLES * cell + gp.LATENCY for cell, n in lanes.items() if n == 1)
+    double = sorted(t0 + gp.CELL_CYCLES * cell + gp.LATENCY for cell, n in lanes.items() if n == 2)
+    return single, double
+
+
 def run_workload():
     case = Case("workload", 1)
     case.flags = 1
@@ -544,12 +579,18 @@
     total = first + 1 + gp.CELL_CYCLES * cells + gp.LATENCY + 32
     codes = stream(case.rng, slots_until(first, total), rate=0.4)
     case.start_samples(first, codes)
+
+    # EVENT_COUNT under traffic and after the last event
+    for cell in (30, 70, 110, 150):
+        case.read_count(at=case.t0(cell) + 40, flags=F_ON_TIME)
+    case.read_count(at=case.t0(cells - 1) + gp.LATENCY + 20, flags=F_ON_TIME)
     case.finish(total)
     return case
 
 
-def run_pileup():
+def build_pileup(count_reads=(), end_read=None):
     case = Case("pileup", 2)
+    case.flags = 2              # the bench fails without reads on both sides of a double strobe
     case.setup(bank_words("a"), templates_words(), regs={"RES_THRESH": 1500})
     first = case.hi + 200
     cells = 140
@@ -583,13 +624,44 @@
                (60, "RES_THRESH", 900), (75, "GAIN", 0x14), (76, "BL_THRESH", 24),
                (95, "SHIFTS", 12 << 8 | 12), (110, "SEP_MIN", 8), (111, "CONF_THRESH", 0xFE),
                (120, "RES_THRESH", 3000), (121, "GAIN", 0x0C), (122, "BL_THRESH", 10))
-    for cell, name, value in changes:
-        case.write_reg(name, value, at=case.between_captures(case.t0(cell)), flags=F_ON_TIME)
+    planned = [(case.between_captures(case.t0(cell)), name, value) for cell, name, value in changes]
+    planned += [(at, None, None) for at in count_reads]
+    for at, name, value in sorted(planned, key=lambda item: item[0]):
+        if name is None:
+            case.read_count(at=at, flags=F_ON_TIME)
+        else:
+            case.write_reg(name, value, at=at, flags=F_ON_TIME)
     case.read_reg("SHIFTS", 12 << 8 | 12)
+    if end_read is not None:
+        case.read_count(at=end_read, flags=F_ON_TIME)
     case.finish(total)
     return case
 
 
+def run_pileup():
+    # EVENT_COUNT reads whose take cycle follows a double strobe, or meets one, placed from the events of a
+    # first build without them. A read keeps clear of the register writes under traffic.
+    probe = build_pileup()
+    single, double = strobe_cycles(probe)
+    writes = [at for at, kind, *_ in probe.ops if kind == WRITE and at > probe.segments[0].t0]
+    chosen = {1: [], 0: []}
+    for strobe in double:
+        for after in (1, 0):
+            if len(chosen[after]) == BOUNDARY_READS:
+                continue
+            starts = [at for at in range(strobe - 40, strobe) if take_cycle(at) == strobe + after and clear_start(at)]
+            clear = [at for at in starts
+                     if all(not at - 40 <= w <= at + 60 for w in writes)
+                     and all(abs(at - c) > 200 for c in chosen[0] + chosen[1])]
+            if clear:
+                chosen[after].append(clear[0])
+    assert all(len(reads) == BOUNDARY_READS for reads in chosen.values()), "pileup: too few double strobes"
+    case = build_pileup(chosen[0] + chosen[1], end_read=max(single + double) + 10)
+    case.log.append("EVENT_COUNT taken in the cycle after a double strobe from cycles %s, in one from cycles %s"
+                    % (sorted(chosen[1]), sorted(chosen[0])))
+    return case
+
+
 def run_swap():
     case = Case("swap", 3)
     bank_a = bank_words("a")
@@ -718,8 +790,19 @@
     case.op(WRITE, REG["NEW_NET_CELL"], 0x12345678, flags=F_FREE)
     case.read_reg("NEW_NET_CELL", 0, mask=0xFFFFFFFF)
 
+    # EVENT_COUNT is read-only, and only word reads at its own address are taken
+    case.read_count()
+    case.op(WRITE, EVENT_COUNT, 0xFFFFFFFF)
+    case.read_count()
+    for size in (0, 1, 3, 4, 7):
+        case.op(WRITE, EVENT_COUNT, 0x33, size=size, flags=F_ERROR)
+        case.op(READ, EVENT_COUNT, size=size, flags=F_ERROR)
+    for addr in (0xC25, 0xC26, 0xC27):
+        case.op(WRITE, addr, 0x77, flags=F_ERROR)
+        case.op(READ, addr, flags=F_ERROR)
+
     # Unmapped, wrong size, unaligned
-    for addr in (0xC24, 0xC28, 0xC7C, 0xD00, 0xFFC):
+    for addr in (0xC28, 0xC7C, 0xD00, 0xFFC):
         case.op(WRITE, addr, 0xFFFFFFFF, flags=F_ERROR)
         case.op(READ, addr, mask=0, expect=0, flags=F_ERROR)
     for size in (0, 1, 3, 4, 7):
@@ -794,6 +877,8 @@
     first = case.hi + 200
     codes = stream(case.rng, 40000, rate=0.5)
     t0 = case.start_samples(first, codes)
+    for cell in (20, 45):
+        case.read_count(at=case.t0(cell) + 40, flags=F_ON_TIME)
 
     # Reset between two strobes, with transfers in flight
     reset_at = case.t0(70) + gp.LATENCY + 30
@@ -809,7 +894,8 @@
     codes = stream(case.rng, 20000, rate=0.5)
     case.start_samples(release + QUIET_AFTER_RESET, codes, under_ops=True)
 
-    # First transfers after the internal reset
+    # First transfers after the internal reset. EVENT_COUNT is polled from the cycle in which rst_n rises.
+    case.read_count(at=release, flags=F_ON_TIME, kind=POLL)
     case.op(POLL, REG["BL_THRESH"], mask=0xFFF, expect=16, at=release, flags=F_FREE)
     case.hi += 60
     case.read_reg("CONF_THRESH", 0, at=release + 100)
@@ -826,6 +912,9 @@
     first_new = case.segment.swaps[-1]
     case.read_reg("NEW_NET_CELL", first_new, at=case.segment.swap_end + 60, flags=F_ON_TIME)
     case.read_reg("STATUS", 0x0D, mask=0x1F)
+    case.read_count()
+    for cell in (first_new + 7, first_new + 10):
+        case.read_count(at=case.t0(cell) + 40, flags=F_ON_TIME)
     case.finish(until_cell(case, first_new + 12))
     return case
 
@@ -841,6 +930,8 @@
     # Staged slices before the reset
     staged = 0x0BADF00D_0BADF00D_0BADF00D_0BADF00D_0BADF00D_0BADF00D_0BADF00D_0BADF00D
     case.write_weight(10, staged, pieces=range(7))
+    for cell in (15, 30):
+        case.read_count(at=case.t0(cell) + 40, flags=F_ON_TIME)
 
     # Reset while a transfer is held in the crossing
     reset_at = case.t0(40) + 17
@@ -851,6 +942,7 @@
     case.fabric_reset(reset_at, length)
     case.read_reg("CONF_THRESH", 3, at=reset_at + length * 5 // 2, flags=F_ON_TIME)
     case.read_reg("STATUS", 0x0D, mask=0x1F)
+    case.read_count()
     case.write_weight(10, 0x600DCAFE << 224, pieces=(7,))
     case.read_weight(10, 0)
     case.read_weight(10, 6)
@@ -860,7 +952,8 @@
     reset_at = case.t0(60) + 5
     case.idle_until(reset_at - 50)
     case.fabric_reset(reset_at, 4)
-    case.read_reg("RES_THRESH", 1500, at=reset_at + 10, flags=F_ON_TIME)
+    case.read_count(at=reset_at + 10, flags=F_ON_TIME)
+    case.read_reg("RES_THRESH", 1500)
 
     # Commit held by a swap when the fabric reset comes
     held = 0x5EED0007_5EED0006_5EED0005_5EED0004_5EED0003_5EED0002_5EED0001_5EED0000
