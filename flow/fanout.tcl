# The setup repair can rebuild a buffer tree in the shift mode without the fanout limit, as it did on the scan
# enable at 16 beams. The loads farthest from such a driver move behind a new buffer at their centre. A new buffer
# can itself take more loads than the limit, so the splits repeat until no driver is over it.
proc split_fanout {limit buffer_cell} {
    for {set pass 1} {$pass <= 8} {incr pass} {
        if {[split_fanout_pass $limit $buffer_cell] == 0} {
            return
        }
    }
    error "fanout still over $limit after 8 passes of splits"
}

proc split_fanout_pass {limit buffer_cell} {
    set block [ord::get_db_block]
    set inserted 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isCore]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
            set count [expr {[llength $loads] + [llength [$net getBTerms]]}]
            if {$count <= $limit} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set by_distance [lsort -real -index 0 [lmap load $loads {
                lassign [$load getAvgXY] found load_x load_y
                list [expr {abs($load_x - $x) + abs($load_y - $y)}] $load $load_x $load_y
            }]]
            set moved [lrange $by_distance end-[expr {$count - $limit}] end]
            set units [$block getDbUnitsPerMicron]
            set sum_x 0.0
            set sum_y 0.0
            set pins {}
            foreach entry $moved {
                lassign $entry distance load load_x load_y
                set sum_x [expr {$sum_x + $load_x}]
                set sum_y [expr {$sum_y + $load_y}]
                set load_name [string map {\\ {}} [[$load getInst] getName]]
                lappend pins [get_pins $load_name/[[$load getMTerm] getName]]
            }
            set location [list [expr {$sum_x / [llength $moved] / $units}] [expr {$sum_y / [llength $moved] / $units}]]
            insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location -buffer_name fanout_split \
                -net_name fanout_split
            puts "[$inst getName]/[[$iterm getMTerm] getName]: fanout $count, [llength $moved] loads behind a new buffer"
            incr inserted
        }
    }
    puts "fanout splits: $inserted"
    return $inserted
}
