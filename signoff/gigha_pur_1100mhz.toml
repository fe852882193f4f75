include = "signoff/gigha_pur_1100mhz.base.toml"

# The 1.1 GHz grade. The signed-off power is the workload run's streaming window: from the edge that captures the
# first sample (edge 21,341 at 19,378.1 ns; the bench's clock runs at 0.908 ns) to the end.
[power]
workload = "test=workload"
from_ns = 19378

[frozen]
start = "signoff/release_1_3_pins.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 3.0 is laid out again from RTL and must keep release 1.3's outline, pins and pin order"

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "power_mw"
max = 32.80

[[goal]]
figure = "cell_area_um2"
max = 11650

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
