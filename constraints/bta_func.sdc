set core_period 8.333
set apb_period 25.0
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir clocks.sdc]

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

# scan ports, which shift alone uses
for {set chain 0} {$chain < 15} {incr chain} {
    lappend idle_core_inputs "scan_in\[$chain\]"
    lappend idle_core_outputs "scan_out\[$chain\]"
}
set idle_apb_inputs {scan_in[15]}
set idle_apb_outputs {scan_out[15]}
source [file join $constraints_dir idle_ports.sdc]
