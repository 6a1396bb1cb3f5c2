# the 16-beam level: the released settings, then only what differs from them
source $::env(FLOW_DIR)/bta/setup.tcl
