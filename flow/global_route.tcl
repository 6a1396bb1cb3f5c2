set stage_input $::env(BUILD_DIR)/4_2_repair.odb
set stage_corners {slow fast}
source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top

# capacity held back per layer
# Overflow against the held-back capacity does not stop the stage while physical tracks remain, so it is read in
# the congestion report.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $build/reports/5_congestion.rpt
global_route -congestion_report_file $build/reports/5_congestion.rpt -verbose

# antennas, with a margin below the allowed ratios
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $build/reports/5_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $build/5_1_global_route.odb
