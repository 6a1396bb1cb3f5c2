set stage_input $::env(BUILD_DIR)/5_1_global_route.odb
set stage_corners {slow fast}
source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
read_modes

detailed_route -output_drc $build/reports/5_route_drc.rpt -bottom_routing_layer $routing_layer_bottom \
    -top_routing_layer $routing_layer_top

write_db $build/5_2_detail_route.odb
