include = "signoff/gigha_pur.common.toml"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The signed-off power is release 1.2's window: the workload run's streaming window, from the edge that captures
# the first sample (edge 21,341 at 21,384.2 ns; the bench's clock runs at 1.002 ns) to the end of the run.
[power]
workload = "test=workload"
from_ns = 21384

[frozen]
start = "build/flow/final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
# The counter's 32 flops and their clock gate are new sinks and a new cell of the clock tree.
except = ["u_regs.event_count*", "u_regs.u_count_gate.u_cell"]
reason = "the ECO adds the event counter's 32 flops and their clock gate to the clock tree; no start cell is removed or moved"

[[goal]]
figure = "cells_added"
max = 1400

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "power_mw"
max = 30.40

[[rebuilt]]
committed = "views/gigha_pur.lef"
built = "build/handoff/gigha_pur.lef"

[[rebuilt]]
committed = "views/gigha_pur_ss.lib"
built = "build/handoff/gigha_pur_ss.lib"

[[rebuilt]]
committed = "views/gigha_pur_ff.lib"
built = "build/handoff/gigha_pur_ff.lib"
