include = "signoff/gigha_pur.common.toml"
design = "build/eco/design.json"
# The equivalence check's proofs of conv1's product registers took 11 minutes alone and were left undecided in a
# whole run, where the other checks share the machine.
patience = 3

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The signed-off power is release 2.0's window: the workload run's streaming window, from the edge that captures the
# first sample (edge 21,341 at 21,384.2 ns; the bench's clock runs at 1.002 ns) to the end of the run.
[power]
workload = "test=workload"
from_ns = 21384

# ECO 2 is made in metal only on release 2.0's routed layout: every cell, fill cell included, keeps its master and
# place, and the power layers keep their wires and vias.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V8"]
except = ["spare_core03_0"]
reason = "the spare flop spare_core03_0 takes COUNT_WRAP and joins the clk tree as a new sink on a leaf net; no cell is added, removed, resized or moved"

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "power_mw"
max = 29.90

[[goal]]
figure = "cell_area_um2"
max = 11400

[[rebuilt]]
committed = "views/gigha_pur.lef"
built = "build/handoff/gigha_pur.lef"

[[rebuilt]]
committed = "views/gigha_pur_ss.lib"
built = "build/handoff/gigha_pur_ss.lib"

[[rebuilt]]
committed = "views/gigha_pur_ff.lib"
built = "build/handoff/gigha_pur_ff.lib"

[[rebuilt]]
committed = "views/gigha_pur_spares.txt"
built = "build/handoff/gigha_pur_spares.txt"
