set stage_input $::env(BUILD_DIR)/3_3_detail_place.odb
source $::env(FLOW_DIR)/open.tcl
read_sdc $sdc
set block [ord::get_db_block]
set report $build/reports/3_place.rpt

# timing at the slow corner from placement wires
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
estimate_parasitics -placement
with_output_to_variable setup_slack {report_worst_slack -max -digits 3}
with_output_to_variable hold_slack {report_worst_slack -min -digits 3}
with_output_to_variable setup_tns {report_tns -digits 3}
set worst [lrange [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack] 0 4]
with_output_to_variable paths {sta::report_path_ends $worst}

set handle [open $report w]
puts $handle "placed timing, slow corner, 5% derate, 0.25 ns setup uncertainty, ideal clocks"
puts $handle "setup [string trim $setup_slack]"
puts $handle "hold [string trim $hold_slack]"
puts $handle "setup [string trim $setup_tns]"
puts $handle ""
puts $handle $paths
close $handle

# regions, their boxes and the density of their rows
set units [$block getDbUnitsPerMicron]
set handle [open $build/reports/3_regions.txt w]
foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    set row_area 0.0
    foreach box $boxes {
        foreach row [$block getRows] {
            set overlap [[$row getBBox] intersect [$box getBox]]
            if {[$overlap xMax] > [$overlap xMin] && [$overlap yMax] > [$overlap yMin]} {
                set row_area [expr {$row_area + double([$overlap dx]) * [$overlap dy]}]
            }
        }
    }
    set cell_area 0.0
    set cells 0
    foreach inst [[lindex [$region getGroups] 0] getInsts] {
        set cell_area [expr {$cell_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        incr cells
    }
    set line [format "%s %d %.1f %.1f" [$region getName] $cells [expr {$cell_area / $units / $units}] [expr {$row_area / $units / $units}]]
    foreach box $boxes {
        append line [format " %.2f %.2f %.2f %.2f" [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
            [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
    puts $handle $line
}
close $handle

# global routing, with its overflow marked where it stays
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $build/reports/3_congestion.rpt
global_route -allow_congestion -congestion_report_file $build/reports/3_congestion.rpt -verbose
if {![file exists $build/reports/3_congestion.rpt]} {
    set handle [open $build/reports/3_congestion.rpt w]
    puts $handle "no overflow"
    close $handle
}
