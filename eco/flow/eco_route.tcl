source $::env(BLOCK_DIR)/setup.tcl
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)

# The router moves wires of nets that it does not route, and keeps neither fixed wires nor dont_touch nets. Only
# special nets stay as they are, so this session makes every net but the touched ones special, with its shapes
# as special wires. It reads the DEF, since nets made special in a session opened from the database are reported to
# crash the router.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
}
read_def $build/6_1_eco_edit.def
set block [ord::get_db_block]

# touched nets, from the edit's record
set touched {}
set handle [open $build/reports/eco_touched.txt]
foreach line [split [read $handle] \n] {
    if {[regexp {^net (\S+)$} $line -> name]} {
        lappend touched $name
    }
}
close $handle
if {![llength $touched]} {
    error "no touched nets in $build/reports/eco_touched.txt"
}

# every other net held
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {![$shape isVia]} {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            } elseif {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] {*}[$shape getViaXY] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "held nets: $held, routed nets: [llength $touched]"

# the touched nets on Metal1 to Metal4
# Antennas are cured by bridges of metal only, and the route is untimed, so that the router adds no cell.
set cells [llength [$block getInsts]]
set_routing_layers -signal Metal1-Metal4
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -bridge_antennas -no_timing \
    -output_drc $build/reports/6_2_eco_route_drc.rpt
if {[llength [$block getInsts]] != $cells} {
    error "the router changed the cell count from $cells to [llength [$block getInsts]]"
}

# The held shapes are dropped before writing, since DEF cannot give a special wire that is odd in both directions,
# and the splice takes only the touched nets' wiring from this layout.
foreach net [$block getNets] {
    if {[$net getName] in $touched || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $build/6_2_eco_route.def
