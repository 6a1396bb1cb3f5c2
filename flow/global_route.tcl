set stage_input $::env(BUILD_DIR)/4_2_repair.odb
set stage_corners {slow fast}
source $::env(FLOW_DIR)/open.tcl
set ::clock_tree_built 1
read_modes
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top

# capacity held back per layer
# Overflow against the held-back capacity does not stop the stage while physical tracks remain, so it is read in
# the congestion report.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $build/reports/5_congestion.rpt $build/reports/5_congestion_first.rpt
global_route -congestion_report_file $build/reports/5_congestion_first.rpt -verbose

# hold again on the global routes, then the routes again in full
# The repair after the tree times the wires from the placement. On the global routes the clock of the register
# that the input budgets refer to arrives earlier and the input wires are faster, and hold at the input ports lost
# up to 0.14 ns.
estimate_parasitics -global_routing
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin $route_hold_margin

# The hold repair can hang its buffers on a split scan-enable net, which then drove ten loads in shift mode at 12
# beams, so the fanout is split again.
source $::env(FLOW_DIR)/fanout.tcl
split_fanout $fanout_limit $fanout_buffer

# drivers of the macros' inputs
# The repair after the tree leaves a few long nets to the macros' inputs on a small driver, over the pins' slew
# limit on the global routes. Such a driver takes the next size of its kind until the pin's slew is under the
# aim. A general repair of slew here also rebuffers hundreds of nets that meet their limits.
proc strengthen_macro_drivers {aim} {
    global macro_masters
    set macros [concat {*}[lmap master $macro_masters {get_cells -filter "ref_name == $master" *}]]
    if {![llength $macros]} {
        error "no macro of $macro_masters"
    }
    set changed 0
    foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $aim} {
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regexp {^(.*)_([0-9]+)$} $master -> kind size]} {
            continue
        }
        set sizes [lsort -integer [lmap lib_cell [get_lib_cells -quiet */${kind}_*] {
            expr {[regexp "^${kind}_(\\d+)\$" [get_property $lib_cell name] -> n] && $n > $size ? $n : [continue]}
        }]]
        if {![llength $sizes]} {
            puts "macro input [get_property $pin full_name]: slew [format %.3f $slew] ns, $master has no larger size"
            continue
        }
        replace_cell [get_property $cell full_name] ${kind}_[lindex $sizes 0]
        puts "macro input [get_property $pin full_name]: slew [format %.3f $slew] ns, $master to ${kind}_[lindex $sizes 0]"
        incr changed
    }
    return $changed
}
for {set round 0} {$round < 4 && [strengthen_macro_drivers $macro_input_slew]} {incr round} {
    estimate_parasitics -global_routing
}
source $::env(FLOW_DIR)/regions.tcl
join_by_loads [ord::get_db_block] 0
detailed_placement
check_placement -verbose
global_route -congestion_report_file $build/reports/5_congestion.rpt -verbose

# antennas, with a margin below the allowed ratios
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $build/reports/5_antennas.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $build/5_1_global_route.odb
