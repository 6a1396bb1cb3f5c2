include = ["signoff/bta.limits.toml", "signoff/bta.power.toml", "signoff/bta.common.toml"]
design = "design.json"

[vars]
layout = "build/flow/bta"

# the modes by the level's constraints
[[mode]]
name = "func"
sdc = ["constraints/bta_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bta_shift.sdc"]

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# generated files that are committed
[[rebuilt]]
committed = "signoff/bta.power.toml"
built = "$layout/power_sources.toml"
