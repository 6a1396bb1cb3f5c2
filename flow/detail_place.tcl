set stage_input $::env(BUILD_DIR)/3_2_scan_stitch.odb
source $::env(FLOW_DIR)/open.tcl
read_sdc $sdc
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
estimate_parasitics -placement

# buffer trees for scan enable and the other wide nets
# scan_en is held at 0 by the functional constraints, which would leave it unbuffered, so its case analysis is
# lifted for this repair alone.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# the new buffers stay with the regions that they serve
source $::env(FLOW_DIR)/regions.tcl
join_by_loads [ord::get_db_block] 0
detailed_placement
check_placement -verbose
global_connect
source $::env(FLOW_DIR)/checks.tcl
check_supplies [ord::get_db_block]

write_db $build/3_3_detail_place.odb
write_def $build/3_3_detail_place.def
write_verilog $build/3_3_detail_place.v
