set core_outside [at_mean_arrival clk_core]

# west beams from the channelizer
set beam_inputs [get_ports {beam_valid* beam_data*}]
set_input_delay {*}$core_outside -max 3.3 $beam_inputs
set_input_delay {*}$core_outside -min 0.0 $beam_inputs

# slot strobe
set_input_delay {*}$core_outside -max 3.75 [get_ports slot_strobe]
set_input_delay {*}$core_outside -min 0.0 [get_ports slot_strobe]

# east demodulator ports
set demod_outputs [get_ports {demod_valid* demod_start* demod_data* demod_beam* demod_symbol*}]
set_output_delay {*}$core_outside -max 4.2 $demod_outputs
set_output_delay {*}$core_outside -min 0.0 $demod_outputs

# memory test bus, half the period each way
set bist_budget [expr {0.5 * $core_period}]
set bist_inputs [get_ports {bist_en bist_bank* bist_men bist_wen bist_ren bist_addr* bist_din* bist_bm*}]
set_input_delay {*}$core_outside -max $bist_budget $bist_inputs
set_input_delay {*}$core_outside -min 0.0 $bist_inputs
set_output_delay {*}$core_outside -max $bist_budget [get_ports bist_dout*]
set_output_delay {*}$core_outside -min 0.0 [get_ports bist_dout*]
