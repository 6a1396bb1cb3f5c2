# the 16-beam level at 160 MHz: the outline, macro places, grid, pins and spare clusters of bta16
source $::env(FLOW_DIR)/bta16/floorplan.tcl
