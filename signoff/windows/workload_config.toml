# The workload run while the block is configured over AHB-Lite: from the start of the run to the clock
# edge that captures the first sample (edge 21,341 at 21,384.2 ns), that edge left out.
include = "signoff/gigha_pur.base.toml"

[power]
workload = "test=workload"
from_ns = 0
to_ns = 21384
