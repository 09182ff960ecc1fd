# Second ECO round: repair on the first round's own routed result
#
# Sourced by eco.tcl as its edits (ECO_EDITS), after it has read the
# parasitics extracted from the first round's database. The first round
# times every net that it changes without that net's wire (OpenROAD keeps
# no estimate beside read parasitics, EST-0104), so its hold repair to
# +8.0 ps left 4 inputs 6.7 ps short at the fast corner in sign-off
# (signoff-3). Here every net has its extracted wire. A clock pin whose
# slew is over a bar gets a buffer of its own. The round then sizes for
# setup where the slow corner is under its margin, gives the flops of paths
# still under a limit single-flop clock moves, and repairs hold with margin.
#
# The nets that this round changes are again timed without their wires; a
# data net's wire only adds delay to a short path, and a moved flop's new
# clock net only delays its capture further. A trial on the closing build's 6_eco read the same slack as
# sign-off before any edit (+6.8 ps setup at SS, -6.7 ps hold at FF), and
# with a 15 ps hold margin put 2,102 hold buffers on 2,094 endpoints; the
# margin is 10 ps. Sign-off's typical corner is not in this view; its hold
# lay between the slow and fast corners' in signoff-3 (+7.5 ps at TT).

# Margins (ps) and the clock slew bar, unless the third round has set its own
foreach {name value} {eco2_setup_margin 10.0 eco2_hold_margin 10.0 eco2_hold_setup_margin 5.0 eco2_move_limit 25.0 eco2_slew_bar 50.0 eco2_label ECO2} {
    if {![info exists $name]} {
        set $name $value
    }
}

# Clock pins whose slew is over the bar get a buffer of their own
# The first round takes launching flops off their leaf onto the net above
# it within 15 um of that net's driver. Two such flops on a second-level
# net of the south band's register tree read 76.3 and 72.9 ps at SS on the
# closing build's first-round result, and sign-off read 72.3 and 68.4 ps at
# TT (limit 60); the next clock pin read 44.6 ps at SS. A buffer of one
# SLVT BUFx4 at the pin gives the flop a short, lightly loaded net; it
# also gives back part of the advance, and the sizing below sees that.
source flow/scripts/useful_skew.tcl
proc buffer_slow_clock_pins {bar} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
    # New buffers are numbered after the first round's
    set ::skew_index 0
    foreach inst [$block getInsts] {
        if {[regexp {^clock_skew_([0-9]+)$} [$inst getName] -> index] && $index > $::skew_index} {
            set ::skew_index $index
        }
    }
    set count 0
    foreach inst [$block getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"
                || ![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/CLK]
        if {[llength $pin] != 1} {
            error "no single timing pin for [$inst getName]/CLK"
        }
        set slew [get_property $pin slew_max_rise]
        if {$slew <= $bar} {
            continue
        }
        incr count
        insert_clock_delay $clock_pin $master
        puts [format "%s: %s/CLK at %.1f ps of clock slew gets clock_skew_%d" $::eco2_label [$inst getName] $slew $::skew_index]
    }
    global_connect
    return $count
}
puts "$eco2_label: [buffer_slow_clock_pins $eco2_slew_bar] clock pins over $eco2_slew_bar ps buffered"
report_slack "Slack after buffering the slow clock pins"

set setup_wns [sta::worst_slack -corner slow -max]
if {$setup_wns < $eco2_setup_margin} {
    puts [format "%s: setup %.1f ps under the %.1f ps margin, sizing" $eco2_label $setup_wns $eco2_setup_margin]
    if {[catch {repair_timing -setup -setup_margin $eco2_setup_margin -repair_tns 100 -max_passes 3 \
            -skip_last_gasp -skip_buffering -skip_gate_cloning} message]} {
        puts "$eco2_label: setup sizing stopped ($message)"
    }
    report_slack "Slack after the sizing of the round"
} else {
    puts [format "%s: setup %.1f ps, no sizing" $eco2_label $setup_wns]
}
# Long data nets at failing endpoints get a buffer for their far loads
# On signoff-9's database the worst endpoints, integrator2_q[36] of CIC
# antennas 4 to 7, hang on one net of 76 um from an AND2x6 to the bit 36
# register of all eight antennas, with 100.9 ps of slew and 29.5 ps of wire
# at the far end, and the rounds' routing of the nets around it moved
# their slack by up to 20 ps (run eco-10). Where a failing endpoint's input
# slew is over the bar on a net with other loads, the loads at least half
# as far from the driver as that endpoint get a buffer of their own at
# their centre.
proc split_slow_data_nets {limit slew_bar master_name} {
    set block [ord::get_db_block]
    set count 0
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $limit] {
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} {
            continue
        }
        set slew [tcl::mathfunc::max [get_property $end slew_max_rise] [get_property $end slew_max_fall]]
        if {$slew <= $slew_bar} {
            continue
        }
        set db_net [sta::sta_to_db_net [get_nets -of_objects $end]]
        if {[info exists split([$db_net getName])]} {
            continue
        }
        set split([$db_net getName]) 1
        set driver [$db_net getFirstOutput]
        set loads [lmap iterm [$db_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {$driver eq "NULL" || [llength $loads] < 2} {
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        set end_iterm [sta::sta_to_db_pin $end]
        lassign [$end_iterm getAvgXY] found ex ey
        set reach [expr {abs($ex - $dx) + abs($ey - $dy)}]
        set far {}
        set xs 0.0
        set ys 0.0
        foreach load $loads {
            lassign [$load getAvgXY] found lx ly
            if {abs($lx - $dx) + abs($ly - $dy) >= $reach / 2.0} {
                lappend far [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                set xs [expr {$xs + $lx}]
                set ys [expr {$ys + $ly}]
            }
        }
        if {[llength $far] == 0 || [llength $far] == [llength $loads]} {
            continue
        }
        set units [$block getDbUnitsPerMicron]
        set x [expr {$xs / [llength $far] / $units}]
        set y [expr {$ys / [llength $far] / $units}]
        incr count
        insert_buffer -buffer_cell $master_name -net [get_nets -of_objects $end] -load_pins $far \
            -location [list $x $y] -buffer_name eco_split_$count -net_name eco_split_${count}_net
        puts [format "%s: net %s (%.1f ps of slew at %s) split, %d of %d loads on eco_split_%d" $::eco2_label \
            [$db_net getName] $slew [get_full_name $end] [llength $far] [llength $loads] $count]
    }
    return $count
}
set setup_wns [sta::worst_slack -corner slow -max]
if {$setup_wns < $eco2_move_limit} {
    puts "$eco2_label: [split_slow_data_nets $eco2_move_limit 80.0 BUFx4_ASAP7_75t_SL] long data nets split"
    report_slack "Slack after splitting long data nets"
}

# Capturing flops under the limit get a later clock of their own
# Sizing alone stopped at +3.3 and +1.1 ps in the rounds' own views on
# signoff-9's database, and the rounds' results then read -13.9 ps on their
# extraction (run eco-10): the nets that a round changes are timed without
# their wires. The worst flops, integrator2_q[36] and [35] of CIC antenna 6,
# are clocked 40 ps before their launching flops and had over 600 ps of
# setup on the paths they launch and 20 ps of hold or more at their inputs.
# The first round's single-flop moves (a delay buffer at a capturing flop's
# clock pin, or a launching flop taken onto the net above its leaf) are
# applied to the flops of paths under the limit, with the same rules; the
# hold repair below then keeps the hold margin.
set setup_wns [sta::worst_slack -corner slow -max]
if {$setup_wns < $eco2_move_limit} {
    # A capturing flop may end at the window's top: the first round keeps
    # 5 ps under it for the new clock net's wire, and step is 20 ps, more
    # than the buffer's delay. Signoff-9's worst flops sat 0.4 ps over the
    # first round's bound (run eco-10).
    lassign [clock_window] early late
    set ::clock_window [list $early [expr {$late + 5.0}]]
    lassign [move_failing_flops $eco2_move_limit 10.0 2] delayed advanced
    puts "$eco2_label: $delayed capturing flops delayed, $advanced launching flops taken off their leaf"
    report_slack "Slack after moving the clocks of single flops"
}

# The hold repair keeps a setup margin of its own. Without it, the third
# round's repair on signoff-9's 6_eco2 took setup at SS from +8.8 to +1.1 ps
# in the round's own view, since a hold buffer may take a load's setup slack
# down to zero.
repair_timing -hold -hold_margin $eco2_hold_margin -setup_margin $eco2_hold_setup_margin -max_buffer_percent 1
report_slack "Slack after the hold repair of the round"

# Put each new hold buffer beside the loads that it delays
# Repair places a hold buffer between the driver and the load, which
# shortens the driver's net for its other loads, and the round times that
# net on its old extracted wire. In signoff-6's second round hold12096 on
# u_input.beat_q[11]/QN stood 20 um from the flop, the net fell from 6.7 to
# 3.5 fF, and the flop's path to u_input.in_q[11] read 7.2 ps less hold in
# sign-off than in the round's view (run eco-8). Beside its loads the
# buffer leaves the driver's net about as long as the round timed it.
proc place_hold_buffers_at_loads {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {[info exists ::cell_before([$inst getName])] || ![string match hold* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            lassign [$load getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} {
            continue
        }
        set x [expr {round(([tcl::mathop::+ {*}$xs] / [llength $xs]) - [[$inst getMaster] getWidth] / 2)}]
        set y [expr {round(([tcl::mathop::+ {*}$ys] / [llength $ys]) - [[$inst getMaster] getHeight] / 2)}]
        $inst setLocation $x $y
        incr moved
    }
    return $moved
}
puts "$eco2_label: [place_hold_buffers_at_loads] new hold buffers placed beside their loads"
