# Fourth ECO round: earlier launch clocks on the third round's routed result
#
# Sourced by eco.tcl as its edits (ECO_EDITS), after it has read the
# parasitics extracted from the third round's database. On signoff-10's
# 6_eco3 setup at SS read -5.0 ps on integrator2_q[36] of CIC antenna 4,
# and the next misses were antenna 5's and 7's, all launched by
# u_cic.sum1_q[1] with its clock at 312.7 ps. Their capturing flops sit at
# 328.7 ps, so the 20 ps of a clock delay would take them to the
# specification's 350 ps of insertion, and the rounds' sizing moved with the
# routing of the nets that it changed (+12.6 ps in the third round's view,
# -5.0 ps on its extraction). This round sizes nothing. It takes the
# launching flop of each path under the limit off its leaf buffer onto the
# net that feeds that buffer, which shortens its clock by the buffer's
# delay, where:
#   - the setup of the paths that the flop captures (D and SI) keeps the
#     round's margin after the step;
#   - the net above the leaf is not earlier than the latest clock arrival
#     less the specification's skew limit (80 ps at SS) and a margin of
#     5 ps (with 10 ps, on the second round's extraction of run eco-11 the
#     CIC read flops' leaf inputs at 275.7 ps stood under the floor of
#     279.2 ps, the latest pin being 349.2 ps, and no flop moved);
#   - the flop lies within 25 um of that net's driver. The first round's
#     moves keep 15 um, after 11 flops taken onto nets that already drove
#     ten leaves read 93.2 ps of clock slew at TT (signoff-3); a single
#     flop 16 to 23 um away adds one short branch (u_cic.read3_i[1] and
#     [2] in run eco-11).
# Hold is then repaired with the third round's margin, keeping a setup
# margin, and no other cell changes.

source flow/scripts/useful_skew.tcl

set launch_limit 10.0
set launch_setup_margin 10.0
set launch_step 20.0
set launch_reach 25.0
set launch_skew_limit 80.0
set launch_skew_margin 5.0
set launch_hold_margin 12.0
set launch_hold_setup_margin 5.0

proc advance_failing_launches {limit setup_margin step reach floor} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set advanced 0
    # Every start of a path under the limit counts, not only the worst
    # path's at each endpoint: on signoff-10's 6_eco3 the next start of
    # the same endpoints, u_cic.sum1_q[0], read -3.8 ps once sum1_q[1] had
    # moved.
    set starts {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 20 -slack_max $limit] {
        set start [get_property $path startpoint]
        if {![get_property $start is_port]} {
            lappend starts [sta::sta_to_db_inst [get_cells -of_objects $start]]
        }
    }
    foreach flop [sort_by_name $starts] {
        set name [$flop getName]
        if {![string match SDF* [[$flop getMaster] getName]] || [is_port_register $flop]} {
            puts "ECO4: $name kept (not a scan flop or a port register)"
            continue
        }
        set clock_pin [$flop findITerm CLK]
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
                || [string match clock_skew_* [[$driver getInst] getName]]} {
            puts "ECO4: $name kept (its clock is not driven by a leaf buffer)"
            continue
        }
        set parent [[[$driver getInst] findITerm A] getNet]
        set parent_driver [$parent getFirstOutput]
        if {$parent eq "NULL" || $parent_driver eq "NULL"} {
            puts "ECO4: $name kept (no driven net above its leaf)"
            continue
        }
        set room [setup_room $flop {D SI} $setup_margin]
        set arrival [clock_arrival [[$driver getInst] findITerm A]]
        lassign [$clock_pin getAvgXY] found fx fy
        lassign [$parent_driver getAvgXY] found px py
        set distance [expr {(abs($fx - $px) + abs($fy - $py)) / double($units)}]
        set line [format "%s: room %.1f ps, clock %.1f ps, above its leaf %.1f ps (floor %.1f), %.1f um from the driver" \
            $name $room [clock_arrival $clock_pin] $arrival $floor $distance]
        if {$room eq "" || $room < $step || $arrival < $floor || $distance > $reach} {
            puts "ECO4: kept $line"
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $parent
        incr advanced
        puts "ECO4: advanced $line"
    }
    global_connect
    return $advanced
}

set window [clock_window]
set floor [expr {[lindex $window 1] - $launch_skew_limit + $launch_skew_margin}]
puts [format "ECO4: clock arrivals from %.1f to %.1f ps, floor above a leaf %.1f ps" {*}$window $floor]
# One pass: until the hold repair brings the parasitics of the moved
# clock pins up to date, the view reads about -795 ps on the paths into a
# moved flop (signoff-10), so a second pass would move the flops before it.
set advanced [advance_failing_launches $launch_limit $launch_setup_margin $launch_step $launch_reach $floor]
puts "ECO4: $advanced launching flops taken off their leaf"
repair_timing -hold -hold_margin $launch_hold_margin -setup_margin $launch_hold_setup_margin -max_buffer_percent 1
report_slack "Slack after the moves and the hold repair of the round"
