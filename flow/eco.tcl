set stage_input $::env(START_DIR)/6_final.odb
set stage_corners {slow fast}
source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
read_modes
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set eco eco1

# registers of the start by their RTL names, without the suffix that synthesis adds
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    dict set registers $name $inst
}
proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "no register $name"
    }
    return [dict get $registers $name]
}
proc q {name} {
    set net [[[register $name] findITerm Q] getNet]
    if {$net eq "NULL"} {
        error "register $name drives nothing"
    }
    return $net
}

# the patched netlist gives the new registers their names
set handle [open $::env(SYNTH_NETLIST)]
set netlist [read $handle]
close $handle
proc synthesized {name} {
    global netlist
    set pattern "\\\\[string map {. \\. \[ \\\[ \] \\\]} $name](\\\$_\[A-Z0-9_\]+_) "
    set matches [regexp -all -inline $pattern $netlist]
    if {[llength $matches] != 2} {
        error "the patched netlist has [expr {[llength $matches] / 2}] registers named $name"
    }
    return [string map {\[ \\\[ \] \\\]} $name][lindex $matches 1]
}

# fill cells give way to the added cells: kept here, and put back where nothing new lands
set fills {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
        lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}
puts "fill cells taken out: [llength $fills]"
global_route -start_incremental

# added cells and nets, and the nets whose pins change
set added {}
set touched {}
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}
proc net {name} {
    global block eco
    set net [odb::dbNet_create $block ${eco}_$name]
    touch $net
    return $net
}
proc cell {master name pins} {
    global block db eco added
    set inst [odb::dbInst_create $block [$db findMaster $master] ${eco}_cell_$name]
    if {$inst eq "NULL"} {
        error "cannot add $master ${eco}_cell_$name"
    }
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master has no pin $pin"
        }
        $iterm connect $net
        touch $net
    }
    lappend added $inst
    return $inst
}
proc flop {name} {
    global block db added flops
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] [synthesized $name]]
    set q [odb::dbNet_create $block [string map {\[ \\\[ \] \\\]} $name]]
    [$inst findITerm Q] connect $q
    touch $q
    lappend added $inst
    lappend flops $inst
    return $q
}
proc data {q d} {
    foreach iterm [$q getITerms] {
        if {[$iterm isOutputSignal]} {
            [[$iterm getInst] findITerm D] connect $d
            touch $d
            return
        }
    }
}
proc register_of {q} {
    foreach iterm [$q getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$q getName] has no driver"
}
proc rewire {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# new registers
set flops {}
set clear_request [flop u_apb.clear_request]
set select0 [flop u_apb.clear_select\[0\]]
set select1 [flop u_apb.clear_select\[1\]]
set acknowledge_meta [flop u_apb.u_clear_acknowledge_sync.first_stage]
set acknowledge_seen [flop u_apb.u_clear_acknowledge_sync.second_stage]
set wait0 [flop u_apb.clear_wait\[0\]]
set wait1 [flop u_apb.clear_wait\[1\]]
set request_first [flop u_config_sync.u_clear_sync.first_stage]
set request_seen [flop u_config_sync.u_clear_sync.second_stage]
set acknowledge [flop u_config_sync.clear_acknowledge]

# apb: address decode of STATUS and CLEAR
set respond_n [net respond_n]
cell sg13g2_nand3b_1 respond_n [list A_N [q u_apb.access_before] B [q u_apb.select_held] C [q u_apb.enable_held] Y $respond_n]
set respond [net respond]
cell sg13g2_inv_1 respond [list A $respond_n Y $respond]
set high_zero [net high_zero]
cell sg13g2_nor4_1 high_zero [list A [q u_apb.address_held\[11\]] B [q u_apb.address_held\[10\]] \
    C [q u_apb.address_held\[9\]] D [q u_apb.address_held\[8\]] Y $high_zero]
set middle_zero [net middle_zero]
cell sg13g2_nor4_1 middle_zero [list A [q u_apb.address_held\[7\]] B [q u_apb.address_held\[6\]] \
    C [q u_apb.address_held\[4\]] D [q u_apb.address_held\[2\]] Y $middle_zero]
set low_zero [net low_zero]
cell sg13g2_nor2_1 low_zero [list A [q u_apb.address_held\[1\]] B [q u_apb.address_held\[0\]] Y $low_zero]
set word_base [net word_base]
cell sg13g2_and4_1 word_base [list A $high_zero B $middle_zero C $low_zero D [q u_apb.address_held\[3\]] X $word_base]
set is_clear [net is_clear]
cell sg13g2_and2_1 is_clear [list A $word_base B [q u_apb.address_held\[5\]] X $is_clear]
set is_status [net is_status]
cell sg13g2_nor2b_1 is_status [list A [q u_apb.address_held\[5\]] B_N $word_base Y $is_status]

# apb: the clear write, accepted at rest and refused while clearing
set clearing [net clearing]
cell sg13g2_or4_1 clearing [list A $clear_request B $acknowledge_seen C $wait0 D $wait1 X $clearing]
set any_bit [net any_bit]
cell sg13g2_or2_1 any_bit [list A [q u_apb.data_held\[0\]] B [q u_apb.data_held\[1\]] X $any_bit]
set clear_write [net clear_write]
cell sg13g2_and4_1 clear_write [list A $respond B [q u_apb.write_held] C $is_clear D $any_bit X $clear_write]
set clear [net clear]
cell sg13g2_nor2b_1 clear [list A $clearing B_N $clear_write Y $clear]
set refused [net refused]
cell sg13g2_and2_1 refused [list A $clear_write B $clearing X $refused]

# apb: pslverr and STATUS[3] take the new cases ahead of their output registers
set pslverr_d [[[register u_apb.pslverr] findITerm D] getNet]
set pslverr_next [net pslverr_next]
cell sg13g2_mux2_1 pslverr_next [list A0 $pslverr_d A1 $refused S $is_clear X $pslverr_next]
rewire [[register u_apb.pslverr] findITerm D] $pslverr_next
set status_read [net status_read]
cell sg13g2_and3_1 status_read [list A $respond B $is_status C $clearing X $status_read]
set clearing_read [net clearing_read]
cell sg13g2_nor2b_1 clearing_read [list A [q u_apb.write_held] B_N $status_read Y $clearing_read]
set prdata3_d [[[register u_apb.prdata\[3\]] findITerm D] getNet]
set prdata3_next [net prdata3_next]
cell sg13g2_or2_1 prdata3_next [list A $prdata3_d B $clearing_read X $prdata3_next]
rewire [[register u_apb.prdata\[3\]] findITerm D] $prdata3_next

# apb: request, held select and the wait for a copy taken after the clear
set request_kept [net request_kept]
cell sg13g2_nor2b_1 request_kept [list A $acknowledge_seen B_N $clear_request Y $request_kept]
set request_next [net request_next]
cell sg13g2_or2_1 request_next [list A $clear B $request_kept X $request_next]
data $clear_request $request_next
set select0_next [net select0_next]
cell sg13g2_mux2_1 select0_next [list A0 $select0 A1 [q u_apb.data_held\[0\]] S $clear X $select0_next]
data $select0 $select0_next
set select1_next [net select1_next]
cell sg13g2_mux2_1 select1_next [list A0 $select1 A1 [q u_apb.data_held\[1\]] S $clear X $select1_next]
data $select1 $select1_next
# the acknowledge crosses the die to the apb side through a buffer beside its register, which keeps the long wire
# off the register that also starts the clearing edge
set acknowledge_far [net acknowledge_far]
set acknowledge_buffer [cell sg13g2_buf_2 acknowledge_buffer [list A $acknowledge X $acknowledge_far]]
data $acknowledge_meta $acknowledge_far
data $acknowledge_seen $acknowledge_meta
set wait_load [net wait_load]
cell sg13g2_and2_1 wait_load [list A $clear_request B $acknowledge_seen X $wait_load]
set status_load [net status_load]
cell sg13g2_nor2b_1 status_load [list A [q u_apb.status_acknowledge] B_N [q u_apb.u_status_sync.second_stage] Y $status_load]
set waiting [net waiting]
cell sg13g2_or2_1 waiting [list A $wait0 B $wait1 X $waiting]
set count_down [net count_down]
cell sg13g2_and2_1 count_down [list A $status_load B $waiting X $count_down]
set wait0_toggled [net wait0_toggled]
cell sg13g2_xor2_1 wait0_toggled [list A $wait0 B $count_down X $wait0_toggled]
set wait0_next [net wait0_next]
cell sg13g2_nor2b_1 wait0_next [list A $wait_load B_N $wait0_toggled Y $wait0_next]
data $wait0 $wait0_next
set wait1_kept [net wait1_kept]
cell sg13g2_nand2b_1 wait1_kept [list A_N $wait0 B $count_down Y $wait1_kept]
set wait1_next [net wait1_next]
cell sg13g2_a21o_1 wait1_next [list A1 $wait1 A2 $wait1_kept B1 $wait_load X $wait1_next]
data $wait1 $wait1_next

# core: request synchronizer, acknowledge and the clearing edge
# the request reaches the first stage through a delay cell: in scan shift both clocks run at 40 ns and the short
# path from the apb register missed hold by up to 0.08 ns
set request_delayed [net request_delayed]
set request_delay [cell sg13g2_dlygate4sd3_1 request_delay [list A $clear_request X $request_delayed]]
data $request_first $request_delayed
data $request_seen $request_first
data $acknowledge $request_seen
set take [net take]
cell sg13g2_nor2b_1 take [list A $acknowledge B_N $request_seen Y $take]

# core: at the clearing edge a cleared counter's logic reads 0 in place of the register, so that the counter
# restarts from the losses held at that edge; the snapshot and the scan chain still read the register
foreach {counter select} [list dropped $select0 queue_full_cycles $select1] {
    for {set half 0} {$half < 2} {incr half} {
        set clearing_counter [net clear_${counter}_$half]
        cell sg13g2_and2_2 clear_${counter}_$half [list A $take B $select X $clearing_counter]
        for {set bit [expr {$half * 8}]} {$bit < $half * 8 + 8} {incr bit} {
            set register_net [q u_config_sync.$counter\[$bit\]]
            set loads {}
            foreach iterm [$register_net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SCD] eq "NULL"} {
                    lappend loads $iterm
                }
            }
            if {![llength $loads]} {
                error "u_config_sync.$counter\[$bit\] feeds no logic"
            }
            set gated [net ${counter}_$bit]
            cell sg13g2_nor2b_1 ${counter}_$bit [list A $clearing_counter B_N $register_net Y $gated]
            foreach iterm $loads {
                rewire $iterm $gated
            }
        }
    }
}

# first places: the mean of the pins that each added cell reaches on the start's cells, then on the added ones
proc centre {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [dict exists $placed $neighbour]} {
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed $inst 1
    }
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        if {[dict exists $placed $inst]} {
            continue
        }
        set location [centre $inst $placed]
        if {[llength $location]} {
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
            dict set placed $inst 1
        }
    }
}
foreach inst $added {
    if {![dict exists $placed $inst]} {
        error "[$inst getName] reaches no placed cell"
    }
}
$acknowledge_buffer setLocation {*}[[register_of $acknowledge] getLocation]

# clock, reset and scan enable of each new register from the nearest net of its kind with room under the fanout
# limit; the select and synchronizer registers on the apb side keep no reset
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    error "[$net getName] has no driver"
}
proc nearest {inst candidates {reach ""}} {
    global fanout_limit
    lassign [$inst getLocation] x y
    set best ""
    foreach net $candidates {
        if {[loads $net] >= $fanout_limit || [catch {driver_location $net} location]} {
            continue
        }
        lassign $location nx ny
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$reach ne "" && $distance > $reach} {
            continue
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no net with room for [$inst getName] among [llength $candidates]"
    }
    return $best
}
# leaves of the tree that clock flops alone; the macros' leaves hang higher in the tree and arrive early
set leaves {apb {} core {}}
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_[0-9]+_(pclk|clk_core)$} [$net getName] -> clock]} {
        continue
    }
    set flops_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SCD] eq "NULL"} {
            set flops_only 0
        }
    }
    if {$flops_only} {
        dict lappend leaves [expr {$clock eq "pclk" ? "apb" : "core"}] $net
    }
}
# where no leaf within reach has room, a new leaf buffer of the same kind joins the nearest leaf's parent net, so
# that the flop keeps a short clock wire and an arrival like its neighbours'
set clock_reach [expr {80 * $units}]
proc clock_leaf {inst domain} {
    global leaves fanout_limit
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf [dict get $leaves $domain] {
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set parent [[$driver findITerm A] getNet]
        if {[loads $parent] >= $fanout_limit} {
            continue
        }
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no clock leaf of $domain has a parent with room"
    }
    set name clock_leaf_[llength [dict get $leaves $domain]]_$domain
    set leaf [net $name]
    $leaf setSigType CLOCK
    set sibling [[$best findITerm X] getNet]
    if {[$sibling getNonDefaultRule] ne "NULL"} {
        $leaf setNonDefaultRule [$sibling getNonDefaultRule]
    }
    set buffer [cell [[$best getMaster] getName] $name [list A [[$best findITerm A] getNet] X $leaf]]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    dict lappend leaves $domain $leaf
    puts "clock: new leaf [$buffer getName] ([[$best getMaster] getName]) beside [$best getName]"
    return $leaf
}

# the nets of a reset or scan-enable tree that carry the same polarity as a given register pin: up through buffers
# and inverters to the tree's root, then down again
proc repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}
proc inverting {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}
proc tree {iterm} {
    set net [$iterm getNet]
    set parity 0
    while 1 {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![repeater $driver]} {
            break
        }
        set parity [expr {$parity ^ [inverting $driver]}]
        set net [[$driver findITerm A] getNet]
    }
    set found {}
    set frontier [list [list $net 0]]
    while {[llength $frontier]} {
        lassign [lindex $frontier 0] net level
        set frontier [lrange $frontier 1 end]
        if {$level == $parity} {
            lappend found $net
        }
        foreach other [$net getITerms] {
            set load [$other getInst]
            if {[$other isInputSignal] && [repeater $load]} {
                set output [[$load findITerm [expr {[inverting $load] ? "Y" : "X"}]] getNet]
                lappend frontier [list $output [expr {$level ^ [inverting $load]}]]
            }
        }
    }
    return $found
}
set resets [dict create apb [tree [[register u_apb.request] findITerm RESET_B]] \
    core [tree [[register u_config_sync.acknowledge] findITerm RESET_B]]]
set scan_enables [tree [[register u_apb.request] findITerm SCE]]
puts "candidates: [llength [dict get $resets apb]] apb reset nets, [llength [dict get $resets core]] core reset nets, [llength $scan_enables] scan enable nets"
set unreset {}
foreach inst $flops {
    set domain [expr {[string match u_apb.* [$inst getName]] ? "apb" : "core"}]
    if {[catch {nearest $inst [dict get $leaves $domain] $clock_reach} clock]} {
        set clock [clock_leaf $inst $domain]
    }
    [$inst findITerm CLK] connect $clock
    touch $clock
    if {[regexp {clear_select|u_clear_acknowledge_sync} [$inst getName]]} {
        lappend unreset $inst
    } else {
        set reset [nearest $inst [dict get $resets $domain]]
        [$inst findITerm RESET_B] connect $reset
        touch $reset
    }
    set scan_enable [nearest $inst $scan_enables]
    [$inst findITerm SCE] connect $scan_enable
    touch $scan_enable
}
foreach {name group} [list tie_select [lrange $unreset 0 1] tie_synchronizer [lrange $unreset 2 3]] {
    set high [net $name]
    set tie [cell sg13g2_tiehi $name [list L_HI $high]]
    foreach inst $group {
        [$inst findITerm RESET_B] connect $high
    }
    $tie setLocation {*}[[lindex $group 0] getLocation]
    $tie setPlacementStatus PLACED
}
puts "added: [llength $added] cells, [llength $flops] of them registers"

# scan: each new core register joins a different chain shorter than the longest, after the flop nearest to it and
# never at a chain's end; the apb registers join the pclk chain the same way. The nearest flops of another chain can
# lie far away on other clock leaves, so a core register is joined to both its neighbours in the chain through delay
# cells, to hold, each beside the register that drives it, so that no register drives the long wire itself.
set scan_delay_cell sg13g2_dlygate4sd3_1
proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc chains {} {
    global block scan_chains
    set next {}
    foreach inst [$block getInsts] {
        set scd [$inst findITerm SCD]
        if {$scd eq "NULL" || [$scd getNet] eq "NULL"} {
            continue
        }
        set net [$scd getNet]
        while 1 {
            set driver [scan_driver $net]
            if {$driver eq ""} {
                foreach bterm [$net getBTerms] {
                    dict set next [$bterm getName] $inst
                }
                break
            }
            if {[$driver findITerm SCD] ne "NULL"} {
                dict set next [$driver getName] $inst
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    set chains {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set flops {}
        set key "scan_in\[$chain\]"
        if {![dict exists $next $key]} {
            set key "scan_in\[$chain\]"
        }
        while {[dict exists $next $key]} {
            set inst [dict get $next $key]
            lappend flops $inst
            set key [$inst getName]
        }
        lappend chains $flops
    }
    return $chains
}
proc chain_lengths {chains} {
    return [lmap flops $chains {llength $flops}]
}
proc insert_after {previous inst delayed} {
    global scan_delay_cell
    set following ""
    foreach iterm [[[$previous findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set following [$iterm getInst]
        }
    }
    set scan_net [[$previous findITerm Q] getNet]
    if {$following eq ""} {
        foreach chain [chains] {
            set index [lsearch -exact $chain $previous]
            if {$index >= 0} {
                set following [lindex $chain $index+1]
            }
        }
        set scan_net [[$following findITerm SCD] getNet]
    }
    if {$delayed} {
        set name [regsub -all {[^A-Za-z0-9]+} [lindex [split [$inst getName] $] 0] _]
        set scan_in [net scan_in_$name]
        set delay [cell $scan_delay_cell scan_in_$name [list A $scan_net X $scan_in]]
        $delay setLocation {*}[[register_of $scan_net] getLocation]
        $delay setPlacementStatus PLACED
        set scan_net $scan_in
    }
    [$inst findITerm SCD] connect $scan_net
    touch $scan_net
    if {!$delayed} {
        rewire [$following findITerm SCD] [[$inst findITerm Q] getNet]
        return
    }
    set name [regsub -all {[^A-Za-z0-9]+} [lindex [split [$inst getName] $] 0] _]
    set delayed_net [net scan_$name]
    set delay [cell $scan_delay_cell scan_$name [list A [[$inst findITerm Q] getNet] X $delayed_net]]
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    rewire [$following findITerm SCD] $delayed_net
}
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set chains [chains]
puts "chains before: [chain_lengths $chains]"
set core_lengths [chain_lengths $chains]
set core_lengths [lreplace $core_lengths $scan_apb_chain $scan_apb_chain]
set longest [tcl::mathfunc::max {*}$core_lengths]
set used {}
foreach inst $flops {
    set apb [string match u_apb.* [$inst getName]]
    set best ""
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set members [lindex $chains $chain]
        if {$apb != ($chain == $scan_apb_chain)} {
            continue
        }
        if {!$apb && ([llength $members] >= $longest || $chain in $used)} {
            continue
        }
        foreach member [lrange $members 0 end-1] {
            set d [distance $inst $member]
            if {$best eq "" || $d < $best_distance} {
                set best $member
                set best_chain $chain
                set best_distance $d
            }
        }
    }
    if {$best eq ""} {
        error "no chain can take [$inst getName]"
    }
    insert_after $best $inst [expr {!$apb}]
    lappend used $best_chain
    puts "scan: [$inst getName] in chain $best_chain after [$best getName], [format %.1f [expr {double($best_distance) / $units}]] um away"
    set chains [chains]
}
puts "chains after: [chain_lengths $chains]"
global_connect

# legal places for the added cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
    lassign [$inst getLocation] x y
    puts "placed [$inst getName] [[$inst getMaster] getName] at [format %.2f [expr {double($x) / $units}]] [format %.2f [expr {double($y) / $units}]]"
}

# fill cells back where no added cell lies
set boxes [lmap inst $added {$inst getBBox}]
set restored 0
foreach fill $fills {
    lassign $fill name master x y orient
    set width [[$db findMaster $master] getWidth]
    set height [[$db findMaster $master] getHeight]
    set free 1
    foreach box $boxes {
        if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
            set free 0
            break
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
}
puts "fill cells put back: $restored of [llength $fills]"


# the touched nets alone are routed again
set wires 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
puts "nets rerouted: [dict size $touched], of which $wires had wires"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# The router cures antennas on the wires it lays. A repair on the global routes before it would act on every net
# and send a few hundred untouched ones back to the router, so diodes come only for what the router leaves.
detailed_route -output_drc $build/reports/eco_route_drc.rpt -bottom_routing_layer $routing_layer_bottom \
    -top_routing_layer $routing_layer_top
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $build/reports/eco_route_drc.rpt -bottom_routing_layer $routing_layer_bottom \
        -top_routing_layer $routing_layer_top
}

# fill and the router's own checks, as at the end of the flow
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $build/reports/6_final_drc.rpt
set handle [open $build/reports/6_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
set antennas [check_antennas -report_file $build/reports/6_final_antennas.rpt]
source $::env(FLOW_DIR)/checks.tcl
check_supplies $block
set wiring [check_wiring]
puts "final: $violations routing violations, $antennas antenna violations, $wiring wiring faults"

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
