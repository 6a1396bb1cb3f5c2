set stage_input $::env(BUILD_DIR)/2_1_floorplan.odb
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net from its port
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# each flop becomes its scan twin under the same name, with the same connections and channel;
# the masters differ in pins, so the instance is made anew
set swapped 0
foreach {plain scan} $scan_twins {
    set twin [$db findMaster $scan]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $plain} {
            continue
        }
        set name [$inst getName]
        set group [$inst getGroup]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $scan_enable
        if {$group ne "NULL"} {
            $group addInst $inst
        }
        incr swapped
    }
}

# every flop must have a twin
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master] || [string match sg13g2_dlh* $master] || [string match sg13g2_dll* $master]} {
        lappend left "[$inst getName] ($master)"
    }
}
if {[llength $left]} {
    error "flops without a scan twin: [lrange $left 0 9] ([llength $left] in all)"
}
puts "scan swap: $swapped flops"

write_db $build/2_2_scan_swap.odb
write_def $build/2_2_scan_swap.def
