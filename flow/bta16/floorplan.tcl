# the 16-beam level: the released floorplan settings, then only what differs from them
source $::env(FLOW_DIR)/bta/floorplan.tcl

# revision B in the outline that the first freeze derived at 52%
set kept_outline_utilization 0.4908

# pins: four beams a band, each beam's pins facing its own channel
set west_pins_by_band 1
