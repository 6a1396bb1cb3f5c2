set crossing_bound $functional_period

# receiving registers of the crossings: the core side of the configuration crossing, and the apb registers
set crossing_core_side {}
foreach register [all_registers -clock clk_core -cells] {
    if {[string match "u_config_sync.*" [get_full_name $register]]} {
        lappend crossing_core_side $register
    }
}
set crossing_apb_side {}
foreach register [all_registers -clock pclk -cells] {
    if {[string match "u_apb.*" [get_full_name $register]]} {
        lappend crossing_apb_side $register
    }
}

# configuration into clk_core
# The handshake request enters a two-flop synchronizer and the holding register is taken only after the synchronized request, so the path needs a bound of one clk_core period and no clock relation.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to $crossing_core_side
# the clocks are asynchronous, so no hold relation exists on the configuration crossing
set_false_path -hold -from [get_clocks pclk] -to $crossing_core_side

# acknowledge, resend and status into pclk
# The acknowledge, resend and snapshot request enter two-flop synchronizers and the snapshot is copied only after its request, so the path needs a bound of one clk_core period and no clock relation.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $crossing_apb_side
# the clocks are asynchronous, so no hold relation exists on the status crossing
set_false_path -hold -from [get_clocks clk_core] -to $crossing_apb_side
