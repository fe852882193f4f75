include = "signoff/gigha_pur.common.toml"
design = "design.json"

[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
def = "build/flow/$stage.def"
gds = "build/flow/final.gds"
