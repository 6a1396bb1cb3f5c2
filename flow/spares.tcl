# Spare cells for metal-only changes, placed and fixed before the other cells. Each cluster holds one cell of
# every gate kind, its scan flops behind a clock gate of their own, and the tie cells of all their inputs.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the macro column with its halos; the standard-cell fields lie west, east, north and south of it
set column {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set edges [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    if {![llength $column]} {
        set column $edges
    } else {
        set column [list [expr {min([lindex $column 0], [lindex $edges 0])}] [expr {min([lindex $column 1], [lindex $edges 1])}] \
            [expr {max([lindex $column 2], [lindex $edges 2])}] [expr {max([lindex $column 3], [lindex $edges 3])}]]
    }
}
lassign $column column_llx column_lly column_urx column_ury
set fields [list \
    west [list [$core xMin] [$core yMin] $column_llx [$core yMax]] \
    east [list $column_urx [$core yMin] [$core xMax] [$core yMax]] \
    north [list $column_llx $column_ury $column_urx [$core yMax]] \
    south [list $column_llx [$core yMin] $column_urx $column_lly]]

# the fewest clusters in a regular grid of a field that bring each point of it within the reach of one
proc field_grid {width height reach} {
    set best {}
    for {set columns 1} {$columns <= 64} {incr columns} {
        set half_x [expr {$width / (2.0 * $columns)}]
        if {$half_x >= $reach} {
            continue
        }
        set rows [expr {max(1, int(ceil($height / (2.0 * sqrt($reach ** 2 - $half_x ** 2)))))}]
        set farthest [expr {hypot($half_x, $height / (2.0 * $rows))}]
        set count [expr {$columns * $rows}]
        if {![llength $best] || $count < [lindex $best 0] ||
            ($count == [lindex $best 0] && $farthest < [lindex $best 3])} {
            set best [list $count $columns $rows $farthest]
        }
    }
    return [lrange $best 1 end]
}

set points {}
set reach [expr {$spare_reach * $units}]
foreach {name box} $fields {
    lassign $box llx lly urx ury
    if {$urx - $llx < 10 * $units || $ury - $lly < 10 * $units} {
        continue
    }
    lassign [field_grid [expr {$urx - $llx}] [expr {$ury - $lly}] $reach] columns rows farthest
    set pitch_x [expr {($urx - $llx) / double($columns)}]
    set pitch_y [expr {($ury - $lly) / double($rows)}]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$llx + ($column + 0.5) * $pitch_x}] [expr {$lly + ($row + 0.5) * $pitch_y}]]
        }
    }
    puts [format "spare field %s: %d by %d clusters at a pitch of %.1f by %.1f um, farthest point %.1f um" \
        $name $columns $rows [expr {$pitch_x / $units}] [expr {$pitch_y / $units}] [expr {$farthest / $units}]]
}

# Places where no cluster may stand: the regions of the channels, the mouths and other packed units, every
# placed cell, and the supply wires above Metal1 with the via stacks under them, so that a later change can still
# reach each spare pin on Metal2. The side edges of every region box count as taken lines, so that no part of a
# cluster stands across two boxes.
set taken {}
foreach region [$block getRegions] {
    foreach pattern $spare_keep_out_regions {
        if {[string match $pattern [$region getName]]} {
            foreach box [$region getBoundaries] {
                lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        foreach x [list [$box xMin] [$box xMax]] {
            lappend taken [list $x [$box yMin] $x [$box yMax]]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set clearance [expr {round($spare_grid_clearance * $units)}]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] eq "Metal1"} {
                continue
            }
            lappend taken [list [expr {[$box xMin] - $clearance}] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
        }
    }
}

# the free spans of a row, as x ranges, between the places taken
proc free_spans {row taken} {
    set box [$row getBBox]
    set blocked {}
    foreach area $taken {
        lassign $area llx lly urx ury
        if {$lly < [$box yMax] && $ury > [$box yMin] && $llx < [$box xMax] && $urx > [$box xMin]} {
            lappend blocked [list $llx $urx]
        }
    }
    set spans {}
    set start [$box xMin]
    foreach range [lsort -integer -index 0 $blocked] {
        lassign $range llx urx
        if {$llx > $start} {
            lappend spans [list $start $llx]
        }
        set start [expr {max($start, $urx)}]
    }
    if {$start < [$box xMax]} {
        lappend spans [list $start [$box xMax]]
    }
    return $spans
}

# the row and left edge on the sites of that row nearest to a point where a cluster of a width fits
proc nearest_place {block point width taken} {
    lassign $point x y
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dy [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {[llength $best] && $dy >= [lindex $best 0]} {
            continue
        }
        set site [[$row getSite] getWidth]
        foreach span [free_spans $row $taken] {
            lassign $span start end
            set first [expr {[$box xMin] + int(ceil(($start - [$box xMin]) / double($site))) * $site}]
            set last [expr {[$box xMin] + int(floor(($end - $width - [$box xMin]) / double($site))) * $site}]
            if {$last < $first} {
                continue
            }
            set left [expr {[$box xMin] + round(($x - $width / 2.0 - [$box xMin]) / double($site)) * $site}]
            set left [expr {min(max($left, $first), $last)}]
            set distance [expr {$dy + abs($left + $width / 2.0 - $x)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $row $left]
            }
        }
    }
    return [lrange $best 1 end]
}

# Every input is tied, with at most the fanout limit on each tie. A gate input takes whichever tie has the fewest
# loads, the flop's data and reset their idle values, and the clock gate's enable the level that the settings give.
set clock [[$block findBTerm $spare_clock_port] getNet]
set scan_enable [$block findNet $spare_scan_enable]
if {$clock eq "NULL" || $scan_enable eq "NULL"} {
    error "no net on $spare_clock_port or $spare_scan_enable"
}
set tie_pins {}
foreach {value master} [list low $spare_tie_low high $spare_tie_high] {
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            dict set tie_pins $value [$mterm getName]
        }
    }
}

proc tie_input {cluster iterm value} {
    global block db ties tie_pins spare_tie_low spare_tie_high fanout_limit
    set choice {}
    foreach tie $ties {
        lassign $tie inst net tie_value
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads < $fanout_limit && ($value eq "any" || $value eq $tie_value) &&
            (![llength $choice] || $loads < [lindex $choice 0])} {
            set choice [list $loads $net]
        }
    }
    if {[llength $choice]} {
        $iterm connect [lindex $choice 1]
        return
    }
    set tie_value [expr {$value eq "high" ? "high" : "low"}]
    set master [expr {$tie_value eq "high" ? $spare_tie_high : $spare_tie_low}]
    set index [llength $ties]
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_tie_${tie_value}_$index]
    set net [odb::dbNet_create $block spare_${cluster}_${tie_value}_$index]
    [$inst findITerm [dict get $tie_pins $tie_value]] connect $net
    lappend ties [list $inst $net $tie_value]
    $iterm connect $net
}

proc signal_inputs {inst} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

set cluster 0
set spare_area 0
foreach point $points {
    set ties {}

    set gate [odb::dbInst_create $block [$db findMaster $spare_clock_gate] spare_${cluster}_clock_gate]
    set gated [odb::dbNet_create $block spare_${cluster}_clock]
    [$gate findITerm CLK] connect $clock
    [$gate findITerm SCE] connect $scan_enable
    [$gate findITerm GCLK] connect $gated
    tie_input $cluster [$gate findITerm GATE] $spare_clock_enable

    set flops {}
    for {set index 0} {$index < $spare_flops} {incr index} {
        set flop [odb::dbInst_create $block [$db findMaster $spare_flop] spare_${cluster}_flop_$index]
        [$flop findITerm CLK] connect $gated
        [$flop findITerm SCE] connect $scan_enable
        tie_input $cluster [$flop findITerm D] low
        tie_input $cluster [$flop findITerm RESET_B] high
        lappend flops $flop
    }

    set gates {}
    foreach {kind master} $spare_gates {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_$kind]
        foreach iterm [signal_inputs $inst] {
            tie_input $cluster $iterm any
        }
        lappend gates $inst
    }

    # The ties with the gates, the clock gate and each flop take the free places nearest to the cluster's point, in
    # the same row or the next ones. A whole cluster is wider than the room between two supply stripes.
    set parts [list [concat [lmap tie $ties {lindex $tie 0}] $gates] [list $gate]]
    foreach flop $flops {
        lappend parts [list $flop]
    }
    set cells {}
    foreach part $parts {
        set width 0
        foreach inst $part {
            incr width [[$inst getMaster] getWidth]
        }
        lassign [nearest_place $block $point $width $taken] row left
        if {$row eq ""} {
            error "no room for spare cluster $cluster near [lmap value $point {expr {$value / $units}}] um"
        }
        set bottom [[$row getBBox] yMin]
        set x $left
        foreach inst $part {
            $inst setOrient [$row getOrient]
            $inst setLocation $x $bottom
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
            set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
            lappend cells $inst
        }
        lappend taken [list $left $bottom $x [[$row getBBox] yMax]]
    }

    # The steps may size, remove or rebuild cells that were put in by hand, so the gates, the ties and their nets
    # are kept by dont_touch. The clock gate and the flops stay free, because the tree builder rewires their clock
    # pins and stops on a kept cell; the scan chains give the flops loads.
    foreach inst [concat [lmap tie $ties {lindex $tie 0}] $gates] {
        $inst setDoNotTouch 1
    }
    foreach tie $ties {
        [lindex $tie 1] setDoNotTouch 1
    }

    # a cell in a field's region joins that region's group, since a fence admits only its own cells
    set joined {}
    foreach inst $cells {
        set group [group_at $block $inst]
        if {$group ne "NULL"} {
            $group addInst $inst
            lappend joined [$group getName]
        }
    }
    lassign [[lindex $cells 0] getLocation] x y
    puts [format "spare cluster %d: %d cells at %.2f %.2f um%s" $cluster [llength $cells] [expr {$x / double($units)}] \
        [expr {$y / double($units)}] [expr {[llength $joined] ? " in [join [lsort -unique $joined] { and }]" : ""}]]
    incr cluster
}
puts [format "spare cells: %d clusters, %.1f um2" $cluster [expr {$spare_area / double($units) ** 2}]]
