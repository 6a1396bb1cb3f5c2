set stage_input $::env(TIMED_DIR)/6_final.odb
set stage_corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/open.tcl
set corner $::env(CORNER)
set level $::env(TIMED_LEVEL)
set ::clock_tree_built 1

# A scene for each mode at the session's corner. The flow's read_modes is not used: with one corner its first
# define_scene replaces the default scene, which leaves the first mode untimed.
foreach {mode file} $modes {
    set_mode $mode
    read_sdc $file
}
foreach {mode file} $modes {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
}

# the port, register and spare flop of the change, by the edit's record
set handle [open $build/reports/eco_touched.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {^(port|register|flop) (\S+)} $line -> kind name]} {
        set record($kind) $name
    }
}
close $handle

# parasitics as the hand-off extracts them: the kit's nominal rules, with sign-off's capacitance factor of the corner
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set spef $build/eco_timing_${level}_$corner.spef
write_spef $spef
set handle [open $spef]
set parasitics [read $handle]
close $handle
set capacitance_unit [dict get {slow 1.12 fast 0.88} $corner]
if {![regsub -line {^\*C_UNIT 1 PF$} $parasitics "*C_UNIT $capacitance_unit PF" parasitics]} {
    error "$spef: no capacitance unit of 1 PF to scale"
}
set handle [open $spef w]
puts -nonewline $handle $parasitics
close $handle
unset parasitics
read_spef $spef

# setup at the slow corner, hold at the fast one
set delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $delay]
set port [get_ports $record(port)]
set paths [list \
    "$record(port) to the register's D" [list -from $port -to [get_pins $record(register)/D]] \
    "$record(port) to the spare flop's D" [list -from $port -to [get_pins $record(flop)/D]] \
    "spare flop to the register's D" [list -from [get_pins $record(flop)/CLK] -to [get_pins $record(register)/D]] \
    "register to its loads" [list -from [get_pins $record(register)/CLK]]]

set summary $build/reports/eco_timing_${level}_$corner.txt
set report $build/reports/eco_timing_${level}_$corner.rpt
file delete -force $report
set handle [open $summary w]
puts $handle "# strobe input paths of $level at the $corner corner ($check), written by flow/eco_timing.tcl"
puts $handle [format "%-6s %-36s %9s" mode path "slack ns"]
foreach {mode file} $modes {
    foreach {name arguments} $paths {
        set ends [find_timing_paths {*}$arguments -path_delay $delay -scenes ${mode}_$corner]
        if {![llength $ends]} {
            puts $handle [format "%-6s %-36s %9s" $mode $name "no path"]
            continue
        }
        puts $handle [format "%-6s %-36s %9.3f" $mode $name [get_property [lindex $ends 0] slack]]
        set out [open $report a]
        puts $out "mode $mode, $name"
        close $out
        report_checks {*}$arguments -path_delay $delay -scenes ${mode}_$corner -fields {slew capacitance input_pin} \
            -digits 3 >> $report
    }
}
close $handle
puts [exec cat $summary]
