include = ["signoff/gigha_pur_strip.limits.toml", "signoff/gigha_pur.common.toml"]
design = "design.json"

# Release 3.1, the strip derivative, built at 1,000 ps in its own folder. The signed-off power is the workload run's
# streaming window: from the edge that captures the first sample (edge 21,341 at 21,384.2 ns; the bench's clock runs
# at 1.002 ns) to the end.
[[mode]]
name = "func"
sdc = ["constraints/gigha_pur_func.sdc"]
vars = { core_period = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/gigha_pur_shift.sdc"]

[power]
workload = "test=workload"
from_ns = 21384

[vars]
stage = "final"

[files]
synth = "build/strip/synth.v"
def = "build/strip/$stage.def"
gds = "build/strip/final.gds"

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "power_mw"
max = 30.90

[[goal]]
figure = "cell_area_um2"
max = 11650

[[goal]]
figure = "die_height_um"
max = 92.5

[[goal]]
figure = "die_area_um2"
max = 33000

[[rebuilt]]
committed = "views/gigha_pur_strip/gigha_pur.lef"
built = "build/strip/handoff/gigha_pur.lef"

[[rebuilt]]
committed = "views/gigha_pur_strip/gigha_pur_ss.lib"
built = "build/strip/handoff/gigha_pur_ss.lib"

[[rebuilt]]
committed = "views/gigha_pur_strip/gigha_pur_ff.lib"
built = "build/strip/handoff/gigha_pur_ff.lib"

[[rebuilt]]
committed = "views/gigha_pur_strip/gigha_pur_spares.txt"
built = "build/strip/handoff/gigha_pur_spares.txt"
