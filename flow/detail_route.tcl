set stage_input $::env(BUILD_DIR)/5_1_global_route.odb
set stage_corners {slow fast}
source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]

# decap in the gaps, before the wires so that the router sees them
# Placed as fill after routing, the kit's decap cells broke rule M1.b. The drop map only orders the gaps, since the
# target is more than they hold.
analyze_power_grid -net VDD -corner slow -source_type STRAPS
insert_decap -target_cap $decap_target -cells $decap_cells
global_connect
source $::env(FLOW_DIR)/checks.tcl
check_supplies $block

detailed_route -output_drc $build/reports/5_route_drc.rpt -bottom_routing_layer $routing_layer_bottom \
    -top_routing_layer $routing_layer_top

write_db $build/5_2_detail_route.odb
