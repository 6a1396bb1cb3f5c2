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

# channels hold only their own banks' cells
for {set pair 0} {$pair < $macro_pairs} {incr pair} {
    set channel_top [expr {$column_top - $pair * $pair_pitch - $macro_height}]
    set channel_bottom [expr {$channel_top - $channel_height}]
    set region [odb::dbRegion_create $block channel_$pair]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($column_x * $units)}] [expr {round($channel_bottom * $units)}] \
        [expr {round(($column_x + $macro_width) * $units)}] [expr {round($channel_top * $units)}]
    set group [odb::dbGroup_create $region channel_$pair]
    set members 0
    foreach bank [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
        set macro_name [[lindex $banks $bank 1] getName]
        set prefix [join [lrange [split $macro_name .] 0 end-2] .].
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string equal -length [string length $prefix] $prefix $name] || [[$inst getMaster] isBlock]} {
                continue
            }
            set rest [string range $name [string length $prefix] end]
            foreach pattern $channel_members {
                if {[string match $pattern $rest]} {
                    $group addInst $inst
                    incr members
                    break
                }
            }
        }
    }
    puts "channel $pair: rows [format %.2f $channel_bottom] to [format %.2f $channel_top] um, $members member cells"
}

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

# west beams, beam 0 northmost, and east ports, port 0 northmost, along the column
place_along [lreverse $west_pins] $pin_layer_horizontal west $column_bottom $column_top
place_along [lreverse $east_pins] $pin_layer_horizontal east $column_bottom $column_top

# clocks and resets in the middle of the north edge, the apb and the strobe in its east part
set middle [expr {$die_width / 2}]
place_along [ports_matching $block $north_middle_pins] $pin_layer_vertical north [expr {$middle - 20}] [expr {$middle + 20}]
place_along [ports_matching $block $north_east_pins] $pin_layer_vertical north [expr {$column_right + $halo_side}] $core_urx

# memory test bus on the west side of the column, its read data and scan on the east side
place_along [ports_matching $block $south_west_pins] $pin_layer_vertical south $core_llx [expr {$column_x - $halo_side}]
place_along [ports_matching $block $south_east_pins] $pin_layer_vertical south [expr {$column_right + $halo_side}] $core_urx

# every port exactly once
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set twice [lsort [lmap name [lsort $placed_pins] {expr {[llength [lsearch -all -exact $placed_pins $name]] > 1 ? $name : [continue]}}]]
set missing [lmap name $ports {expr {$name in $placed_pins ? [continue] : $name}}]
set foreign [lmap name $placed_pins {expr {$name in $ports ? [continue] : $name}}]
if {[llength $twice] || [llength $missing] || [llength $foreign]} {
    error "pins placed twice: [lsort -unique $twice]; without a place: $missing; not ports: $foreign"
}

write_db $build/2_floorplan.odb
