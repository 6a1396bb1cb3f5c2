set stage_input $::env(BUILD_DIR)/1_synth.v
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# die, core and rows
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] -site $site

# tracks on the cells' grid; TopMetal2 belongs to the chip and gets none
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

# macro column, bank 0 at the north
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
        error "macro [$inst getName] names no bank"
    }
    lappend banks [list $bank $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[lsort -integer -unique [lmap entry $banks {lindex $entry 0}]] ne {0 1 2 3 4 5 6 7}} {
    error "expected banks 0 to 7 of $macro_master, found [lmap entry $banks {lindex $entry 0}]"
}

# each pair faces its channel: the upper macro upright, the lower one mirrored
foreach entry $banks {
    lassign $entry bank inst
    set pair [expr {$bank / 2}]
    set pair_top [expr {$column_top - $pair * $pair_pitch}]
    if {$bank % 2 == 0} {
        set y [expr {$pair_top - $macro_height}]
        set orientation R0
        set halo [list $halo_side $halo_pin $halo_side $halo_back]
    } else {
        set y [expr {$pair_top - 2 * $macro_height - $channel_height}]
        set orientation MX
        set halo [list $halo_side $halo_back $halo_side $halo_pin]
    }
    place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst {*}[lmap value $halo {expr {round($value * $units)}}]
}

# rows stay clear of the macros and their halos
cut_rows

# pins
proc ports_matching {block patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $names} {
                regexp {\[([0-9]+)\]$} $name -> index
                lappend found [list [regsub {\[[0-9]+\]$} $name {}] [expr {[info exists index] ? $index : -1}] $name]
                unset -nocomplain index
            }
        }
        foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
            lappend names [lindex $entry 2]
        }
    }
    return $names
}

proc read_pin_order {file} {
    set handle [open $file]
    set names [lsearch -all -inline -not [split [read $handle] \n] {}]
    close $handle
    return $names
}

# spread pins evenly between two points on one edge, in the given order
proc place_along {names layer edge from to} {
    global die_width die_height track_pitch_x track_pitch_y placed_pins
    set count [llength $names]
    set step [expr {($to - $from) / max($count, 1)}]
    set pitch [expr {$edge in {west east} ? $track_pitch_y : $track_pitch_x}]
    set index 0
    foreach name $names {
        set along [expr {round(($from + ($index + 0.5) * $step) / $pitch) * $pitch}]
        switch $edge {
            west {set location [list 0 $along]}
            east {set location [list $die_width $along]}
            north {set location [list $along $die_height]}
            south {set location [list $along 0]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend placed_pins $name
        incr index
    }
}

set placed_pins {}
set column_right [expr {$column_x + $macro_width}]
set west_pins [read_pin_order $::env(PIN_DIR)/west.txt]
set east_pins [read_pin_order $::env(PIN_DIR)/east.txt]

# the band of rows that faces a pair of banks, split halfway across the gaps between pairs
proc pair_band {pair} {
    global column_top column_bottom pair_pitch pair_gap macro_pairs
    set band_top [expr {$pair == 0 ? $column_top : $column_top - $pair * $pair_pitch + $pair_gap / 2}]
    set band_bottom [expr {$pair == $macro_pairs - 1 ? $column_bottom : $column_top - ($pair + 1) * $pair_pitch + $pair_gap / 2}]
    return [list $band_bottom $band_top]
}

# west beams, beam 0 northmost, and east ports, port 0 northmost, along the column
# Spread over the whole column, the pins of a beam at a band's edge can stand in the next band, so a level may
# spread each pair's share of the west pins within the pair's own band.
if {$west_pins_by_band} {
    set band_pins [expr {[llength $west_pins] / $macro_pairs}]
    if {$band_pins * $macro_pairs != [llength $west_pins]} {
        error "[llength $west_pins] west pins do not share out evenly over $macro_pairs bands"
    }
    for {set pair 0} {$pair < $macro_pairs} {incr pair} {
        set names [lrange $west_pins [expr {$pair * $band_pins}] [expr {($pair + 1) * $band_pins - 1}]]
        place_along [lreverse $names] $pin_layer_horizontal west {*}[pair_band $pair]
    }
} else {
    place_along [lreverse $west_pins] $pin_layer_horizontal west $column_bottom $column_top
}
place_along [lreverse $east_pins] $pin_layer_horizontal east $column_bottom $column_top

# clocks and resets in the middle of the north edge, the apb and the strobe in its east part
set middle [expr {$die_width / 2}]
place_along [ports_matching $block $north_middle_pins] $pin_layer_vertical north [expr {$middle - 20}] [expr {$middle + 20}]
place_along [ports_matching $block $north_east_pins] $pin_layer_vertical north [expr {$column_right + $halo_side}] $core_urx

# memory test bus on the west side of the column, its read data and scan on the east side
place_along [ports_matching $block $south_west_pins] $pin_layer_vertical south $core_llx [expr {$column_x - $halo_side}]
place_along [ports_matching $block $south_east_pins] $pin_layer_vertical south [expr {$column_right + $halo_side}] $core_urx

# regions by pair of banks
# The channel is a fence for the banks' own cells, over the side halos of its macros too, so that no other cell
# lands in its mouths. The write-data registers with their multiplexers stand in a box at the channel's west mouth,
# in a band that holds the ingress of the beams whose pins face the pair. The mouth registers stand in a box at the
# channel's east end, and the egress port whose pins face the pair in a strip along the east edge. The placer keeps
# every other cell out of all these regions, so the rows north and south of the column and the rest of the east
# side stay free for the scheduler, crossbar, memory test and registers.

# a region whose boxes are rounded to whole sites and rows; the first box gives its height
proc make_group {block name type boxes} {
    global units core_llx core_lly
    set site [[lindex [$block getRows] 0] getSite]
    set width [expr {[$site getWidth] / double($units)}]
    set height [expr {[$site getHeight] / double($units)}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
        lassign $box llx lly urx ury
        set snapped {}
        foreach x [list $llx $urx] y [list $lly $ury] {
            lappend snapped [expr {round(($core_llx + round(($x - $core_llx) / $width) * $width) * $units)}]
            lappend snapped [expr {round(($core_lly + round(($y - $core_lly) / $height) * $height) * $units)}]
        }
        odb::dbBox_create $region {*}$snapped
    }
    return [odb::dbGroup_create $region $name]
}

# the database keeps the brackets of a name escaped
proc cells_named {block prefix} {
    set cells {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string equal -length [string length $prefix] $prefix $name] && [[$inst getMaster] isCore]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc output_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads [$load getInst]
                }
            }
        }
    }
    return $loads
}

# registers of a unit that match a pattern, with every cell of the unit that feeds them alone
proc register_cone {cells prefix patterns} {
    set cone [dict create]
    foreach inst $cells {
        set name [string range [string map {\\ {}} [$inst getName]] [string length $prefix] end]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict set cone $inst 1
            }
        }
    }
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst $cells {
            if {[dict exists $cone $inst] || [[$inst getMaster] isSequential]} {
                continue
            }
            set loads [output_loads $inst]
            if {[llength $loads] && [llength [lmap load $loads {expr {[dict exists $cone $load] ? [continue] : $load}}]] == 0} {
                dict set cone $inst 1
                set changed 1
            }
        }
    }
    return $cone
}

set west_edge [expr {$column_x - $halo_side}]
set east_edge [expr {$column_right + $halo_side}]
for {set pair 0} {$pair < $macro_pairs} {incr pair} {
    set channel_top [expr {$column_top - $pair * $pair_pitch - $macro_height}]
    set channel_bottom [expr {$channel_top - $channel_height}]
    lassign [pair_band $pair] band_bottom band_top
    set mouth_bottom [expr {$channel_bottom - $mouth_reach}]
    set mouth_top [expr {$channel_top + $mouth_reach}]
    set west_mouth_edge [expr {$west_edge - $west_mouth_width}]
    set channel [make_group $block channel_$pair EXCLUSIVE [list [list $west_edge $channel_bottom $east_edge $channel_top]]]
    make_group $block west_$pair EXCLUSIVE [list [list $core_llx $band_bottom $west_mouth_edge $band_top] \
        [list $west_mouth_edge $mouth_top $west_edge $band_top] [list $west_mouth_edge $band_bottom $west_edge $mouth_bottom]]
    set west [make_group $block west_mouth_$pair EXCLUSIVE [list [list $west_mouth_edge $mouth_bottom $west_edge $mouth_top]]]
    set east [make_group $block east_mouth_$pair EXCLUSIVE \
        [list [list $east_edge $mouth_bottom [expr {$east_edge + $east_mouth_width}] $mouth_top]]]
    make_group $block egress_$pair EXCLUSIVE [list [list [expr {$core_urx - $egress_width}] $band_bottom $core_urx $band_top]]

    foreach bank [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        set macro_name [string map {\\ {}} [[lindex $banks $bank 1] getName]]
        set prefix [join [lrange [split $macro_name .] 0 end-2] .].
        set cells [cells_named $block $prefix]

        set west_cone [register_cone $cells $prefix $west_mouth_registers]
        set east_cone [register_cone $cells $prefix $east_mouth_registers]
        foreach inst $cells {
            if {[dict exists $west_cone $inst]} {
                $west addInst $inst
            } elseif {[dict exists $east_cone $inst]} {
                $east addInst $inst
            } else {
                $channel addInst $inst
            }
        }
    }
    puts "pair $pair: channel [format %.2f $channel_bottom] to [format %.2f $channel_top] um,\
        band [format %.2f $band_bottom] to [format %.2f $band_top] um,\
        [llength [$channel getInsts]] channel, [llength [$west getInsts]] west mouth and [llength [$east getInsts]] east mouth cells"
}

# the configuration crossing in a box of its own by the north-east corner, between the apb registers and the
# scheduler, so that its status counters are not spread between their sources
set crossing [make_group $block crossing EXCLUSIVE [list [list [expr {$east_edge + $east_mouth_width}] \
    [expr {$core_ury - $crossing_height}] [expr {$east_edge + $east_mouth_width + $crossing_width}] $core_ury]]]
foreach inst [cells_named $block $crossing_prefix] {
    $crossing addInst $inst
}
puts "crossing: [llength [$crossing getInsts]] cells"

# the memory-test read multiplexer in a strip of its own beyond the east mouths
# Left to the placer, it stood against the column between the east mouths, and its own wires took about a hundred
# of the vertical tracks along the column's east edge, where the read data leave the channels.
set read_mux_x [expr {$east_edge + $east_mouth_width + $read_mux_gap}]
set read_mux [make_group $block read_mux EXCLUSIVE [list [list $read_mux_x $column_bottom \
    [expr {$read_mux_x + $read_mux_width}] $column_top]]]
dict for {inst member} [register_cone [cells_named $block u_bist.] u_bist. {bist_dout*}] {
    $read_mux addInst $inst
}
puts "read multiplexer: [llength [$read_mux getInsts]] cells"

# the region of a kind that holds the middle of the pins on one edge that a unit's cells connect to
proc pin_band {block cells edge kind} {
    set die [$block getDieArea]
    set heights {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} {
                continue
            }
            foreach bterm [[$iterm getNet] getBTerms] {
                set box [$bterm getBBox]
                if {$edge eq "west" ? [$box xMin] <= [$die xMin] : [$box xMax] >= [$die xMax]} {
                    lappend heights [$box yCenter]
                }
            }
        }
    }
    if {![llength $heights]} {
        error "[[lindex $cells 0] getName] and its unit reach no pin"
    }
    set middle [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {[string match "${kind}_\[0-9\]*" [$region getName]] && $middle >= [$box yMin] && $middle < [$box yMax]} {
            return [lindex [$region getGroups] 0]
        }
    }
    error "no $kind region at [expr {$middle / 1000.0}] um"
}

# each beam's ingress and each egress port in the band of its pins
foreach {prefix edge kind} [list $ingress_prefix west west $egress_prefix east egress] {
    set unit 0
    while {[llength [set cells [cells_named $block [format $prefix $unit]]]]} {
        set group [pin_band $block $cells $edge $kind]
        foreach inst $cells {
            $group addInst $inst
        }
        puts "[format $prefix $unit]: [llength $cells] cells in [$group getName]"
        incr unit
    }
}

# every port exactly once
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set twice [lsort [lmap name [lsort $placed_pins] {expr {[llength [lsearch -all -exact $placed_pins $name]] > 1 ? $name : [continue]}}]]
set missing [lmap name $ports {expr {$name in $placed_pins ? [continue] : $name}}]
set foreign [lmap name $placed_pins {expr {$name in $ports ? [continue] : $name}}]
if {[llength $twice] || [llength $missing] || [llength $foreign]} {
    error "pins placed twice: [lsort -unique $twice]; without a place: $missing; not ports: $foreign"
}

source $::env(FLOW_DIR)/checks.tcl
check_macros $block

write_db $build/2_1_floorplan.odb
