# The pileup run, the densest pulses of the bench, while the channel streams: from the clock edge that
# captures the first sample (edge 21,341 at 21,384.2 ns) to the end of the run.
include = "signoff/gigha_pur.base.toml"

[power]
workload = "test=pileup"
from_ns = 21384
