set apb_clock clk_core
set constraints_dir [file dirname [info script]]

# scan shift
# The tester drives clk_core and pclk from one 25 MHz clock throughout shift, so both pins carry the one clock
# clk_core. The two domains share it in this mode, and no path between them is a crossing.
create_clock -name clk_core -period $core_period [get_ports {clk_core pclk}]
source [file join $constraints_dir variation.sdc]

# test_mode high bypasses the reset synchronizers and holds every macro idle for the whole of shift; scan_en stays timed as an input.
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir environment.sdc]
source /opt/signoff/sdc.tcl
source [file join $constraints_dir scan_ports.sdc]

# memory-test request words
# Their registers are clocked through a gate whose test enable is scan_en, so in shift these inputs reach registers
# and take the budget of the scan inputs, although the tester holds them.
set request_inputs [get_ports {bist_addr* bist_din* bist_bm*}]
set_input_delay {*}$core_outside -max $scan_budget $request_inputs
set_input_delay {*}$core_outside -min 0.0 $request_inputs
source [file join $constraints_dir resets.sdc]

# functional ports, which shift leaves alone
set idle_inputs {beam_valid* beam_data* slot_strobe bist_en bist_bank* bist_men bist_wen bist_ren paddr* psel penable pwrite
    pwdata*}
set idle_outputs {demod_valid* demod_start* demod_data* demod_beam* demod_symbol* bist_dout* prdata* pready pslverr}
set idle_ports [list clk_core $idle_inputs $idle_outputs]
source [file join $constraints_dir idle_ports.sdc]
