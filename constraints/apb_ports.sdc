set apb_outside [at_mean_arrival pclk]

# apb requests
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs

# apb responses
set apb_outputs [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs
