include = "signoff/gigha_pur.base.toml"

# The signed-off power is the workload run's streaming window: from the edge that captures the first sample
# (edge 21,341 at 21,384.2 ns; the bench's clock runs at 1.002 ns) to the end of the run.
[power]
workload = "test=workload"
from_ns = 21384

[[goal]]
figure = "power_mw"
max = 26.0
