include = ["signoff/gigha_pur.limits.toml", "signoff/gigha_pur.common.toml"]
design = "design.json"

# The layout is built at the 1.1 GHz grade's period; this grade times the same SDC at 1,000 ps.
[[mode]]
name = "func"
sdc = ["constraints/gigha_pur_func.sdc"]
vars = { core_period = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/gigha_pur_shift.sdc"]

[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
def = "build/flow/$stage.def"
gds = "build/flow/final.gds"
