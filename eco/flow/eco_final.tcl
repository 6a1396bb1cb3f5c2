source $::env(BLOCK_DIR)/setup.tcl
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $build/6_3_eco_wired.def
check_placement -verbose

# the router's own checks of the final wiring
detailed_route -check_only -output_drc $build/reports/6_final_drc.rpt
set handle [open $build/reports/6_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
set antennas [check_antennas -report_file $build/reports/6_final_antennas.rpt]
set wiring [check_wiring]
puts "final: $violations routing violations, $antennas antenna violations, $wiring wiring faults"
if {$violations || $antennas || $wiring} {
    error "the wired layout has $violations routing violations, $antennas antenna violations and $wiring wiring faults"
}

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
