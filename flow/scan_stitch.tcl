set stage_input $::env(BUILD_DIR)/3_1_global_place.odb
source $::env(FLOW_DIR)/open.tcl
read_sdc $sdc
set block [ord::get_db_block]
set scan_masters [lmap {plain scan} $scan_twins {set scan}]

# scan flops by the clock that shifts them
set core_flops {}
set apb_flops {}
foreach clock {clk_core pclk} {
    foreach cell [all_registers -clock $clock -rise_clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[[$inst getMaster] getName] ni $scan_masters} {
            continue
        }
        if {$clock eq "clk_core"} {
            lappend core_flops $inst
        } else {
            lappend apb_flops $inst
        }
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
        incr scan_flops
    }
}
if {[llength $core_flops] + [llength $apb_flops] != $scan_flops} {
    error "of $scan_flops scan flops, [llength $core_flops] shift on clk_core and [llength $apb_flops] on pclk"
}

# order by location: a snake over bands of rows, west to east and back
set band [expr {8 * 3.78 * [$block getDbUnitsPerMicron]}]
proc snake {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# chains of balanced length, cut from the snake; chain $scan_apb_chain takes the pclk flops
set core_chains [expr {$scan_chains - 1}]
set ordered [snake $core_flops $band]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $ordered] / $core_chains}]
    set last [expr {($chain + 1) * [llength $ordered] / $core_chains - 1}]
    lappend chains [lrange $ordered $first $last]
}
set chains [linsert $chains $scan_apb_chain [snake $apb_flops $band]]

# a chain never ends on a synchronizer's first stage, whose output would then reach a port
proc never_last {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            return 1
        }
    }
    return 0
}

set port_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_[$inst getId]]
        $q connect $net
    }
    return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    set end [expr {[llength $flops] - 1}]
    while {$end > 0 && [never_last [lindex $flops $end] $scan_never_last]} {
        incr end -1
    }
    if {$end < [llength $flops] - 1} {
        set flops [concat [lrange $flops 0 $end-1] [lrange $flops $end+1 end] [list [lindex $flops $end]]]
    }

    # scan_in to the first flop through a buffer at the port, which the port buffering before the chains left out
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $port_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $port_buffers 0]] scan_in_buffer_$chain]
    set net [odb::dbNet_create $block scan_in_chain_$chain]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    set pin [$scan_in getBBox]
    $buffer setLocation [$pin xMin] [expr {[[$block getCoreArea] yMin]}]
    $buffer setPlacementStatus PLACED
    set previous ""
    foreach inst $flops {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect [expr {$previous eq "" ? $net : [output_net $block $previous]}]
        set previous $inst
    }

    # the last flop drives scan_out through the port's buffer, which the tie fed until now
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_out getNet]
    set port_buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $port_buffers} {
            set port_buffer [$iterm getInst]
        }
    }
    if {$port_buffer eq ""} {
        set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $port_buffers 0]] scan_out_buffer_$chain]
        $scan_out disconnect
        [$port_buffer findITerm X] connect $port_net
        $scan_out connect $port_net
    }
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect [output_net $block $previous]
    puts "chain $chain: [llength $flops] flops, last [$previous getName]"
}

# no scan data input left open
set open {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters && [[$inst findITerm SCD] getNet] eq "NULL"} {
        lappend open [$inst getName]
    }
}
if {[llength $open]} {
    error "scan flops outside every chain: [llength $open], such as [lrange $open 0 4]"
}

# with the chains stitched, every endpoint of both modes must be timed
source $::env(FLOW_DIR)/checks.tcl
check_constraints

write_db $build/3_2_scan_stitch.odb
