set core_outside [at_mean_arrival clk_core]
set apb_outside [at_mean_arrival pclk]
set scan_core_budget [expr {0.5 * $core_period}]
set scan_apb_budget [expr {0.5 * $apb_period}]

# chains 0 to 14 shift clk_core registers, chain 15 the pclk registers
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $scan_core_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $scan_core_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_outside -max $scan_apb_budget [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max $scan_apb_budget [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[15]}]

# scan enable reaches the registers of both clocks
set_input_delay {*}$core_outside -max $scan_core_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max $scan_apb_budget -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0.0 -add_delay [get_ports scan_en]
