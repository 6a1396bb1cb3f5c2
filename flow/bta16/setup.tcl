# the 16-beam level: the released settings, then only what differs from them
source $::env(FLOW_DIR)/bta/setup.tcl

# the level's constraints
set sdc constraints/bta16_func.sdc
set modes {func constraints/bta16_func.sdc shift constraints/bta16_shift.sdc}
