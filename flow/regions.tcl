# the channel that a macro's pin edge faces, within a row of the channel's box
proc macro_channel {block inst} {
    set box [$inst getBBox]
    set reach [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach region [$block getRegions] {
        if {![string match channel_* [$region getName]]} {
            continue
        }
        set fence [lindex [$region getBoundaries] 0]
        if {[$box xMin] < [$fence xMax] && [$box xMax] > [$fence xMin] &&
            (abs([$box yMin] - [$fence yMax]) <= $reach || abs([$box yMax] - [$fence yMin]) <= $reach)} {
            return [lindex [$region getGroups] 0]
        }
    }
    return NULL
}

# the group whose region holds a cell's origin
proc group_at {block inst} {
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return [lindex [$region getGroups] 0]
            }
        }
    }
    return NULL
}

# A tie that joins a group from outside its region is first moved to the middle of its loads, within the region.
# The timing repair puts the ties that it adds for macro pins beside the macro's corner, outside the channel, and
# the legalizer would leave them at the channel's end, up to 350 um from their pins.
proc move_to_loads {inst group} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {$other ne $iterm} {
                set box [$other getBBox]
                lappend xs [$box xCenter]
                lappend ys [$box yCenter]
            }
        }
    }
    if {![llength $xs]} {
        return 0
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    if {$group eq "NULL"} {
        $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}]
        return 1
    }
    set best {}
    foreach box [[$group getRegion] getBoundaries] {
        set left [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
        set bottom [expr {min(max($y - $height / 2, [$box yMin]), [$box yMax] - $height)}]
        set distance [expr {abs($left + $width / 2 - $x) + abs($bottom + $height / 2 - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $left $bottom]
        }
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    return 1
}

# Buffers, inverters, ties and delay cells that a step adds join a group, so that they stay with the cells they
# serve: the group of all their loads, or of their macro's channel, where they stand in it or anywhere when
# anywhere is true (a global placement follows); else the group whose region they stand in, if they drive a cell
# of it. Ties always go with their loads. A buffer that stands in a region and drives none of its cells is moved to
# its loads, unless a global placement follows: the fence would hold it at the region's edge, and repair buffers
# of long nets, such as the scan enable trees, were held so at the ends of the channels, where their wires crossed
# the mouths beside the banks' buses.
proc join_by_loads {block anywhere} {
    set macro_group [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macro_group [$inst getName] [macro_channel $block $inst]
        }
    }
    set joined [dict create]
    set moved 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {[$inst getGroup] ne "NULL" || ![regexp {^sg13g2_(buf|inv|tie|dlygate)} $master]} {
                continue
            }
            set groups {}
            set served {}
            set outside 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
                    continue
                }
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && [llength [$net getBTerms]]} {
                    set outside 1
                }
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} {
                        continue
                    }
                    if {[[$cell getMaster] isBlock]} {
                        set group [dict get $macro_group [$cell getName]]
                    } else {
                        set group [$cell getGroup]
                    }
                    if {![$iterm isOutputSignal] || ![$other isInputSignal]} {
                        continue
                    }
                    lappend served $group
                    if {$group eq "NULL"} {
                        set outside 1
                    } elseif {$group ni $groups} {
                        lappend groups $group
                    }
                }
            }
            set here [group_at $block $inst]
            set target NULL
            if {!$outside && [llength $groups] == 1 &&
                ([string match sg13g2_tie* $master] || $anywhere || [lindex $groups 0] eq $here)} {
                set target [lindex $groups 0]
            } elseif {$here ne "NULL" && $here in $served} {
                set target $here
            }
            if {$target ne "NULL"} {
                if {!$anywhere && $target ne $here} {
                    incr moved [move_to_loads $inst $target]
                }
                $target addInst $inst
                dict incr joined [$target getName]
                set changed 1
            }
        }
    }
    set released 0
    if {!$anywhere} {
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] ||
                [$inst getPlacementStatus] ne "PLACED" || [group_at $block $inst] eq "NULL"} {
                continue
            }
            set clock 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set clock 1
                }
            }
            if {!$clock} {
                incr released [move_to_loads $inst NULL]
            }
        }
    }
    foreach name [lsort [dict keys $joined]] {
        puts "$name: [dict get $joined $name] cells joined"
    }
    if {!$anywhere} {
        puts "ties moved to their loads: $moved"
        puts "buffers moved out of regions to their loads: $released"
    }
}
