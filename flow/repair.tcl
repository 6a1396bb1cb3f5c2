set stage_input $::env(BUILD_DIR)/4_1_clock_tree.odb
set stage_corners {slow fast}
source $::env(FLOW_DIR)/open.tcl

# port budgets count from the mean clock arrival at the registers, so the constraints are read again with the tree
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# setup, then hold with margin, at both corners and in both modes
repair_timing -setup

# fanout over the library's limit
source $::env(FLOW_DIR)/fanout.tcl
split_fanout $fanout_limit $fanout_buffer

repair_timing -hold -hold_margin $hold_margin

# hold and repair buffers stay with the regions that they serve
source $::env(FLOW_DIR)/regions.tcl
join_by_loads [ord::get_db_block] 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $build/4_2_repair.odb
