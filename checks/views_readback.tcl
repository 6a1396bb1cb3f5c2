set views $::env(VIEWS_DIR)
set work $::env(WORK_DIR)
set constraints $::env(CONSTRAINTS_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set block $::env(BLOCK)
set top $::env(TOP)
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc finish {} {
    global failures mode corner
    if {$failures} {
        puts "VIEWS READBACK FAIL $mode $corner, $failures failures"
        exit 1
    }
    puts "VIEWS READBACK PASS $mode $corner"
    exit 0
}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# technology, abstract and the model of this corner alone, and the cells of the environment's drivers
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $views/$block.lef
read_liberty $::env(CELL_LIBERTY)
read_liberty $views/${block}_$corner.lib

# every port bit of the final netlist in both views, with its direction
set master [[ord::get_db] findMaster $block]
set model [get_lib_cells -quiet ${block}_$corner/$block]
if {$master eq "NULL" || $model eq ""} {
    fail "no $block in $block.lef or in ${block}_$corner.lib"
    finish
}

# A bus of the Liberty makes all its bits from its type, so a bit whose pin group is gone would still be found by
# the timer: the pin groups are read from the text as well.
set pin_groups {}
foreach {all name} [regexp -all -inline {\mpin\("([^"]+)"\)} [read_file $views/${block}_$corner.lib]] {
    dict set pin_groups $name 1
}

set directions {}
set open_ports {}
foreach line [split [string trim [read_file $work/ports.txt]] \n] {
    lassign $line name direction connection
    dict set directions $name $direction
    if {$connection eq "open"} {
        lappend open_ports $name
    }
    set pin [$master findMTerm $name]
    if {$pin eq "NULL"} {
        fail "$name: no pin in $block.lef"
    } elseif {[string tolower [$pin getIoType]] ne $direction} {
        fail "$name: [string tolower [$pin getIoType]] in $block.lef, $direction in the netlist"
    }
    set port [$model find_liberty_port $name]
    if {$port eq "NULL" || ![dict exists $pin_groups $name]} {
        fail "$name: no pin in ${block}_$corner.lib"
    } elseif {[sta::liberty_port_direction $port] ne $direction} {
        fail "$name: [sta::liberty_port_direction $port] in ${block}_$corner.lib, $direction in the netlist"
    }
}
puts "ports [dict size $directions] port bits of the final netlist checked against $block.lef and ${block}_$corner.lib"
if {![dict size $directions] || $failures} {
    finish
}

# port bits that no arc of the model names
set arc_ports {}
foreach arcs [$model timing_arc_sets] {
    foreach end [list [$arcs from] [$arcs to]] {
        if {$end ne "NULL"} {
            dict set arc_ports [$end name] 1
        }
    }
}
set arcless [lmap name [dict keys $directions] { if {[dict exists $arc_ports $name]} continue; set name }]
puts "note port bits with no arc in the model: [join $arcless]"

read_verilog $work/top.v
link_design ${block}_views_top

# clock periods from the block's constraints
set func_text [read_file $constraints/${block}_func.sdc]
set shift_text [read_file $constraints/${block}_shift.sdc]
if {![regexp -line {^set core_period ([0-9.]+)$} [expr {$mode eq "shift" ? $shift_text : $func_text}] -> core_period]
    || ![regexp -line {^set apb_period ([0-9.]+)$} $func_text -> apb_period]} {
    fail "no core_period or apb_period in the constraints of $mode"
    finish
}

# clocks at the block's pins
if {$mode eq "shift"} {
    # both clock pins carry the one test clock in shift
    create_clock -name clk_core -period $core_period [get_ports {clk_core pclk}]
} else {
    source $constraints/clocks.sdc
}
# The clocks at the block's pins are propagated: with an ideal clock the timer subtracts the model's own clock tree
# path from each arc and check of the block, the earliest one on hold paths.
set_propagated_clock [all_clocks]

# the top's registers, by virtual clocks at the block's mean register arrival
source $work/arrival.tcl
foreach clock [dict keys [dict get $arrival $mode $corner]] {
    set period [expr {$clock eq "pclk" ? $apb_period : $core_period}]
    set latency [dict get $arrival $mode $corner $clock]
    create_clock -name ${clock}_outside -period $period
    set_clock_latency -source $latency [get_clocks ${clock}_outside]
    puts "clock registers outside on $clock at $latency ns"
}

# uncertainty and derates, drivers and loads, and the port budgets of the block's constraints, counted from the
# top's registers
source $constraints/variation.sdc
source $constraints/environment.sdc
proc at_mean_arrival {clock} {
    return [list -clock ${clock}_outside]
}
if {$mode eq "shift"} {
    source $constraints/scan_ports.sdc
} else {
    source $constraints/core_ports.sdc
    source $constraints/apb_ports.sdc
}

# worst slack of each port bit, then of each group
proc worst_slack {port side} {
    set option [expr {[sta::port_direction $port] eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

source $work/groups.tcl
foreach {group patterns} [dict get $groups $mode] {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
        fail "$group: no port matches $patterns"
        continue
    }
    set worst {max {} min {}}
    set untimed {}
    set idle {}
    foreach port $ports {
        set name [get_full_name $port]
        # a port bit that the block leaves unconnected has no arc to time
        if {$name in $open_ports} {
            lappend idle $name
            continue
        }
        foreach side {max min} {
            set slack [worst_slack $port $side]
            if {$slack eq ""} {
                lappend untimed "$name ($side)"
                continue
            }
            if {[dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 0]} {
                dict set worst $side [list $slack $name]
            }
        }
    }
    if {[llength $idle]} {
        puts "note $group: [llength $idle] port bits connected to nothing inside the block, not timed: [join $idle]"
    }
    if {[llength $untimed]} {
        fail "$group: [llength $untimed] port checks with no timed path: [lrange $untimed 0 5]"
    }
    if {[dict get $worst max] eq "" || [dict get $worst min] eq ""} {
        fail "$group: no setup or no hold path"
        continue
    }
    lassign [dict get $worst max] setup setup_port
    lassign [dict get $worst min] hold hold_port
    puts [format "group %s %d %.3f %s %.3f %s" $group [llength $ports] $setup $setup_port $hold $hold_port]
    if {$setup < 0} {
        fail "$group: setup slack [format %.3f $setup] ns at $setup_port"
    }
    if {$hold < 0} {
        fail "$group: hold slack [format %.3f $hold] ns at $hold_port"
    }
}

# the worst paths of each side, for the record
set_cmd_units -time ns
set paths $work/paths_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $paths
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $paths

finish
