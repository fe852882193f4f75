include = ["signoff/gigha_pur_1100mhz.limits.toml", "signoff/gigha_pur.common.toml"]
design = "design_1100mhz.json"

[[mode]]
name = "func"
sdc = ["constraints/gigha_pur_func.sdc"]
vars = { core_period = "908" }

[[mode]]
name = "shift"
sdc = ["constraints/gigha_pur_shift.sdc"]

[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
def = "build/flow/$stage.def"
gds = "build/flow/final.gds"
