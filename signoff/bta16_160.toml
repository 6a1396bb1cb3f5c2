include = ["signoff/bta16_160.limits.toml", "signoff/bta16.power.toml", "signoff/bta.common.toml"]
design = "designs/bta16_160.json"

[vars]
layout = "build/flow/bta16_160"

# the modes by the level's constraints
[[mode]]
name = "func"
sdc = ["constraints/bta16_160_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bta16_160_shift.sdc"]

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# generated files that are committed; the level keeps the grid of bta16, so the feed points are those of bta16
[[rebuilt]]
committed = "signoff/bta16.power.toml"
built = "$layout/power_sources.toml"
