set stage_input $::env(BUILD_DIR)/$::env(CLASS_STAGE).odb
source $::env(FLOW_DIR)/open.tcl
read_sdc $sdc
set report $build/reports/$::env(CLASS_STAGE)_classes.txt
set near $::env(CLASS_NEAR)

# slow-corner setup from placement wires, ideal clocks
set_routing_layers -signal $routing_layer_bottom-$routing_layer_top
estimate_parasitics -placement

# path classes by start and end, first match wins
set classes {
    sram      {*u_macro* *}
    sram      {* *u_macro*}
    ports     {port *}
    ports     {* port}
    bist      {u_bist.* u_bist.bist_dout*}
    loss_sum  {u_config_sync.* u_config_sync.dropped*}
    fanout    {u_config_sync.staged_valid* *}
    arbitration {u_scheduler.* g_ingress*}
    arbitration {u_scheduler.* g_bank*}
    plan      {u_scheduler.* u_scheduler.*}
    plan      {u_scheduler.* u_config_sync.due_lost_held*}
}
set names {plan arbitration fanout loss_sum bist ports sram other}

proc point_name {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    return [get_full_name [$pin instance]]
}

set worst {}
set worst_end {}
foreach name $names {
    dict set failing $name 0
    dict set nearly $name 0
}
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $near \
    -sort_by_slack]
foreach end $ends {
    set start [point_name [[[$end path] start_path] pin]]
    set finish [point_name [$end pin]]
    set slack [$end slack]
    set found other
    foreach {class patterns} $classes {
        lassign $patterns start_pattern finish_pattern
        if {[string match $start_pattern $start] && [string match $finish_pattern $finish]} {
            set found $class
            break
        }
    }
    if {![dict exists $worst $found]} {
        dict set worst $found $slack
        dict set worst_end $found $end
    }
    if {$slack < 0} {
        dict incr failing $found
    }
    dict incr nearly $found
}

set handle [open $report w]
puts $handle "path classes at $::env(CLASS_STAGE), slow corner, functional mode, ideal clocks"
puts $handle [format "%-12s %10s %10s %10s" class worst_ns failing "below_$near"]
foreach name $names {
    set slack [expr {[dict exists $worst $name] ? [sta::format_time [dict get $worst $name] 3] : "-"}]
    puts $handle [format "%-12s %10s %10d %10d" $name $slack [dict get $failing $name] [dict get $nearly $name]]
}
puts $handle "endpoints below $near ns: [llength $ends]"
foreach name $names {
    if {[dict exists $worst_end $name]} {
        puts $handle "\nworst path of class $name"
        with_output_to_variable text {sta::report_path_ends [list [dict get $worst_end $name]]}
        puts $handle $text
    }
}
close $handle
