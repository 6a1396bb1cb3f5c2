source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/floorplan.tcl
source $::env(OUTLINE)
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_LIB_DIR)
set build $::env(BUILD_DIR)
set_thread_count $thread_count

# libraries and the stage's input
foreach master $macro_masters {
    lappend liberty_files $kit/sg13g2_sram/lib/${master}_$corner.lib
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach file $liberty_files {
    read_liberty $file
}
if {[file extension $stage_input] eq ".v"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
    read_verilog $stage_input
    link_design $design
} else {
    read_db $stage_input
}

source $platform/setRC.tcl
set_dont_use $dont_use
