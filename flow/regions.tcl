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

# Buffers, inverters, ties and delay cells that a step adds join a group, so that they stay with the cells they
# serve: the group of all their loads, or of their macro's channel, where they stand in it or anywhere when
# anywhere is true (a global placement follows); else the group whose region they stand in, if they drive or are
# driven from it. Ties always go with their loads.
proc join_by_loads {block anywhere} {
    set macro_group [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macro_group [$inst getName] [macro_channel $block $inst]
        }
    }
    set joined [dict create]
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {[$inst getGroup] ne "NULL" || ![regexp {^sg13g2_(buf|inv|tie|dlygate)} $master]} {
                continue
            }
            set groups {}
            set neighbours {}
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
                    lappend neighbours $group
                    if {![$iterm isOutputSignal] || ![$other isInputSignal]} {
                        continue
                    }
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
            } elseif {$here ne "NULL" && $here in $neighbours} {
                set target $here
            }
            if {$target ne "NULL"} {
                $target addInst $inst
                dict incr joined [$target getName]
                set changed 1
            }
        }
    }
    foreach name [lsort [dict keys $joined]] {
        puts "$name: [dict get $joined $name] cells joined"
    }
}
