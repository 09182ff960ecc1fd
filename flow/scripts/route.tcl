# Global and detailed routing

set ::clock_tree_built 1

source flow/scripts/settings.tcl
source flow/scripts/load.tcl

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

source flow/scripts/release.tcl

# Count the markers in the router's report
proc report_route_drc {label} {
    set file $::env(REPORT_DIR)/route_drc.rpt
    if {![file exists $file]} {
        puts "Routing DRC markers $label: the router wrote no report"
        return
    }
    set markers 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $channel
    puts "Routing DRC markers $label: $markers"
}

# End an incremental route, then route every net again and fail on overflow
# With the non-leaf clock nets held to M6 and M7, the incremental route
# after repair ended with overflow (GRT-0116) where a full route of the same
# database had none (run cts-4). The incremental route is let end with
# congestion, since repair only needs its estimates, and the full route that
# follows gives detailed routing its guides and fails on any overflow.
proc end_incremental_route {name} {
    global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORT_DIR)/${name}_incremental.rpt
    global_route -congestion_report_file $::env(REPORT_DIR)/${name}.rpt -verbose
}

# A database that holds global routes goes on to detailed routing
if {![grt::have_routes]} {

    # Route globally and fail on overflow
    pin_access
    global_route -congestion_report_file $report_dir/congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_slack "Slack at global route"

    # Repair on global route parasitics
    # Cells that repair adds or moves are routed again incrementally.
    global_route -start_incremental
    repair_design -slew_margin 10
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 5 -skip_last_gasp
    repair_timing -hold -hold_margin 8 -max_buffer_percent 2
    detailed_placement
    check_placement -verbose
    end_incremental_route congestion_repair
    estimate_parasitics -global_routing
    report_slack "Slack after repair at global route"

    # Buffer the long nets that the incremental routes left
    # Repair on a routed database could not rebuffer such a net (RSZ-0075),
    # so they are split here, before detailed routing.
    global_route -start_incremental
    repair_design -max_wire_length 120 -slew_margin 10
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 2 -skip_last_gasp
    detailed_placement
    check_placement -verbose
    end_incremental_route congestion_long_nets
    estimate_parasitics -global_routing
    report_slack "Slack after buffering long nets"
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -scenes fast -group_path_count 5 -format end

} else {

    # Route in detail
    # The layers come from set_routing_layers, since this release refuses
    # them as options of detailed_route.
    detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1
    report_route_drc "after detailed routing"

    # Repair antennas if the rules find any
    # The kit's technology LEF carries no antenna rules, so the check is
    # expected to find none.
    set antenna_nets [check_antennas -report_file $report_dir/antennas.rpt]
    puts "Antenna violations: $antenna_nets nets"
    for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
        repair_antennas -iterations 3
        detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
        report_route_drc "after antenna repair $round"
        set antenna_nets [check_antennas -report_file $report_dir/antennas.rpt]
        puts "Antenna violations after repair $round: $antenna_nets nets"
    }
    if {![design_is_routed]} {
        error "the design has unrouted nets"
    }
}

foreach inst $held_cells {
    $inst setDoNotTouch 1
}
write_db $::env(STAGE_OUTPUT)
