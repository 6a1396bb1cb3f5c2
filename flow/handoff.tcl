set stage_input $::env(BUILD_DIR)/6_final.odb
set stage_corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/open.tcl
set out $::env(HANDOFF_DIR)
set name $::env(CORNER)
set cell $::env(CELL)
set ::clock_tree_built 1

# The level's cell name replaces the RTL top's in a written view: the library name, the cell or module and the design
# line, so that the views of both levels can stand in one library.
proc rename_view {file pattern} {
    global design cell
    if {$cell eq $design} {
        return
    }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set count [regsub -all -line $pattern $text "\\1$cell\\2" text]
    if {!$count} {
        error "$file: no $design to rename to $cell"
    }
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
    puts "$file: $count names of $design as $cell"
}

# constraints of both modes as the tree left them
if {$::env(VIEW) eq "constraints"} {
    read_modes
    foreach {mode file} $modes {
        write_sdc -mode $mode -no_timestamp $out/${cell}_$mode.sdc
        rename_view $out/${cell}_$mode.sdc "^(current_design )${design}()\$"
    }
    exit
}

# The timing model counts from ideal drivers: a driving cell of this block's constraints would enter every arc and
# hide hold at the top, so the functional constraints are read here without their set_driving_cell.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $sdc

# parasitics of the routed layout, from the kit's nominal rules
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/${cell}_$name.spef

# The kit's rules are nominal only. Sign-off times the slow corner at 1.12 times their capacitance and the fast one
# at 0.88 times, so each corner's SPEF gets that factor as its capacitance unit.
set capacitance_unit [dict get {slow 1.12 fast 0.88} $name]
set handle [open $out/${cell}_$name.spef]
set parasitics [read $handle]
close $handle
if {![regsub -line {^\*C_UNIT 1 PF$} $parasitics "*C_UNIT $capacitance_unit PF" parasitics]} {
    error "${cell}_$name.spef: no capacitance unit of 1 PF to scale"
}
set handle [open $out/${cell}_$name.spef w]
puts -nonewline $handle $parasitics
close $handle
unset parasitics
read_spef $out/${cell}_$name.spef

write_timing_model -library_name ${cell}_$name $out/${cell}_$name.lib
rename_view $out/${cell}_$name.lib "^(\\s*cell\\s*\\(\"?)${design}(\"?\\))"
rename_view $out/${cell}_$name.spef "^(\\*DESIGN \")${design}(\")\$"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# views that do not depend on the corner, written once from the slow session
if {$name eq "slow"} {
    write_abstract_lef $out/$cell.lef
    rename_view $out/$cell.lef "^((?:MACRO|END|  FOREIGN) )${design}((?: 0 0 ;)?)\$"
    write_verilog $out/$cell.v
    rename_view $out/$cell.v "^(module )${design}( )"
}
