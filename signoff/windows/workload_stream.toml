# The workload run while the channel streams: from the clock edge that captures the first sample
# (edge 21,341 at 21,384.2 ns, since the bench's clock runs at 1.002 ns; the bench prints
# "sample 0 captured by edge 21341") to the end of the run.
include = "signoff/gigha_pur.base.toml"

[power]
workload = "test=workload"
from_ns = 21384
