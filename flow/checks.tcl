# Stage checks that stop the flow. Each gathers its faults and fails with them.

# every supply pin of every cell and macro is on the supply net of its kind
proc check_supplies {block} {
    set faults {}
    set joined 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            } else {
                incr joined
            }
        }
    }
    if {[llength $faults]} {
        error "unconnected supply pins: [llength $faults], such as [lrange $faults 0 4]"
    }
    puts "supply pins connected: $joined"
}

# every macro lies inside the core, on the manufacturing grid, clear of the others, and is fixed in place
proc check_macros {block} {
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "[$inst getName] outside the core"
        }
        if {$x % $grid || $y % $grid} {
            lappend faults "[$inst getName] off the grid of $grid"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "[$inst getName] [$inst getPlacementStatus]"
        }
        foreach other $macros {
            set rect [$other getBBox]
            if {$other ne $inst && [$rect xMax] > [$box xMin] && [$rect xMin] < [$box xMax] &&
                [$rect yMax] > [$box yMin] && [$rect yMin] < [$box yMax]} {
                lappend faults "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "illegal macro placement: [join $faults {; }]"
    }
    puts "macros placed legally: [llength $macros]"
}

# In each mode every constraint matches something and check_setup finds no gap: no unconstrained endpoint, no port
# without a delay, no unclocked register.
proc check_constraints {} {
    global modes
    set faults {}
    set first 1
    foreach {mode file} $modes {
        if {$first} {
            set_mode $mode
            with_output_to_variable text {read_sdc $file}
            set first 0
        } else {
            with_output_to_variable text {read_sdc -mode $mode $file}
            set_mode $mode
        }
        foreach line [split $text \n] {
            if {[regexp {not found|does nothing|matches nothing|matched nothing} $line]} {
                lappend faults "$mode: $line"
            }
        }
        with_output_to_variable text {check_setup -verbose}
        foreach line [split $text \n] {
            if {[string match Warning:* $line]} {
                lappend faults "$mode: $line"
            }
        }
    }
    set_mode [lindex $modes 0]
    if {[llength $faults]} {
        error "constraints: [join $faults {; }]"
    }
    puts "constraints of [llength [dict keys $modes]] modes: every one matches and every endpoint is timed"
}
