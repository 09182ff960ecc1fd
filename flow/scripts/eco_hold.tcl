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
foreach {name value} {eco2_setup_margin 10.0 eco2_hold_margin 10.0 eco2_hold_setup_margin 5.0 eco2_move_limit 30.0 eco2_slew_bar 50.0 eco2_label ECO2} {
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
# Capturing flops under the limit get a later clock of their own
# Sizing alone stopped at +3.3 and +1.1 ps in the rounds' own views on
# signoff-9's database, and the rounds' results then read -13.9 and
# -18.7 ps on their extraction (run eco-10). The worst flops, integrator2_q[36] and [35] of CIC antenna 6,
# are clocked 40 ps before their launching flops and had over 600 ps of
# setup on the paths they launch and 20 ps of hold or more at their inputs.
# The first round's single-flop moves (a delay buffer at a capturing flop's
# clock pin, or a launching flop taken onto the net above its leaf) are
# applied to the flops of paths under the limit, 30 ps as in the first
# round, with the same rules; the hold repair below then keeps the hold
# margin. Clock moves hold where data sizing does not: the rounds' routing
# of the changed nets around the long CIC nets moved those endpoints by up
# to 20 ps, and a buffer that split such a net for its far loads added more
# delay than it saved (-33.4 ps on the extraction, run eco-10).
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
