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

# Split the nets whose far loads read a slow edge on the extraction
# A net's detailed route can give far loads a much slower edge than the
# estimates that placement and global route repair on: on signoff-11 the
# 116 loads of place8588 (BUFx10, a twiddle index bit of the butterfly)
# spread over 18 x 8 um read 110 ps at the driver, 145 ps at the far loads
# on the placement estimate and up to 412 ps in sign-off, against the
# library's limit of 320 ps, over 126 um of wire on M2 to M5. Resizing the
# driver does not help a slow wire. The loads of each net over
# split_slew are halved by place, across the longer side, into groups of
# at most split_loads; the group nearest the driver stays on it, and every
# other group gets a buffer at its centre. The new nets are timed without
# their wires in this round and extracted in the next.
proc timing_pin {iterm} {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} {
        error "no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}
proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set split_slew 280.0
set split_loads 32
set split_master BUFx6f_ASAP7_75t_L
proc load_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set cut [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 [expr {$cut - 1}]] $size] [load_groups [lrange $sorted $cut end] $size]]
}
proc split_slow_nets {limit size master prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set split 0
    set buffers 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        set driver ""
        set items {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [timing_pin $iterm]
            set worst [expr {max($worst, [pin_slew $pin])}]
            lassign [$iterm getAvgXY] found x y
            lappend items [list $pin $x $y]
        }
        if {$worst <= $limit || $driver eq ""} {
            continue
        }
        if {[llength $items] < 2} {
            puts [format "ECO: %s reads %.1f ps at its only load, left for sign-off" [$net getName] $worst]
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set groups [load_groups $items [expr {min($size, max(1, [llength $items] / 2))}]]
        set nearest ""
        set best ""
        foreach group $groups {
            set cx [expr {[::tcl::mathop::+ 0.0 {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
            set cy [expr {[::tcl::mathop::+ 0.0 {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
            set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $group
            }
        }
        set added 0
        foreach group $groups {
            if {$group eq $nearest} {
                continue
            }
            set cx [expr {[::tcl::mathop::+ 0.0 {*}[lmap item $group {lindex $item 1}]] / [llength $group] / $dbu}]
            set cy [expr {[::tcl::mathop::+ 0.0 {*}[lmap item $group {lindex $item 2}]] / [llength $group] / $dbu}]
            set name ${prefix}_[expr {$buffers + $added}]
            insert_buffer -buffer_cell $master -load_pins [lmap item $group {lindex $item 0}] \
                -location [list $cx $cy] -buffer_name $name -net_name ${name}_net
            incr added
        }
        puts [format "ECO: %s split, %d loads up to %.1f ps into %d groups, %d buffers" [$net getName] [llength $items] $worst [llength $groups] $added]
        incr split
        incr buffers $added
    }
    if {$buffers > 0} {
        global_connect
    }
    return [list $split $buffers]
}
lassign [split_slow_nets $split_slew $split_loads $split_master split_$stage] split_nets split_buffers
puts "ECO: $split_nets nets over $split_slew ps split with $split_buffers buffers"
report_slack "Slack after splitting slow nets"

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
    set ::own_feed_index 0
    puts "ECO: [feed_late_gates [expr {$::clock_insertion_cap + 5.0}] 70.0] clock gates with a pin over [expr {$::clock_insertion_cap + 5.0}] ps given a feed buffer of their own"
    report_slack "Slack after feeding late clock gates"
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

# Restore the master of each resized cell that takes a load over the slew limit
# Repair sizes for setup alone, and a faster Vt of one driver can give a
# slower edge at a far load: on run signoff-10 the first round's SLVT swap
# of a 69-load buffer took its net from 319.6 to 343.8 ps, over the 320 ps
# limit of the library.
proc worst_load_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set worst [expr {max($worst, [pin_slew [timing_pin $load]])}]
        }
    }
    return $worst
}

set eco_slew_limit 310.0
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists cell_before($name)]} {
        continue
    }
    set master_before [lindex $cell_before($name) 1]
    if {[[$inst getMaster] getName] eq $master_before} {
        continue
    }
    set slew [worst_load_slew $inst]
    if {$slew <= $eco_slew_limit} {
        continue
    }
    replace_cell [get_cells -quiet $name] $master_before
    incr restored
    puts [format "ECO: %s back to %s, a load at %.1f ps as resized, %.1f ps now" $name $master_before $slew [worst_load_slew $inst]]
}
puts "ECO: $restored resized cells restored for slew"
report_slack "Slack after the slew check"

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

# Route the changed nets
# The incremental route is let end with congestion, so that its result can
# be judged here. Where it leaves overflow (GRT-0115), as the third round on
# signoff-9's 6_eco2 did after two rounds that had routed every signal net
# again, every net is routed globally again, and that route fails on any
# overflow. Otherwise the guides of unchanged nets stay as they were.
utl::teeStringBegin
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion_${stage}_incremental.rpt
set grt_messages [utl::teeStringEnd]
if {[string match *GRT-0115* $grt_messages]} {
    puts "ECO: the incremental global route left overflow, routing every net globally again"
    global_route -congestion_report_file $report_dir/congestion_$stage.rpt -verbose
} else {
    puts "ECO: the incremental global route left no overflow"
}

# Route in detail in a session of its own
# A router run on a routed block can stop on a pin without an access point
# (DRT-1231) on a net that the edit never touched: signoff-9's first two
# rounds stopped so on u_hb2.g_antenna[2].even_line_i[165]/SE, whose cell
# and neighbours had not moved. A second detailed route in the session of
# the stopped one leaves violations that it never clears: 1,471 on the
# first round of signoff-9, both when every signal wire had been destroyed
# (signoff-9) and when only the wires on the named cell had (run eco-10).
# So this session writes the edited, globally routed database, and
# flow/scripts/eco_route.tcl routes it in detail in a new session. Where
# that stops on DRT-1231, the wires of every net on the named cells are
# destroyed here, the database is written again and routed in a new
# session, up to three times.
foreach name $held_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch 1
    }
}
set route_input $build/${stage}_grt.odb
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set final_output $::env(STAGE_OUTPUT)
for {set attempt 1} {1} {incr attempt} {
    write_db $route_input
    set route_log $build/logs/${stage}_route_$attempt.log
    set ::env(STAGE_INPUT) $route_input
    set ::env(STAGE_OUTPUT) $final_output
    puts "ECO: detailed routing attempt $attempt in a new session, log $route_log"
    if {![catch {exec openroad -exit -no_init -threads $threads flow/scripts/eco_route.tcl >& $route_log}]} {
        break
    }
    set handle [open $route_log]
    set route_messages [read $handle]
    close $handle
    set pins [lsort -unique [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_messages] {set pin}]]
    if {![string match *DRT-1231* $route_messages] || [llength $pins] == 0 || $attempt >= 4} {
        puts [join [lrange [split [string trimright $route_messages] \n] end-20 end] \n]
        error "ECO: detailed routing failed at attempt $attempt, see $route_log"
    }
    set destroyed 0
    foreach pin $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            error "ECO: no cell for pin $pin named by DRT-1231"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr destroyed
            }
        }
    }
    puts "ECO: attempt $attempt stopped on [llength $pins] pins without access ([join $pins {, }]); $destroyed wires of their cells' nets destroyed"
}
file delete $route_input
if {![file exists $final_output]} {
    error "ECO: the routing session wrote no $final_output"
}
puts "ECO: routed in detail at attempt $attempt"
