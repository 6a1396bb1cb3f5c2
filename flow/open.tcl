source $::env(BLOCK_DIR)/setup.tcl
source $::env(BLOCK_DIR)/floorplan.tcl
source $::env(OUTLINE)
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_LIB_DIR)
set build $::env(BUILD_DIR)
set_thread_count $thread_count

# libraries of the corners that the stage times, the slow one unless the stage names more
if {![info exists stage_corners]} {
    set stage_corners slow
}
if {[llength $stage_corners] > 1} {
    define_corners {*}$stage_corners
}
set corner_libraries {}
foreach name $stage_corners {
    lassign [dict get $corners $name] cell_corner macro_corner
    set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
    foreach master $macro_masters {
        lappend files $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
    }
    foreach file $files {
        if {[llength $stage_corners] > 1} {
            read_liberty -corner $name $file
        } else {
            read_liberty $file
        }
    }
    dict set corner_libraries $name [lmap file $files {file rootname [file tail $file]}]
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

# The first mode's constraints time the corners of the session; every further mode gets a scene at each corner,
# named mode_corner.
proc read_modes {} {
    global modes stage_corners corner_libraries
    set first 1
    foreach {mode file} $modes {
        if {$first} {
            set_mode $mode
            read_sdc $file
            set first 0
            continue
        }
        read_sdc -mode $mode $file
        foreach name $stage_corners {
            define_scene ${mode}_$name -mode $mode -liberty [dict get $corner_libraries $name]
        }
    }
    set_mode [lindex $modes 0]
}
