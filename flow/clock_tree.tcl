set stage_input $::env(BUILD_DIR)/3_3_detail_place.odb
set stage_corners {slow fast}
source $::env(FLOW_DIR)/open.tcl
read_modes
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The legalizer keeps the tree's buffers out of every region, which more than doubled the tree's depth and wire.
# The regions served the placement, so they are taken down here; the channels come back after the tree with
# their cells and the tree's buffers that stand in them.
set channels {}
foreach region [$block getRegions] {
    if {[string match channel_* [$region getName]]} {
        set box [lindex [$region getBoundaries] 0]
        set members [lmap inst [[lindex [$region getGroups] 0] getInsts] {$inst getName}]
        dict set channels [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $members]
    }
}
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# macro clock pins stay off the tree, which is built for the registers alone
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm A_CLK]
        lappend macro_clocks $iterm
        $iterm disconnect
    }
}

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# In shift one test clock drives both trees, so the apb tree is delayed at its root to the core registers' mean
# arrival. Paths between the domains then need no hold padding in that mode; in the functional mode the clocks are
# asynchronous and the delay changes no budget.
proc mean_arrival {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set core_mean [mean_arrival clk_core]
set apb_mean [mean_arrival pclk]
set delays 0
while {$core_mean - $apb_mean > $clock_match_tolerance} {
    if {[incr delays] > 8} {
        error "the apb tree stays [expr {$core_mean - $apb_mean}] ns ahead after eight delay cells"
    }
    set root [[[$block findBTerm pclk] getNet] getName]
    insert_buffer -buffer_cell $clock_delay_cell -net $root -buffer_name pclk_delay -net_name pclk_delay
    estimate_parasitics -placement
    set apb_mean [mean_arrival pclk]
}
puts [format "clock arrival: core registers %.3f ns, apb registers %.3f ns after %d delay cells" $core_mean $apb_mean $delays]

# channels again
dict for {name entry} $channels {
    lassign $entry llx lly urx ury members
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $llx $lly $urx $ury
    set group [odb::dbGroup_create $region $name]
    foreach member $members {
        $group addInst [$block findInst $member]
    }
    set joined 0
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {[$inst getGroup] eq "NULL" && [string match sg13g2_buf* [[$inst getMaster] getName]] &&
            $x >= $llx && $x < $urx && $y >= $lly && $y < $ury} {
            $group addInst $inst
            incr joined
        }
    }
    puts "$name: [llength $members] cells and $joined tree buffers"
}

# The macros get a branch of their own from the clock's root: a buffer above the column drives a trunk down it,
# and a buffer in each channel drives the clock pins of its two macros. The macros then capture before the
# registers, which covers most of their input hold, and launch their read data early, which the read path needs.
set root_net [[$block findBTerm clk_core] getNet]
set master [[ord::get_db] findMaster $macro_clock_trunk_cell]
set trunk [odb::dbInst_create $block $master macro_clock_trunk_buffer]
set trunk_net [odb::dbNet_create $block macro_clock_trunk]
[$trunk findITerm A] connect $root_net
[$trunk findITerm X] connect $trunk_net
set clock_x [[[lindex $macro_clocks 0] getBBox] xCenter]
$trunk setLocation $clock_x [expr {round(($column_top + $halo_back) * $units) + [[$master getSite] getHeight]}]
$trunk setPlacementStatus PLACED

set master [[ord::get_db] findMaster $macro_clock_channel_cell]
dict for {name entry} $channels {
    set group [$block findGroup $name]
    set pair [string range $name [string length channel_] end]
    set driver [odb::dbInst_create $block $master macro_clock_buffer_$pair]
    set net [odb::dbNet_create $block macro_clock_$pair]
    [$driver findITerm A] connect $trunk_net
    [$driver findITerm X] connect $net
    set pins {}
    foreach iterm $macro_clocks {
        set box [$iterm getBBox]
        if {[$box yCenter] >= [lindex $entry 1] - $units * 5 && [$box yCenter] <= [lindex $entry 3] + $units * 5} {
            $iterm connect $net
            lappend pins [$box yCenter]
        }
    }
    if {[llength $pins] != 2} {
        error "$name faces [llength $pins] macro clock pins"
    }
    $driver setLocation $clock_x [expr {([lindex $entry 1] + [lindex $entry 3]) / 2}]
    $driver setPlacementStatus PLACED
    $group addInst $driver
}
foreach iterm $macro_clocks {
    if {[$iterm getNet] eq "NULL"} {
        error "[[$iterm getInst] getName] faces no channel"
    }
}

detailed_placement
check_placement -verbose

# the macros' clock against the registers'
estimate_parasitics -placement
set register_arrivals {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend register_arrivals [get_property $pin arrival_max_rise]
    }
}
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
foreach iterm $macro_clocks {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/A_CLK] arrival_max_rise]
    puts [format "%s/A_CLK at %.3f ns, %.3f ns before the registers' mean of %.3f ns" [[$iterm getInst] getName] \
        $arrival [expr {$mean - $arrival}] $mean]
}

write_db $build/4_1_clock_tree.odb
