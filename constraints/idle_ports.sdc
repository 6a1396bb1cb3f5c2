set idle_bound $functional_period

# ports that carry nothing in this mode, by the clock of their registers
foreach {clock inputs outputs} $idle_ports {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside 0.0 [get_ports $inputs]
        # The limits give these ports no budget in this mode, so a bound of one clk_core period takes the place of one.
        set_max_delay $idle_bound -from [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside 0.0 [get_ports $outputs]
        # the same bound on the outputs that carry nothing in this mode
        set_max_delay $idle_bound -to [get_ports $outputs]
    }
}
