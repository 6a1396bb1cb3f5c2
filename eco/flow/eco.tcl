set stage_input $::env(START_DIR)/6_final.odb
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set strobe_port slot_strobe
set rise_net_name u_scheduler.strobe_rise
set top_layer Metal4

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc pin_names {net} {
    set names [lmap bterm [$net getBTerms] {string cat PIN/ [$bterm getName]}]
    foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $names]
}

# the pin's input buffer and its net
set port_net [[$block findBTerm $strobe_port] getNet]
set buffers [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
if {[llength $buffers] != 1} {
    error "$strobe_port drives [llength $buffers] cells, one input buffer expected"
}
set buffer [lindex $buffers 0]
set buffer_net [[lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]

# the pin register: the scan flop on that net named after the strobe
set registers {}
foreach iterm [$buffer_net getITerms] {
    set inst [$iterm getInst]
    if {[string match u_scheduler.strobe* [$inst getName]] && [[$iterm getMTerm] getName] eq "D" &&
        [$inst findITerm SCD] ne "NULL"} {
        lappend registers $inst
    }
}
if {[llength $registers] != 1} {
    error "[$buffer_net getName]: [llength $registers] strobe registers on D, one expected"
}
set register [lindex $registers 0]
puts "pin register [$register getName] ([[$register getMaster] getName]), D on [$buffer_net getName] from [$buffer getName] ([[$buffer getMaster] getName])"

# nearest spare cluster whose flop and multiplexer are still unused
# A flop in use has left its low tie, a multiplexer in use drives a net.
lassign [$register getLocation] register_x register_y
set nearest {}
foreach flop [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_flop_0$} [$flop getName] -> cluster]} {
        continue
    }
    set mux [$block findInst spare_${cluster}_mux]
    set tie [driver [[$flop findITerm D] getNet]]
    if {$mux eq "NULL" || [[$mux findITerm X] getNet] ne "NULL" || $tie eq "NULL" ||
        [[$tie getMaster] getName] ne $spare_tie_low} {
        puts "spare cluster $cluster is in use"
        continue
    }
    lassign [$flop getLocation] x y
    set distance [expr {hypot($x - $register_x, $y - $register_y) / $units}]
    if {![llength $nearest] || $distance < [lindex $nearest 1]} {
        set nearest [list $cluster $distance]
    }
}
if {![llength $nearest]} {
    error "no unused spare cluster"
}
lassign $nearest cluster distance
set flop [$block findInst spare_${cluster}_flop_0]
set mux [$block findInst spare_${cluster}_mux]
set low_net [[$flop findITerm D] getNet]
puts [format "spare cluster %d: flop %s at %.1f um from the register, multiplexer %s" $cluster [$flop getName] \
    $distance [$mux getName]]

# A pin moves with the dont_touch of its cell and nets lifted for the move and set back after it, since the spare
# gates and their tie nets are kept by it. Each net that gains or loses a pin is recorded with its pins before.
set touched {}
set pins_before {}
set moves {}
proc move {iterm net} {
    global touched pins_before moves
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    foreach changed [list $old $net] {
        if {$changed ne "NULL" && $changed ni $touched} {
            lappend touched $changed
            dict set pins_before [$changed getName] [pin_names $changed]
        }
    }
    set inst [$iterm getInst]
    set kept [lmap object [list $inst $old $net] {expr {$object eq "NULL" ? 0 : [$object isDoNotTouch]}}]
    foreach object [list $inst $old $net] {
        if {$object ne "NULL"} {
            $object setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object [list $inst $old $net] keep $kept {
        if {$object ne "NULL"} {
            $object setDoNotTouch $keep
        }
    }
    lappend moves [list [$inst getName]/[[$iterm getMTerm] getName] [expr {$old eq "NULL" ? "-" : [$old getName]}] \
        [$net getName]]
}

# rewiring: the register loads the strobe and not the strobe of the edge before
set low_tie [driver [[$mux findITerm A1] getNet]]
if {$low_tie eq "NULL" || [[$low_tie getMaster] getName] ne $spare_tie_low ||
    ![string match spare_${cluster}_* [$low_tie getName]]} {
    move [$mux findITerm A1] $low_net
}
move [$flop findITerm D] $buffer_net
move [$mux findITerm A0] $buffer_net
move [$mux findITerm S] [[$flop findITerm Q] getNet]
set rise_net [odb::dbNet_create $block $rise_net_name]
move [$mux findITerm X] $rise_net
move [$register findITerm D] $rise_net

# The touched nets lose their wires and are routed anew. Wire of theirs above the ECO's top layer would leave
# frozen layers changed, so it stops the edit.
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getTopLayer] : [$shape getTechLayer]}]
        if {[$layer getRoutingLevel] > $top_level} {
            error "[$net getName] has wire on [$layer getName], above $top_layer"
        }
    }
    odb::dbWire_destroy $wire
}

# the record of the change, which the routing session reads for the touched nets
set handle [open $build/reports/eco_touched.txt w]
puts $handle "# written by flow/eco.tcl from $stage_input"
puts $handle "port $strobe_port"
puts $handle "buffer [$buffer getName] [[$buffer getMaster] getName]"
puts $handle "register [$register getName] [[$register getMaster] getName]"
puts $handle [format "cluster spare_%d %.1f um" $cluster $distance]
puts $handle "flop [$flop getName] [[$flop getMaster] getName]"
puts $handle "mux [$mux getName] [[$mux getMaster] getName]"
puts $handle ""
puts $handle "# pins moved: pin, net before, net after"
foreach entry $moves {
    puts $handle "pin [join $entry { }]"
}
puts $handle ""
puts $handle "# touched nets, with their pins before and after; their wires are routed anew on Metal1 to $top_layer"
foreach net $touched {
    set name [$net getName]
    puts $handle "net $name"
    set before [dict get $pins_before $name]
    puts $handle "  before [expr {[llength $before] ? [join $before { }] : {-}}]"
    puts $handle "  after  [join [pin_names $net] { }]"
}
close $handle
puts "touched nets: [llength $touched], [join [lmap net $touched {$net getName}] {, }]"

write_db $build/6_1_eco_edit.odb
write_def $build/6_1_eco_edit.def
