# Late capture clocks for setup

# The window of clock arrivals
# Latest rising arrival (ps) at the earliest and the latest clk register
# clock pin. The round keeps every moved flop inside the window that the
# tree had before it, so that its moves do not widen the skew: in the
# closing build (eco-3) single-flop moves without this rule took the spread
# at SS from 75 to 125 ps.
proc clock_window {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock clk] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals $arrival
        }
    }
    return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Top of the window that a delayed clock pin may reach
# A move keeps the window of the tree's arrivals, and it never takes a pin
# past the insertion limit of the core clock (350 ps from the pin,
# Requirements, Targets) less 10 ps. The moves' own checks allow 25 ps for
# a delay buffer and its wire, but in sign-off of signoff-11 such a stage
# read up to 29 ps at SS, and two delays stacked in the first and second
# rounds (clock_skew_3 above a leaf, clock_skew_350 above one flop) took
# u_fft.u_butterfly.stage1_br_wi_high[26] to 359.7 ps, past the limit.
set ::clock_insertion_cap 340.0
proc window_top {} {
    return [expr {min([lindex $::clock_window 1], $::clock_insertion_cap)}]
}

proc clock_arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Whether a net reaches a port through buffers and delay cells alone
proc net_reaches_port {net depth} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    if {$depth <= 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
            continue
        }
        set other [[$iterm getInst] findITerm [expr {[$iterm isOutputSignal] ? "A" : "Y"}]]
        if {$other ne "NULL" && [net_reaches_port [$other getNet] [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# Whether a flop is a port register
# Port registers hang on the port groups' subtrees (clock_ports_*), balanced
# to the mean clock arrival, and sign-off holds every register on a port
# path, a chain's first and last flops too, within 5% of the period of it.
# No move of this round may shift them: in the closing build (eco-3) the
# single-flop moves delayed 162 of the port groups' flops, and sign-off found
# a chain's first flop 59.9 ps from the mean (signoff-3).
proc is_port_register {flop} {
    foreach pin_name {D SI QN} {
        set iterm [$flop findITerm $pin_name]
        if {$iterm ne "NULL" && [net_reaches_port [$iterm getNet] 6]} {
            return 1
        }
    }
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {[string match clock_ports_* [$inst getName]]} {
            return 1
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Put a delay buffer of the given master in front of one clock input
# (a leaf buffer's or a flop's), at that input's place
proc insert_clock_delay {input master} {
    set block [ord::get_db_block]
    lassign [$input getAvgXY] found x y
    set buffer [odb::dbInst_create $block $master clock_skew_[incr ::skew_index]]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block clock_skew_[set ::skew_index]_net]
    $delay_net setSigType CLOCK
    set upstream [$input getNet]
    $input disconnect
    $input connect $delay_net
    [$buffer findITerm Y] connect $delay_net
    [$buffer findITerm A] connect $upstream
}

# Give each clock gate with a pin over the limit a feed buffer of its own
# Every gate hangs on a feed buffer that drives up to four gates within
# 40 um. On signoff-11's 6_final the latest clock pins were the 880 flops of
# HB2 antenna 6's odd delay line, placed over 100 x 180 um: the gate stood
# among them, 114 um of M6 and M7 from its northmost branch buffer, and
# that wire took the north branches 19 to 28 ps after the others, to
# 352.1 ps at SS against the limit of 350 ps. A larger branch or leaf
# buffer only slowed the gate's net (357.4 ps with a BUFx24 branch, on the
# extraction), and the gate fed straight from its feed buffer's input net
# came 36 ps earlier, taking the skew to 78.6 ps against 80. A BUFx8 of its
# own on that net, at the gate, keeps the skew: it drives one clock pin
# instead of four gates, and on the extraction of the first round's routed
# result (run eco-11) the gate's clock input read 197.8 ps and the latest
# pin 349.0 ps, the skew 56.9 ps. A move that takes the skew past skew_cap
# is undone.
proc latest_gate_pins {limit} {
    set gates {}
    foreach pin [all_registers -clock_pins -clock clk] {
        if {[get_property $pin arrival_max_rise] <= $limit} {
            continue
        }
        set net [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
        set net [$net getNet]
        for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend gates $inst
                break
            }
            if {![string match BUF* $master]} {
                break
            }
            set net [[$inst findITerm A] getNet]
        }
    }
    return [lsort -unique $gates]
}
proc clock_skew_now {} {
    lassign [clock_window] early late
    return [expr {$late - $early}]
}
proc feed_late_gates {limit skew_cap} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
    set moved 0
    foreach gate [latest_gate_pins $limit] {
        set clock_input [$gate findITerm CLK]
        set feed_net [$clock_input getNet]
        set feed [$feed_net getFirstOutput]
        if {$feed eq "NULL" || ![string match BUF* [[[$feed getInst] getMaster] getName]]} {
            puts "ECO: [$gate getName] has no feed buffer, left as it is"
            continue
        }
        set upstream [[[$feed getInst] findITerm A] getNet]
        set before [clock_arrival $clock_input]
        set name clock_gate_own_feed_[incr ::own_feed_index]
        lassign [$clock_input getAvgXY] found x y
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set own_net [odb::dbNet_create $block ${name}_net]
        $own_net setSigType CLOCK
        $clock_input disconnect
        $clock_input connect $own_net
        [$buffer findITerm Y] connect $own_net
        [$buffer findITerm A] connect $upstream
        set skew [clock_skew_now]
        if {$skew > $skew_cap} {
            $clock_input disconnect
            $clock_input connect $feed_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $own_net
            puts [format "ECO: %s kept on its feed buffer, a feed of its own gave %.1f ps of skew" [$gate getName] $skew]
            continue
        }
        puts [format "ECO: %s on %s from %s, its clock input from %.1f to %.1f ps, skew %.1f ps" [$gate getName] $name [$upstream getName] $before [clock_arrival $clock_input] $skew]
        incr moved
    }
    return $moved
}

# Delay the clock of leaves that capture failing setup paths
# A leaf buffer gets one SLVT delay buffer ahead of its input when every
# flop on the leaf can afford 20 ps, more than the buffer's delay at either
# corner: the paths that its flops launch keep the setup margin, and their
# data and scan inputs keep the hold margin. An empty hold margin leaves hold
# out of the test, for a round that repairs hold afterwards: a hold miss is
# mended by a buffer on the short path, a setup miss on a carry chain is not. Leaves behind a gate alone are
# left out, since the gate's own enable check would move too. Each round
# times the design again, so a leaf can take more than one buffer. The new
# clock nets carry no parasitics until they are routed.
proc delay_capture_leaves {setup_margin hold_margin rounds} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set master [$db findMaster BUFx4_ASAP7_75t_SL]
    set step 20.0
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {

        # Group the failing setup endpoints by the net on their clock pin
        array unset failing
        foreach pin [all_registers -data_pins -clock clk] {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && $slack < 0} {
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                set clock_pin [$inst findITerm CLK]
                if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
                    continue
                }
                lappend failing([[$clock_pin getNet] getName]) $slack
            }
        }

        # Delay each leaf whose flops can all afford it
        set added 0
        foreach name [lsort [array names failing]] {
            set net [$block findNet $name]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set driver_inst [$driver getInst]
            if {![string match BUF* [[$driver_inst getMaster] getName]]} {
                continue
            }
            set input [$driver_inst findITerm A]
            set headroom ""
            set latest ""
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set flop [$iterm getInst]
                if {![string match SDF* [[$flop getMaster] getName]] || [is_port_register $flop]} {
                    set headroom -1
                    break
                }
                set arrival [clock_arrival $iterm]
                if {$latest eq "" || $arrival > $latest} {
                    set latest $arrival
                }
                foreach {pin_name kind} {QN slack_max D slack_min SI slack_min} {
                    if {$kind eq "slack_min" && $hold_margin eq ""} {
                        continue
                    }
                    set slack [get_property [get_pins [$flop getName]/$pin_name] $kind]
                    if {![string is double -strict $slack]} {
                        continue
                    }
                    set margin [expr {$kind eq "slack_max" ? $setup_margin : $hold_margin}]
                    set room [expr {$slack - $margin}]
                    if {$headroom eq "" || $room < $headroom} {
                        set headroom $room
                    }
                }
            }
            if {$headroom eq "" || $headroom < $step} {
                continue
            }
            # A delayed leaf stays inside the tree's window of arrivals, as a
            # single-flop move does: in the second closing build (signoff-4)
            # delayed leaves of the SRAM write data and the butterfly sums
            # reached 438.6 ps at SS, 8.1 ps past the window's 430.5 ps, and
            # the skew 82.5 ps (limit 80)
            if {$latest eq "" || $latest + $step + 5.0 > [window_top]} {
                continue
            }
            insert_clock_delay $input $master
            incr added
        }
        incr total $added
        puts [format "Late capture round %d: %d of %d failing leaves delayed" $round $added [array size failing]]
        if {$added == 0} {
            break
        }
    }
    global_connect
    return $total
}

# Early launch clocks for setup

# Take a padding buffer off the clock of leaves that launch failing paths
# The padding nearest above the launching flop's leaf is removed when every
# clock pin below it can afford 20 ps earlier: the setup of the paths it
# captures keeps the setup margin, and the hold of the paths it launches
# keeps the hold margin, unless the hold margin is empty (see above).
proc sinks_under {iterm} {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
        return [list $inst]
    }
    set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return {}
    }
    set sinks {}
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend sinks {*}[sinks_under $load]
        }
    }
    return $sinks
}

proc advance_launch_leaves {setup_margin hold_margin rounds} {
    set block [ord::get_db_block]
    set step 20.0
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {

        # Find the padding above each failing path's launching flop
        array unset pads
        foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
            if {[get_property $path slack] >= 0} {
                continue
            }
            set start [get_property $path startpoint]
            if {[get_property $start is_port]} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
            set clock_pin [$inst findITerm CLK]
            if {$clock_pin eq "NULL"} {
                continue
            }
            set net [$clock_pin getNet]
            while {$net ne "NULL"} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                    break
                }
                if {[string match clock_delay_* [[$driver getInst] getName]]} {
                    set pads([[$driver getInst] getName]) 1
                    break
                }
                set net [[[$driver getInst] findITerm A] getNet]
            }
        }

        # Remove each pad whose clock pins can all afford it
        set removed 0
        foreach name [lsort [array names pads]] {
            set pad [$block findInst $name]
            if {$pad eq "NULL"} {
                continue
            }
            set headroom ""
            foreach sink [sinks_under [$pad findITerm A]] {
                if {![string match SDF* [[$sink getMaster] getName]] || [is_port_register $sink]} {
                    set headroom -1
                    break
                }
                foreach {pin_name kind} {D slack_max SI slack_max QN slack_min} {
                    if {$kind eq "slack_min" && $hold_margin eq ""} {
                        continue
                    }
                    set slack [get_property [get_pins [$sink getName]/$pin_name] $kind]
                    if {![string is double -strict $slack]} {
                        continue
                    }
                    set margin [expr {$kind eq "slack_max" ? $setup_margin : $hold_margin}]
                    set room [expr {$slack - $margin}]
                    if {$headroom eq "" || $room < $headroom} {
                        set headroom $room
                    }
                }
            }
            if {$headroom eq "" || $headroom < $step} {
                continue
            }
            set input_net [[$pad findITerm A] getNet]
            set output_net [[$pad findITerm Y] getNet]
            foreach load [$output_net getITerms] {
                if {[$load isInputSignal]} {
                    $load disconnect
                    $load connect $input_net
                }
            }
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $output_net
            incr removed
        }
        incr total $removed
        puts [format "Early launch round %d: %d of %d pads removed" $round $removed [array size pads]]
        if {$removed == 0} {
            break
        }
    }
    return $total
}

# Clock moves of single flops

# Leaf moves serve only where every flop on a leaf can afford them. The
# flops of the failing paths that remain are moved one at a time: a
# capturing flop gets a delay buffer of its own in front of its clock pin,
# and a launching flop is taken off its leaf buffer onto the net that feeds
# that buffer. A flop is moved only when the setup of the paths it launches
# (for a later clock) or captures (for an earlier one) keeps the setup
# margin after the step; hold is left to the repair that follows. Paths
# count as failing below the limit (ps), which stands above zero because the
# round times the nets that it changes without their wires. A clock
# gate is never skipped, since the flop would then lose its gating.

# Database instances in the order of their names
# An lsort of the handles themselves orders them by memory address, which
# differs between runs, and each clock move changes the room of the flops
# after it: five runs of the round on one 6_final moved 114 and 9, 116 and
# 7 (twice), 117 and 6, and 114 and 9 flops in its first two move rounds
# (runs signoff-6 and eco-8).
proc sort_by_name {insts} {
    set block [ord::get_db_block]
    return [lmap name [lsort -unique [lmap inst $insts {$inst getName}]] {$block findInst $name}]
}

# The end and start flops of setup paths with less slack than the limit
# (ps), as lists of database instances
proc failing_flops {limit} {
    set ends {}
    set starts {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $limit] {
        set end [get_property $path endpoint]
        if {![get_property $end is_port]} {
            lappend ends [sta::sta_to_db_inst [get_cells -of_objects $end]]
        }
        set start [get_property $path startpoint]
        if {![get_property $start is_port]} {
            lappend starts [sta::sta_to_db_inst [get_cells -of_objects $start]]
        }
    }
    return [list [sort_by_name $ends] [sort_by_name $starts]]
}

# Least setup slack on the given pins of a flop, less the margin
proc setup_room {flop pins margin} {
    set room ""
    foreach pin_name $pins {
        set pin [get_pins -quiet [$flop getName]/$pin_name]
        if {$pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack]} {
            continue
        }
        if {$room eq "" || $slack - $margin < $room} {
            set room [expr {$slack - $margin}]
        }
    }
    return $room
}

proc move_failing_flops {limit setup_margin rounds} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
    set step 20.0
    set delayed 0
    set advanced 0
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [failing_flops $limit] ends starts
        set moved 0

        # A later clock for capturing flops whose own launches can afford it
        foreach flop $ends {
            if {![string match SDF* [[$flop getMaster] getName]] || [is_port_register $flop]} {
                continue
            }
            set room [setup_room $flop {QN} $setup_margin]
            if {$room eq "" || $room < $step} {
                continue
            }
            if {[clock_arrival [$flop findITerm CLK]] + $step + 5.0 > [window_top]} {
                continue
            }
            insert_clock_delay [$flop findITerm CLK] $master
            incr delayed
            incr moved
        }

        # An earlier clock for launching flops whose own captures can afford it
        foreach flop $starts {
            if {![string match SDF* [[$flop getMaster] getName]] || [is_port_register $flop]} {
                continue
            }
            set clock_pin [$flop findITerm CLK]
            set driver [[$clock_pin getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
                    || [string match clock_skew_* [[$driver getInst] getName]]} {
                continue
            }
            set parent [[[$driver getInst] findITerm A] getNet]
            if {$parent eq "NULL"} {
                continue
            }
            set room [setup_room $flop {D SI} $setup_margin]
            if {$room eq "" || $room < $step} {
                continue
            }
            if {[clock_arrival [[$driver getInst] findITerm A]] < [lindex $::clock_window 0]} {
                continue
            }
            # Only a flop close to the driver of the net above may join it:
            # taken onto nets that already drove ten leaves over a wide
            # area, 11 flops reached 93.2 ps of clock slew at the typical
            # corner in the closing build (signoff-3, limit 60 ps)
            set parent_driver [$parent getFirstOutput]
            if {$parent_driver eq "NULL"} {
                continue
            }
            lassign [$clock_pin getAvgXY] found fx fy
            lassign [$parent_driver getAvgXY] found px py
            if {abs($fx - $px) + abs($fy - $py) > 15.0 * [[ord::get_db_block] getDbUnitsPerMicron]} {
                continue
            }
            $clock_pin disconnect
            $clock_pin connect $parent
            incr advanced
            incr moved
        }
        puts [format "Flop moves round %d: %d moved, %d failing ends and %d starts" $round $moved [llength $ends] [llength $starts]]
        if {$moved == 0} {
            break
        }
    }
    global_connect
    return [list $delayed $advanced]
}

# Faster flops on the failing paths
# The flops at both ends of a path with less slack than the limit are swapped from their Vt to
# SLVT at the same drive, which shortens clock to output and setup. The
# footprint is the same, so a sliced register keeps its site.
proc swap_failing_flops {limit rounds} {
    set block [ord::get_db_block]
    set swapped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [failing_flops $limit] ends starts
        set moved 0
        foreach flop [sort_by_name [concat $ends $starts]] {
            set master [[$flop getMaster] getName]
            if {![regexp {^(SDF[A-Z]+x[0-9]+)_ASAP7_75t_(L|R)$} $master -> base vt]} {
                continue
            }
            replace_cell [get_cells -of_objects [get_pins [$flop getName]/CLK]] ${base}_ASAP7_75t_SL
            incr swapped
            incr moved
        }
        puts [format "Flop swaps round %d: %d flops to SLVT" $round $moved]
        if {$moved == 0} {
            break
        }
    }

    # Time every path again after the swaps
    # OpenSTA's running worst slack kept a stale value for the scan input of
    # a swapped flop: after the swaps of the first round on signoff-6's
    # 6_final it read -808.4 ps at integrator1_i[29]/SI of the CIC's antenna
    # 7, whose own slack was +289.7 ps, while every path read +16.3 ps at
    # worst (run eco-8).
    sta::arrivals_invalid
    return $swapped
}
