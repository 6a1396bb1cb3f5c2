set functional_period $core_period
set apb_clock pclk
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir variation.sdc]

# functional mode
# The chip holds scan_en and test_mode low in functional operation, so shift paths and the test bypasses of the reset synchronizers are not timed in this mode.
set_case_analysis 0 [get_ports scan_en]
# test_mode low selects the reset synchronizers and lets the macros' A_MEN follow the banks
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir environment.sdc]
source /opt/signoff/sdc.tcl
source [file join $constraints_dir core_ports.sdc]
source [file join $constraints_dir apb_ports.sdc]
source [file join $constraints_dir crossings.sdc]
source [file join $constraints_dir resets.sdc]

# scan ports, which shift alone uses
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set idle_ports [list clk_core $core_scan_inputs $core_scan_outputs pclk {scan_in[15]} {scan_out[15]}]
source [file join $constraints_dir idle_ports.sdc]
