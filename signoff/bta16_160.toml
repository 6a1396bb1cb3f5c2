include = ["signoff/bta16_160.limits.toml", "signoff/bta16_160.power.toml", "signoff/bta.common.toml"]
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

# generated files that are committed: the feed points built from this level's own layout
[[rebuilt]]
committed = "signoff/bta16_160.power.toml"
built = "$layout/power_sources.toml"

# clk_core 0.08 ns short of a quarter pclk period, so that the pclk edges sweep every phase of clk_core in 78 pclk
# cycles: the configuration, status and clear crossings of the locked bench, the clear bench and the reset bench
[[extra_bench]]
top = "bta_tb"
files = ["model/bta_model_pkg.sv", "tb/bta_tb_if.sv", "tb/bta_bench_pkg.sv", "tb/bta_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=apb +period_ns=6.23", "+test=enables +period_ns=6.23", "+test=plans +period_ns=6.23",
    "+test=resets +period_ns=6.23", "+test=clear_resets +period_ns=6.23", "+test=strobes +period_ns=6.23"]

[[extra_bench]]
top = "bta_clear_tb"
files = ["tb/bta_tb_if.sv", "tests/bta_clear_tb.sv"]
plusargs = ["+test=clear_stale +period_ns=6.23", "+test=clear_first_access +period_ns=6.23",
    "+test=clear_meet +period_ns=6.23"]

[[extra_bench]]
top = "bta_reset_tb"
files = ["tb/bta_tb_if.sv", "tests/bta_reset_tb.sv"]
plusargs = ["+test=reset_commit +period_ns=6.23", "+test=reset_status +period_ns=6.23",
    "+test=reset_apb +period_ns=6.23"]
