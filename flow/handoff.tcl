set stage_input $::env(BUILD_DIR)/6_final.odb
set stage_corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/open.tcl
set out $::env(HANDOFF_DIR)
set name $::env(CORNER)
set ::clock_tree_built 1

# constraints of both modes as the tree left them
if {$::env(VIEW) eq "constraints"} {
    read_modes
    foreach {mode file} $modes {
        write_sdc -mode $mode -no_timestamp $out/bta_$mode.sdc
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
write_spef $out/bta_$name.spef

# The kit's rules are nominal only. Sign-off times the slow corner at 1.12 times their capacitance and the fast one
# at 0.88 times, so each corner's SPEF gets that factor as its capacitance unit.
set capacitance_unit [dict get {slow 1.12 fast 0.88} $name]
set handle [open $out/bta_$name.spef]
set parasitics [read $handle]
close $handle
if {![regsub -line {^\*C_UNIT 1 PF$} $parasitics "*C_UNIT $capacitance_unit PF" parasitics]} {
    error "bta_$name.spef: no capacitance unit of 1 PF to scale"
}
set handle [open $out/bta_$name.spef w]
puts -nonewline $handle $parasitics
close $handle
unset parasitics
read_spef $out/bta_$name.spef

write_timing_model -library_name bta_$name $out/bta_$name.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# views that do not depend on the corner, written once from the slow session
if {$name eq "slow"} {
    write_abstract_lef $out/bta.lef
    write_verilog $out/bta.v
}
