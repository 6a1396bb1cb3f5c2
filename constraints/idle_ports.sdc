set idle_bound 8.333
set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]

# ports that carry nothing in this mode
set_input_delay {*}$core_outside 0.0 [get_ports $idle_core_inputs]
set_output_delay {*}$core_outside 0.0 [get_ports $idle_core_outputs]
set_input_delay {*}$apb_outside 0.0 [get_ports $idle_apb_inputs]
set_output_delay {*}$apb_outside 0.0 [get_ports $idle_apb_outputs]
# The limits give these ports no budget in this mode, so a bound of one clk_core period takes the place of one.
set_max_delay $idle_bound -from [get_ports [concat $idle_core_inputs $idle_apb_inputs]]
# the same bound on the outputs that carry nothing in this mode
set_max_delay $idle_bound -to [get_ports [concat $idle_core_outputs $idle_apb_outputs]]
