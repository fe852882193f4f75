# The whole workload run, the window of releases 1.0 and 1.1.
include = "signoff/gigha_pur.base.toml"

[power]
workload = "test=workload"

# Release 1.1 drew 22.27 mW in this window.
[[goal]]
figure = "power_mw"
max = 22.3
