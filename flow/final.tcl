set stage_input $::env(BUILD_DIR)/5_2_detail_route.odb
set stage_corners {slow fast}
source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]

# the gaps that the decap cells left take fill cells alone: placed after routing, the kit's decap cells break rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

# the router's own checks of the final wiring
detailed_route -check_only -output_drc $build/reports/6_final_drc.rpt
set handle [open $build/reports/6_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
set antennas [check_antennas -report_file $build/reports/6_final_antennas.rpt]
set wiring [check_wiring]
puts "final: $violations routing violations, $antennas antenna violations, $wiring wiring faults"

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
