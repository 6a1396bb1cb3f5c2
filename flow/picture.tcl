set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(LAYOUT)

# cells, macros and signal wires; the supply grid, the fill, the placement regions and the cells' own metal would
# hide them, and the placed picture leaves out every layer
set hidden {Nets/Power Nets/Ground "Instances/Physical/Fill cell" Misc/Regions Layers/Metal1 Layers/Via1}
if {$::env(WIRES) eq "none"} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" || ([$layer getType] eq "CUT" && [$layer getName] ne "Cont")} {
            lappend hidden Layers/[$layer getName]
        }
    }
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
