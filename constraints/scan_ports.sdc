set core_outside [at_mean_arrival clk_core]
set scan_budget [expr {0.5 * $core_period}]

# every chain shifts on the one test clock, chain 15 through the apb registers
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
