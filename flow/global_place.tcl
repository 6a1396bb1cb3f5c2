set stage_input $::env(BUILD_DIR)/4_grid.odb
source $::env(FLOW_DIR)/open.tcl
read_sdc $sdc
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top

# a buffer at every input
# scan_en and test_mode are held by the functional constraints, which would leave them without one, so their
# case analysis is lifted for this step alone.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs
set_case_analysis 0 [get_ports {scan_en test_mode}]

# cells of a channel stay in its region
global_placement -timing_driven -density $place_density

# the last timing repair leaves its buffers where it made them, some over the macros; spread them again
global_placement -incremental -density $place_density

# buffers that the timing repair put into a channel serve its cells and join it
set block [ord::get_db_block]
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    set joined 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$inst getGroup] ne "NULL" || ![$master isCore]} {
            continue
        }
        if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            $group addInst $inst
            incr joined
        }
    }
    puts "[$region getName]: $joined buffers joined"
}

write_db $build/5_global_place.odb
