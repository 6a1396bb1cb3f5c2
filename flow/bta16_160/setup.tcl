# the 16-beam level at 160 MHz: the settings of bta16, then only what differs from them
source $::env(FLOW_DIR)/bta16/setup.tcl

# the level's constraints
set sdc constraints/bta16_160_func.sdc
set modes {func constraints/bta16_160_func.sdc shift constraints/bta16_160_shift.sdc}
