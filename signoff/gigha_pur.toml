include = "signoff/gigha_pur.base.toml"

# The 1.0 GHz grade of release 3.0's layout. The signed-off power is the workload run's streaming window: from the
# edge that captures the first sample (edge 21,341 at 21,384.2 ns; the bench's clock runs at 1.002 ns) to the end.
[power]
workload = "test=workload"
from_ns = 21384

# Release 3.0 drops into release 2.1's slot, whose outline, pins and pin order are release 1.3's. The start is an
# extract of release 1.3's routed DEF that holds its die area, rows, pins and SRAMs, written by scripts/pins_extract.py.
[frozen]
start = "signoff/release_1_3_pins.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 3.0 is laid out again from RTL and must keep release 1.3's outline, pins and pin order"

[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "power_mw"
max = 30.90

[[goal]]
figure = "cell_area_um2"
max = 11650
