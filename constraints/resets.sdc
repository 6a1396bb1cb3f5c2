set reset_bound $functional_period

# asynchronous resets
# Each reset gets a zero input delay on the clock of its domain, so that every input is constrained, and the bound below replaces the recovery relation.
set_input_delay {*}[at_mean_arrival clk_core] 0.0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival $apb_clock] 0.0 [get_ports presetn]
# rst_core_n and presetn are asynchronous and released through reset synchronizers, so they get a bound of one clk_core period in place of a clock relation.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_core_n presetn}]
# no hold relation exists for an asynchronous reset
set_false_path -hold -from [get_ports {rst_core_n presetn}]
