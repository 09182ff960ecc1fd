# Timing ECO on the routed database

set ::clock_tree_built 1

source flow/scripts/settings.tcl
source flow/scripts/load.tcl

set block [ord::get_db_block]
set build [file dirname $::env(STAGE_OUTPUT)]
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
set report_dir $::env(REPORT_DIR)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

source flow/scripts/release.tcl
# The held cells are kept by name, since the round may remove some of them
# (padding buffers of the clock tree)
set held_names [lmap inst $held_cells {$inst getName}]

# Take out the fill and start incremental routing
remove_fillers
global_route -start_incremental

# Read sign-off's parasitics when they are given
# They are read once incremental routing has started, since the estimates
# made before it are dropped there (EST-0104).
# ECO_SPEF_DIR names the folder of sign-off's SS.spef and FF.spef. Without
# it the slack is estimated from the global routes.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
    foreach {corner file} {slow SS.spef fast FF.spef} {
        if {![file exists $spef_dir/$file]} {
            error "no $file in $spef_dir"
        }
        read_spef -corner $corner $spef_dir/$file
    }
    puts "ECO parasitics: $spef_dir"
} else {
    estimate_parasitics -global_routing
    puts "ECO parasitics: estimated from the global routes"
}
report_slack "Slack before the ECO"

# Record every cell's place and master, and every net's pins
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
}

# Apply the edits
# ECO_EDITS names a Tcl file of hand edits (insert_buffer, replace_cell and
# the like). Without it the round repairs setup, then hold with margin.
# repair_design is left out, because on a routed database it stops on nets
# whose global routes miss a pin (RSZ-0074).
set edits [expr {[info exists ::env(ECO_EDITS)] ? $::env(ECO_EDITS) : ""}]
if {$edits ne ""} {
    puts "ECO edits: $edits"
    source $edits
} else {
    puts "ECO edits: early launch and late capture clocks, then timing repair"
    source flow/scripts/useful_skew.tcl
    set ::skew_index 0
    set ::clock_window [clock_window]
    puts [format "ECO: latest clock arrivals from %.1f to %.1f ps, kept by every single-flop move" {*}$::clock_window]

    # The clocks move for setup alone; the hold repair below then mends
    # the short paths that the move takes below the hold margin. On 6_final
    # of route-2 the launching flops of the CIC sums had 330 ps of setup
    # slack at their own inputs but only 17 to 46 ps of hold at their
    # outputs, mostly scan links, so a test that kept hold moved nothing.
    puts "ECO: [advance_launch_leaves 10.0 {} 4] pads removed above launching leaves"
    puts "ECO: [delay_capture_leaves 10.0 {} 3] delay buffers above capturing leaves"
    report_slack "Slack after moving the clocks of failing paths"

    # Rebuffering builds its trees from the global routes, and a net whose
    # routes miss a pin that antenna repair added stops it (RSZ-0074 on
    # 6_final of route-2). Repair then goes on without new buffers.
    if {[catch {repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 5 -skip_last_gasp} message]} {
        puts "ECO: setup repair stopped ($message), repairing again by sizing only"
        repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 5 -skip_last_gasp \
            -skip_buffering -skip_gate_cloning
    }
    report_slack "Slack after setup repair"

    # The failing paths that remain get clock moves of their own flops,
    # and sizing once more. The round times each net that it changes
    # without its wire (OpenROAD keeps no estimate beside read parasitics,
    # EST-0104), which read 20 ps better than sign-off on the sizing of
    # eco-2, so moves, swaps and sizing aim at 30 ps.
    lassign [move_failing_flops 30.0 10.0 3] delayed advanced
    puts "ECO: $delayed capturing flops delayed, $advanced launching flops taken off their leaf"
    report_slack "Slack after moving the clocks of single flops"
    puts "ECO: [swap_failing_flops 30.0 2] flops on paths under 30 ps swapped to SLVT"
    report_slack "Slack after the flop swaps"
    if {[catch {repair_timing -setup -setup_margin 30 -repair_tns 100 -max_passes 3 -skip_last_gasp \
            -skip_buffering -skip_gate_cloning} message]} {
        puts "ECO: second setup repair stopped ($message)"
    }
    report_slack "Slack after the second setup repair"
    repair_timing -hold -hold_margin 8 -max_buffer_percent 2
}

# Legalize only new and resized cells
# Every other cell is locked for the legalizer, so that it keeps its place
# and its wiring.
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cell_before($name)] && $cell_before($name) eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Destroy the wiring of every net whose pins changed or moved
set touched 0
set new_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell_before($name)]} {
        incr new_cells
    }
    if {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [$inst getLocation]
            && [lindex $cell_before($name) 1] eq [[$inst getMaster] getName]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            set changed([$net getName]) 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
        set changed($name) 1
    }
}
foreach name [lsort [array names changed]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "ECO: $new_cells new cells, [array size changed] nets changed, $touched wires destroyed"

# Route the changed nets, then every net again
# The incremental route of the third round on signoff-9's 6_eco2 ended with
# overflow (GRT-0116) after the two rounds before it had routed every signal
# net again, as the incremental route after repair did in run cts-4. The
# incremental route is let end with congestion, and the full route that
# follows gives detailed routing its guides and fails on any overflow.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_${stage}_incremental.rpt
global_route -congestion_report_file $report_dir/congestion_$stage.rpt -verbose

# Route in detail
# A router run on a routed block has stopped on a pin without access
# (DRT-1231) on nets that the edit never touched. The retry then destroys
# every signal wire and routes again from the kept guides.
if {[catch {detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1} message]} {
    puts "ECO: detailed routing stopped ($message), routing every signal net again"
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1
}
set antenna_nets [check_antennas -report_file $report_dir/${stage}_antennas.rpt]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    repair_antennas -iterations 3
    detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $report_dir/${stage}_antennas.rpt]
}
puts "Antenna violations after the ECO: $antenna_nets nets"
if {![design_is_routed]} {
    error "the design has unrouted nets after the ECO"
}

# Fill again and connect the supplies
source flow/scripts/fill.tcl
source flow/scripts/names.tcl
separate_net_names $block

# The routed result is judged on extracted parasitics by sign-off. A
# global-route estimate here would time the rebuilt clock nets far from
# their wires (hold read -111 ps on it where the round had left +8 ps).
report_design_area

foreach name $held_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
write_db $::env(STAGE_OUTPUT)
write_verilog $build/$stage.v
write_def $build/$stage.def
