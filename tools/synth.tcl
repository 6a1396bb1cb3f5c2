set platform $env(PLATFORM_DIR)
set kit $env(KIT_LIB_DIR)
set out $env(SYNTH_OUT)
set_thread_count $env(THREADS)

# libraries, slow corner, macro last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# plain flops only; the flow swaps every flop for its scan twin
set_dont_use $env(SYNTH_DONT_USE)

# registers as written
# Registers keep their names and are not joined, so that the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module keeps its borders and cells carry its path, so that the floorplan finds each bank's, beam's and
# port's cells by name. Logic moved across a border would be placed with neither unit.
set_keep_hierarchy -all -in_place

# sources
set options {}
foreach define $env(SYNTH_DEFINES) {
    lappend options -define $define
}
read_rtl -top $env(TOP) -ignore_assertions {*}$options {*}$env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# instantiated clock gates stay, also where their enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

synthesize -effort high -stages $out/1_synth_stages
report_results
report_cell_usage -flat
write_netlist -flat -paths $out/1_synth.v
