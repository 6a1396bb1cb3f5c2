set core_period 40.0
set apb_period 40.0
set constraints_dir [file dirname [info script]]

source [file join $constraints_dir clocks.sdc]

# scan shift
# test_mode high bypasses the reset synchronizers and holds every macro idle for the whole of shift; scan_en stays timed as an input.
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir environment.sdc]
source /opt/signoff/sdc.tcl
source [file join $constraints_dir scan_ports.sdc]
source [file join $constraints_dir crossings.sdc]

# functional ports, which shift leaves alone
set idle_core_inputs {beam_valid* beam_data* slot_strobe bist_en bist_bank* bist_men bist_wen bist_ren bist_addr* bist_din* bist_bm*}
set idle_core_outputs {demod_valid* demod_start* demod_data* demod_beam* demod_symbol* bist_dout*}
set idle_apb_inputs {paddr* psel penable pwrite pwdata*}
set idle_apb_outputs {prdata* pready pslverr}
source [file join $constraints_dir idle_ports.sdc]
