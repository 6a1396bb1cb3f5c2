set stage_input $::env(BUILD_DIR)/2_3_grid.odb
source $::env(FLOW_DIR)/open.tcl
read_sdc $sdc
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
source $::env(FLOW_DIR)/regions.tcl

# spare cells, fixed on their grid before the other cells are placed
source $::env(FLOW_DIR)/spares.tcl

# a buffer at every port
# scan_en and test_mode are held by the functional constraints, which would leave them without one, so their
# case analysis is lifted for this step alone.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
set_case_analysis 0 [get_ports {scan_en test_mode}]

# read-data registers at their macro pins
# Each bit's register stands in one of the two rows next to its macro's pin edge, under its A_DOUT pin, even bits
# nearest, so that the read bus leaves the macro as registered wires and the channel's east end keeps its tracks.
set block [ord::get_db_block]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set held 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set name [string map {\\ {}} [$macro getName]]
    set prefix [join [lrange [split $name .] 0 end-2] .].
    set box [$macro getBBox]
    set downward [expr {[[[$macro findITerm {A_DOUT[0]}] getBBox] yCenter] < [$box yCenter]}]
    set halo [expr {round($halo_pin * [$block getDbUnitsPerMicron])}]
    set near {}
    foreach row $rows {
        set rect [$row getBBox]
        if {[$rect xMin] > [$box xMin] || [$rect xMax] < [$box xMax]} {
            continue
        }
        if {$downward && [$rect yMax] <= [$box yMin] - $halo && [$rect yMax] > [$box yMin] - $halo - 3 * $row_height} {
            lappend near [list [expr {[$box yMin] - [$rect yMax]}] $row]
        } elseif {!$downward && [$rect yMin] >= [$box yMax] + $halo && [$rect yMin] < [$box yMax] + $halo + 3 * $row_height} {
            lappend near [list [expr {[$rect yMin] - [$box yMax]}] $row]
        }
    }
    set near [lmap entry [lsort -integer -index 0 $near] {lindex $entry 1}]
    if {[llength $near] < 2} {
        error "fewer than two rows along the pins of $name"
    }
    foreach inst [$block getInsts] {
        set cell [string map {\\ {}} [$inst getName]]
        if {![string equal -length [string length $prefix] $prefix $cell] ||
            ![regexp {^read_data\[([0-9]+)\]} [string range $cell [string length $prefix] end] -> bit]} {
            continue
        }
        set row [lindex $near [expr {$bit % 2}]]
        set pin [[$macro findITerm "A_DOUT\[$bit\]"] getBBox]
        set origin [[$row getBBox] xMin]
        set x [expr {$origin + round(([$pin xCenter] - [[$inst getMaster] getWidth] / 2 - $origin) / double($site_width)) * $site_width}]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        incr held
    }
}
puts "read-data registers at their pins: $held"

# the placer's seed from PLACE_SEED, else the placer's own
set seed_option {}
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
    set seed_option [list -random_seed $::env(PLACE_SEED)]
}

# cells of a region stay in its boxes, and buffers join the region of their loads
join_by_loads [ord::get_db_block] 1
global_placement -timing_driven -density $place_density {*}$seed_option

# The timing repair leaves its buffers where it made them, some over the macros, so they join their regions and
# all are spread again. The spreading goes on to a low overflow, because the cells that stay over a macro or in
# another unit's region are moved far by the legalizer.
join_by_loads [ord::get_db_block] 1
global_placement -incremental -density $place_density -overflow $place_final_overflow {*}$seed_option

# the cells that the repair added take their supplies
global_connect
source $::env(FLOW_DIR)/checks.tcl
check_supplies [ord::get_db_block]
check_macros [ord::get_db_block]

write_db $build/3_1_global_place.odb
