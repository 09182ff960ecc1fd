# Overload flags on the released database

set ::clock_tree_built 1

source flow/scripts/settings.tcl
source flow/scripts/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set build [file dirname $::env(STAGE_OUTPUT)]
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
set report_dir $::env(REPORT_DIR)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

source flow/scripts/release.tcl
set held_names [lmap inst $held_cells {$inst getName}]

# Read the netlist of the added function
# Its input ports stand for the start objects that it reads (tap = cell,
# port or clock) and its output ports for the ones that it drives.
set added_file $::env(OVERLOAD_ADDED)
set file [open $added_file]
set text [regsub -all -line {//.*$} [read $file] ""]
close $file
set added_cells {}
array set tap {}
array set drives {}
array set drive_net {}
set added_nets {}
foreach statement [split $text ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if {[regexp {^\(\* tap = "([^"]+)" \*\) input (\S+)$} $statement -> target port]} {
        set tap($port) $target
    } elseif {[regexp {^\(\* drives = "([^"]+)" \*\) output (\S+)$} $statement -> target port]} {
        set drives($port) $target
    } elseif {[regexp {^wire (\S+)$} $statement -> name]} {
        lappend added_nets $name
    } elseif {[regexp {^assign (\S+) = (\S+)$} $statement -> port name]} {
        set drive_net($port) $name
    } elseif {[regexp {^(\S+) (\\\S+|\S+) \((.*)\)$} $statement -> master name pins]} {
        if {$master eq "module"} {
            continue
        }
        set name [string trimleft $name "\\"]
        set connections {}
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
            lappend connections $pin $net
        }
        lappend added_cells [list $master $name $connections]
    }
}
puts "Overload: $added_file holds [llength $added_cells] cells, [llength $added_nets] nets,\
    [array size tap] taps and [array size drives] driven endpoints"
if {[llength $added_cells] == 0 || [array size drives] != [array size drive_net]} {
    error "$added_file is incomplete"
}

# Take out the fill and start incremental routing
remove_fillers
global_route -start_incremental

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

# Instance names as the database keeps them
# The database escapes the brackets of names read from Verilog.
proc db_name {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    return $inst
}

# Find the start net of each tap
# A buffered input port is read behind its port buffer, so that the port
# keeps its single buffer.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no connected port $name in the database"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}
array set tap_net {}
array set tap_place {}
foreach port [array names tap] {
    lassign [split $tap($port) :] kind target
    set target [join [lrange [split $tap($port) :] 1 end] :]
    switch -- $kind {
        clock {
            continue
        }
        port {
            set net [port_net $target]
        }
        cell {
            set slash [string last / $target]
            set inst [find_inst [string range $target 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "tap cell [string range $target 0 [expr {$slash - 1}]] is not in the database"
            }
            set iterm [$inst findITerm [string range $target [expr {$slash + 1}] end]]
            if {$iterm eq "NULL"} {
                error "tap $target has no such pin in the database"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block overload_tap_[llength [array names tap_net]]]
                $iterm connect $net
            }
        }
        default {
            error "tap $tap($port) is neither a cell, a port nor a clock"
        }
    }
    set tap_net($port) $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set tap_place($port) [lrange [$driver getAvgXY] 1 2]
    } else {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set tap_place($port) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Create the nets and cells of the added function
# Every flop becomes the scan flop under its own name, as the scan stage
# swaps them; its scan pins are connected below.
foreach name $added_nets {
    if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
        error "net $name of the added function is already in the database"
    }
    odb::dbNet_create $block $name
}
set scan_cell [$db findMaster $scan_master]
set new_flops {}
set new_gates {}
array set flop_clock {}
foreach cell $added_cells {
    lassign $cell master_name name connections
    set name [db_name $name]
    if {[$block findInst $name] ne "NULL"} {
        error "cell $name of the added function is already in the database"
    }
    if {[string match DFF* $master_name]} {
        set inst [odb::dbInst_create $block $scan_cell $name]
        lappend new_flops $inst
    } else {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        set inst [odb::dbInst_create $block $master $name]
        lappend new_gates $inst
    }
    foreach {pin net_name} $connections {
        if {[info exists tap($net_name)] && [string match clock:* $tap($net_name)]} {
            set flop_clock($inst) [string range $tap($net_name) 6 end]
            continue
        }
        set net [expr {[info exists tap_net($net_name)] ? $tap_net($net_name) : [$block findNet $net_name]}]
        if {$net eq "NULL"} {
            error "cell $name reads $net_name, which is neither a tap nor a net of the added function"
        }
        [$inst findITerm $pin] connect $net
    }
}
puts "Overload: created [llength $new_flops] scan flops and [llength $new_gates] gates"

# Remove the cells that no longer drive anything
# The walk goes back from each net that lost its loads through every
# combinational cell whose outputs are all unread.
proc is_combinational {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]}]
}
proc unread {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
    }
    return 1
}
proc remove_dead {nets} {
    set block [ord::get_db_block]
    set names [lmap net $nets {$net getName}]
    set removed 0
    while {[llength $names] > 0} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || ![unread $net]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        if {![is_combinational $inst]} {
            continue
        }
        set inputs {}
        set outputs {}
        set dead 1
        foreach iterm [$inst getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outputs $pin_net
                if {![unread $pin_net]} {
                    set dead 0
                }
            } else {
                lappend inputs [$pin_net getName]
            }
        }
        if {!$dead} {
            continue
        }
        odb::dbInst_destroy $inst
        incr removed
        foreach output $outputs {
            odb::dbNet_destroy $output
        }
        lappend names {*}$inputs
    }
    return $removed
}

# Drive the changed endpoints from the added function
# An output port keeps its port buffer, whose input moves to the new cone.
set released_nets {}
array set endpoint_place {}
foreach port [array names drives] {
    set net [$block findNet $drive_net($port)]
    lassign [split $drives($port) :] kind
    set target [join [lrange [split $drives($port) :] 1 end] :]
    if {$kind eq "port"} {
        set bterm [$block findBTerm $target]
        if {$bterm eq "NULL"} {
            error "no port $target in the database"
        }
        set port_net [$bterm getNet]
        set driver [$port_net getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set load [[$driver getInst] findITerm A]
        } else {
            $bterm disconnect
            $bterm connect $net
            lappend released_nets $port_net
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set endpoint_place($port) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            continue
        }
    } else {
        set slash [string last / $target]
        set inst [find_inst [string range $target 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "endpoint $target is not in the database"
        }
        set load [$inst findITerm [string range $target [expr {$slash + 1}] end]]
    }
    set old_net [$load getNet]
    $load disconnect
    $load connect $net
    if {$old_net ne "NULL"} {
        lappend released_nets $old_net
    }
    set endpoint_place($port) [lrange [$load getAvgXY] 1 2]
}
set removed_cells [remove_dead $released_nets]
puts "Overload: [array size drives] endpoints moved to the added function, $removed_cells dead cells removed"

# Place the added cells between their taps
# Each cell starts at the centre of the taps and endpoints that it touches
# and is then drawn to the centre of its nets, a few rounds over.
set core [$block getCoreArea]
set anchors {}
foreach port [array names tap_place] {
    lappend anchors {*}$tap_place($port)
}
set count [expr {[llength $anchors] / 2}]
set centre_x [expr {[::tcl::mathop::+ 0 {*}[lmap {x y} $anchors {set x}]] / $count}]
set centre_y [expr {[::tcl::mathop::+ 0 {*}[lmap {x y} $anchors {set y}]] / $count}]
set new_cells [concat $new_flops $new_gates]
array set place {}
array set is_new {}
foreach inst $new_cells {
    set place($inst) [list $centre_x $centre_y]
    set is_new($inst) 1
}

# Collect each cell's fixed points and added neighbours once
# A start net with many loads pulls toward its driver alone.
array set fixed {}
array set neighbours {}
foreach inst $new_cells {
    set fixed($inst) {}
    set neighbours($inst) {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set start_terms {}
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[info exists is_new($other_inst)]} {
                lappend neighbours($inst) $other_inst
            } else {
                lappend start_terms $other
            }
        }
        if {[llength $start_terms] > 8} {
            set driver [$net getFirstOutput]
            set start_terms [expr {$driver ne "NULL" && ![info exists is_new([$driver getInst])] ? [list $driver] : {}}]
        }
        foreach other $start_terms {
            lappend fixed($inst) [lrange [$other getAvgXY] 1 2]
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend fixed($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_cells {
        set points $fixed($inst)
        foreach other $neighbours($inst) {
            lappend points $place($other)
        }
        if {[llength $points] > 0} {
            set place($inst) [list [expr {[::tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                [expr {[::tcl::mathop::+ 0 {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
        }
    }
}
foreach inst $new_cells {
    lassign $place($inst) x y
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], round($x)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], round($y)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Legalize the added cells with every start cell locked
global_connect
set unchanged {}
foreach inst [$block getInsts] {
    if {[info exists cell_before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
set displacement 0.0
foreach inst $unchanged {
    if {[lindex $cell_before([$inst getName]) 0] ne [$inst getLocation]} {
        incr moved
    }
}
foreach inst $new_cells {
    lassign $place($inst) x y
    lassign [$inst getLocation] placed_x placed_y
    set displacement [expr {max($displacement, (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu))}]
}
puts [format "Overload: %d start cells moved, added cells legalized within %.1f um of their targets" $moved $displacement]
if {$moved > 0} {
    error "$moved start cells moved in legalization"
}

# Trace a clock net back to its port
# A net behind a clock gate has no port.
proc ungated_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
}

# Hang each new flop on the nearest ungated leaf of its clock
# A leaf is a buffer whose clock net drives flops alone, beside the tree's
# balancing loads (cells whose output is open). A single-flop delay buffer
# of the timing rounds is no leaf. A leaf takes at most four new flops.
proc is_dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[string match SDF* [[$load getMaster] getName]]} {
            incr sinks
        } elseif {![is_dummy_load $load]} {
            set sinks -1
            break
        }
    }
    if {$sinks < 2} {
        continue
    }
    set port [ungated_port $net]
    if {$port ne ""} {
        lappend leaves [list $net $port {*}[lrange [$driver getAvgXY] 1 2] $sinks]
    }
}
puts "Overload: [llength $leaves] ungated leaves of clk and pclk"
set leaf_limit 4
array set leaf_load {}
set clock_report {}
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net port leaf_x leaf_y sinks
        if {$port ne $flop_clock($flop)} {
            continue
        }
        if {[info exists leaf_load($net)] && $leaf_load($net) >= $leaf_limit} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no ungated leaf of $flop_clock($flop) for [$flop getName]"
    }
    [$flop findITerm CLK] connect $best
    incr leaf_load($best)
    lappend clock_report [format "%s %s %.1f" [$flop getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
puts "Overload: [llength $new_flops] flops on [array size leaf_load] leaves, farthest [tcl::mathfunc::max {*}[lmap line $clock_report {lindex $line 2}]] um from the leaf buffer"

# Connect each scan enable to the nearest leaf of the enable tree
# The leaves are the nets that feed the start flops' SE pins.
array set enable_load {}
foreach inst $unchanged {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {$net ne "NULL"} {
            incr enable_load($net)
        }
    }
}
# Leaves in name order, so that a tie in distance is settled the same way
# in every run
set enable_leaves [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [array names enable_load]]
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    set best ""
    foreach net $enable_leaves {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $enable_load($net) >= 28} {
            continue
        }
        lassign [$driver getAvgXY] - leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no scan enable leaf for [$flop getName]"
    }
    [$flop findITerm SE] connect $best
    incr enable_load($best)
}

# Trace every chain back from its scan_out port
# Returns the chains as lists of flops from scan_in to scan_out.
proc trace_chains {} {
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set members {}
        array unset seen
        while {1} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                if {"scan_in\[$chain\]" ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
                    error "chain $chain starts at [$net getName] after [llength $members] flops"
                }
                break
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[info exists seen($inst)]} {
                error "chain $chain loops at [$inst getName]"
            }
            set seen($inst) 1
            if {[string match SDF* $master]} {
                lappend members $inst
                set net [[$inst findITerm SI] getNet]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                set net [[$inst findITerm A] getNet]
            } else {
                error "chain $chain passes through [$inst getName] ($master)"
            }
        }
        lappend chains [lreverse $members]
    }
    return $chains
}

# The scan input that a flop's chain link ends at
# The link may pass hold buffers, and ends at the next flop's SI or at the
# chain's scan_out buffer.
proc link_end {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[regexp {^(BUF|HB)} $master] && $depth > 0} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            if {[llength [lsearch -all -glob [lmap bterm [$output getBTerms] {$bterm getName}] {scan_out*}]] > 0} {
                return $iterm
            }
            set end [link_end $output [expr {$depth - 1}]]
            if {$end ne ""} {
                return $end
            }
        }
    }
    return ""
}

proc clock_of {flop} {
    global flop_clock
    if {[info exists flop_clock($flop)]} {
        return $flop_clock($flop)
    }
    return [ungated_port_or_gate [[$flop findITerm CLK] getNet]]
}

# The clock port of a net, through clock gates too
proc ungated_port_or_gate {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
}

# Link the new flops into the chains
# A clk flop goes into chains 0 to 14 and a pclk flop into the last chain,
# each after the nearest chain flop of its own leaf, or of its own clock
# when its leaf has none (never after a chain's last flop), so that both
# of its links join flops of one clock. A synchronizer's first stage
# stays off the chains with its scan input on its own output, as in the
# stitch stage.
# The candidates are visited in chain order, with each new flop appended
# once linked, so that a tie in distance goes to the same flop in every
# run; an array's own order follows the handles' memory addresses.
set chains [trace_chains]
set apb_chain [expr {[llength $chains] - 1}]
array set chain_of {}
set chain_members {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    foreach inst [lindex $chains $chain] {
        set chain_of($inst) $chain
        lappend chain_members $inst
    }
    set chain_end([lindex $chains $chain end]) 1
}
set first_stages 0
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
    if {[regexp {sync\.stage1_q} [$flop getName]]} {
        [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
        incr first_stages
        continue
    }
    set clock $flop_clock($flop)
    set leaf_net [[$flop findITerm CLK] getNet]
    lassign [$flop getLocation] x y
    set best ""
    foreach pass {leaf clock} {
        foreach inst $chain_members {
            set chain $chain_of($inst)
            if {($clock eq "pclk") != ($chain == $apb_chain)} {
                continue
            }
            if {[info exists chain_end($inst)] || ($pass eq "leaf" && [[$inst findITerm CLK] getNet] ne $leaf_net)} {
                continue
            }
            lassign [$inst getLocation] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        error "no chain flop of $clock for [$flop getName]"
    }
    set end [link_end [[$best findITerm QN] getNet] 8]
    if {$end eq ""} {
        error "the chain link after [$best getName] has no end"
    }
    set link_net [$end getNet]
    $end disconnect
    $end connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $link_net
    set chain_of($flop) $chain_of($best)
    lappend chain_members $flop
}

# Check the chains and write their lengths
set chains [trace_chains]
set chained 0
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![regexp {sync\.stage1_q} [$inst getName]]} {
        incr scan_flops
    }
}
array set is_new_flop {}
foreach flop $new_flops {
    set is_new_flop($flop) 1
}
set links {}
set chains_file [open $build/chains_overload.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set members [lindex $chains $chain]
    puts $chains_file "$chain [llength $members]"
    incr chained [llength $members]
    for {set index 1} {$index < [llength $members]} {incr index} {
        set from [lindex $members [expr {$index - 1}]]
        set to [lindex $members $index]
        if {[info exists is_new_flop($from)] || [info exists is_new_flop($to)]} {
            lappend links [list $chain [$from getName] [clock_of $from] [[[$from findITerm CLK] getNet] getName] \
                [$to getName] [clock_of $to] [[[$to findITerm CLK] getNet] getName]]
        }
    }
    foreach inst $members {
        set clock [clock_of $inst]
        if {($clock eq "pclk") != ($chain == $apb_chain)} {
            error "chain $chain holds [$inst getName] of $clock"
        }
    }
    if {[regexp {sync\.stage1_q} [[lindex $members end] getName]]} {
        error "chain $chain ends on a synchronizer first stage"
    }
}
close $chains_file
puts "Overload: $chained of $scan_flops scan flops on [llength $chains] chains, $first_stages new first stages left off"
if {$chained != $scan_flops} {
    error "$chained of $scan_flops scan flops are on a chain"
}
set links_file [open $report_dir/${stage}_links.txt w]
puts $links_file "chain from from_clock from_leaf to to_clock to_leaf"
set shared_leaf 0
foreach link $links {
    puts $links_file [join $link " "]
    lassign $link chain from from_clock from_leaf to to_clock to_leaf
    if {$from_clock ne $to_clock} {
        error "chain link from $from to $to joins $from_clock and $to_clock"
    }
    if {$from_leaf eq $to_leaf} {
        incr shared_leaf
    }
}
close $links_file
set clock_file [open $report_dir/${stage}_clocks.txt w]
puts $clock_file "flop leaf_net distance_um"
puts $clock_file [join $clock_report "\n"]
close $clock_file
puts "Overload: [llength $links] chain links to or from a new flop, $shared_leaf of them within one leaf, written to $report_dir/${stage}_links.txt"

global_connect
if {[info exists ::env(OVERLOAD_HOOKUP_ONLY)]} {
    write_def $build/${stage}_hookup.def
    puts "Overload: hookup written to $build/${stage}_hookup.def, stopping before routing"
    exit 0
}

# Destroy the wiring of every net whose pins changed
set touched 0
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
puts "Overload: [llength $new_cells] new cells, [array size changed] nets changed, $touched wires destroyed"

# Route the changed nets
global_route -end_incremental -congestion_report_file $report_dir/congestion_$stage.rpt

# Route in detail
# A router run on a routed block has stopped on a pin without access
# (DRT-1231) on nets that the edit never touched. The retry then destroys
# every signal wire and routes again from the kept guides.
if {[catch {detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1} message]} {
    puts "Overload: detailed routing stopped ($message), routing every signal net again"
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
