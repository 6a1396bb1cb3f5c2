include = ["signoff/bta16.limits.toml", "signoff/bta16.power.toml", "signoff/bta.common.toml"]
design = "designs/bta16.json"

[vars]
layout = "build/flow/bta16"

# the modes by the level's constraints
[[mode]]
name = "func"
sdc = ["constraints/bta16_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bta16_shift.sdc"]

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# generated files that are committed
[[rebuilt]]
committed = "signoff/bta16.power.toml"
built = "$layout/power_sources.toml"


# revision B: workload power at the typical corner, 30% below release 1.2's 66.19 mW
[[goal]]
figure = "power_mw"
max = 46
