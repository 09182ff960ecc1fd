# Clock tree

source flow/scripts/settings.tcl
source flow/scripts/load.tcl
source flow/scripts/regions.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Release the slice flops for the tree
# They are dont_touch, which bars the tree builder from their clock pins.
# The flag is put back before the database is written.
set held_cells [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held_cells {
    $inst setDoNotTouch 0
}

# Time clock wires as M5 while the tree is built
# The platform's clock estimate (51 ohm/um) is that of the lower layers.
# Padding is chosen later on the global routes.
set_wire_rc -clock -layer M5

# Every clock buffer is SLVT
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set trunk_master BUFx16f_ASAP7_75t_SL
set branch_master BUFx16f_ASAP7_75t_SL
set leaf_master BUFx12f_ASAP7_75t_SL
set delay_master BUFx4_ASAP7_75t_SL
set trunk_step [expr {round(150.0 * $dbu)}]
set spine_step [expr {round(110.0 * $dbu)}]

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc place_clock_buffer {name master x y} {
    global db block
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc centre_of {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [list [expr {round([::tcl::mathop::+ 0.0 {*}$xs] / [llength $xs])}] \
        [expr {round([::tcl::mathop::+ 0.0 {*}$ys] / [llength $ys])}]]
}

proc iterm_location {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lassign [$iterm getAvgXY] found x y
        return [list $x $y]
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the regions
foreach region [floorplan_regions] {
    set box([lindex $region 0]) [lrange $region 1 end]
}
set channels [lsort [array names box channel*]]
lassign $box(west) west_xmin west_ymin west_xmax west_ymax
lassign $box(south) south_xmin south_ymin south_xmax south_ymax
set top [expr {[$core yMax] - [um 3.0]}]
proc channel_x {channel} {
    global box
    return [expr {([lindex $box($channel) 0] + [lindex $box($channel) 2]) / 2}]
}
proc nearest_channel {x} {
    global channels
    set best ""
    foreach channel $channels {
        if {$best eq "" || abs([channel_x $channel] - $x) < abs([channel_x $best] - $x)} {
            set best $channel
        }
    }
    return $best
}

# Take the macros' clock pins off the net
# The tree builder would put them on a macro tree of their own, clocked well
# before the registers, so each gets a buffer of its own on its channel's
# tap.
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set macro_pins {}
foreach iterm [$root_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
    }
}
foreach iterm $macro_pins {
    $iterm disconnect
}

# Give every clock gate the SLVT ICGx8DC cell and stand it among its registers
# The legalizer moves the gates to free sites after the trunk is placed.
# Against the x5 cell, the gate's stage fell from 62.6 to 44.2 ps at the
# latest gated pin on global routes (run cts-4).
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    $inst swapMaster $gate_master
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    $gated_net setSigType CLOCK
    set points [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? [iterm_location $iterm] : [continue]}}]
    if {[llength $points] > 0} {
        $inst setLocation {*}[centre_of $points]
        lappend gates $inst
    }
}
puts "Clock gates: [llength $gates] set to [$gate_master getName] and moved to the centre of their registers"

# Find the registers on port paths of clk
# Signoff holds them within 5% of the period of the mean clock arrival, so
# each side's group gets a subtree of its own, which is later delayed to
# the mean arrival rather than to the latest.
proc register_insts {pins} {
    set registers {}
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[string match SDF* [[$inst getMaster] getName]]} {
            dict set registers $inst 1
        }
    }
    return [dict keys $registers]
}
foreach port [get_ports {s_axis_* occ_start m_axis_*}] {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -flat -endpoints_only]
    } else {
        set pins [get_fanin -to $port -flat -startpoints_only]
    }
    foreach inst [register_insts $pins] {
        set port_register($inst) 1
    }
}
puts "Port registers on clk: [array size port_register]"

# Find each macro's write and read registers
# Registers in a channel hang on its tap with the macros' clock pins, and
# the others go by location. Read registers go with the south band, which
# also clocks the butterfly, so that the read path stays within one
# subtree.
foreach iterm $macro_pins {
    set channel_of_macro([$iterm getInst]) [nearest_channel [lindex [iterm_location $iterm] 0]]
}
foreach cell [get_cells -hierarchical -filter "ref_name == $macro_master"] {
    set macro [sta::sta_to_db_inst $cell]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs [lmap pin $inputs {expr {[get_property $pin lib_pin_name] eq "clk" ? [continue] : $pin}}]
    foreach inst [register_insts [get_fanin -to $inputs -flat -startpoints_only]] {
        set write_register($inst) $channel_of_macro($macro)
    }
    foreach inst [register_insts [get_fanout -from $outputs -flat -endpoints_only]] {
        set read_register($inst) 1
    }
}
puts "Macro registers: [array size write_register] write, [array size read_register] read"

# Sort the clock sinks by subtree
set groups {west_north west_south south ports_west ports_south}
foreach channel $channels {
    lappend groups $channel
}
foreach group [concat west $groups] {
    set sinks($group) {}
}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    lassign [iterm_location $iterm] x y
    if {[info exists port_register($inst)]} {
        set group [expr {$x < $west_xmax ? "ports_west" : "ports_south"}]
    } elseif {[info exists read_register($inst)]} {
        set group south
    } elseif {$x < $west_xmax} {
        set group west
    } elseif {$y < $south_ymax} {
        set group south
    } else {
        set group [nearest_channel $x]
    }
    lappend sinks($group) $iterm
}
if {[llength $sinks(west)] == 0 || [llength $sinks(south)] == 0} {
    error "the tree needs sinks in the west region and in the south band"
}

# Halve the west region at the sinks' median height
# Each half gets a tree whose root stands where its spine ends, so that no
# path runs down to the region's centre and back up.
set heights [lsort -integer [lmap iterm $sinks(west) {lindex [iterm_location $iterm] 1}]]
set west_middle [lindex $heights [expr {[llength $heights] / 2}]]
foreach iterm $sinks(west) {
    lappend sinks([expr {[lindex [iterm_location $iterm] 1] >= $west_middle ? "west_north" : "west_south"}]) $iterm
}
puts [join [lmap group $groups {format "%s %d" $group [llength $sinks($group)]}] ", "]

# Lay a chain of clock buffers through the waypoints
# A point closer than a step to the one after it is skipped.
proc lay_chain {prefix from waypoints step} {
    global trunk_master
    set kept {}
    set last [$from getLocation]
    for {set index 0} {$index < [llength $waypoints]} {incr index} {
        set point [lindex $waypoints $index]
        set next [lindex $waypoints [expr {$index + 1}]]
        if {$next ne "" && abs([lindex $next 0] - [lindex $last 0]) + abs([lindex $next 1] - [lindex $last 1]) <= $step} {
            continue
        }
        lappend kept $point
        set last $point
    }
    set chain {}
    set previous $from
    foreach point $kept {
        set index [llength $chain]
        set net [[$previous findITerm Y] getNet]
        if {$net eq "NULL"} {
            set net [clock_net ${prefix}_net_$index]
            [$previous findITerm Y] connect $net
        }
        set buffer [place_clock_buffer ${prefix}_[expr {$index + 1}] $trunk_master {*}$point]
        [$buffer findITerm A] connect $net
        lappend chain $buffer
        set previous $buffer
    }
    return $chain
}

# Split points of a straight run no longer than a step
proc straight_run {from_x from_y to_x to_y} {
    global spine_step
    set length [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
    set steps [expr {max(1, int(ceil(double($length) / $spine_step)))}]
    set points {}
    for {set step 1} {$step <= $steps} {incr step} {
        lappend points [list [expr {$from_x + ($to_x - $from_x) * $step / $steps}] \
            [expr {$from_y + ($to_y - $from_y) * $step / $steps}]]
    }
    return $points
}

proc sink_centre {sinks} {
    return [centre_of [lmap iterm $sinks {iterm_location $iterm}]]
}

# Lay the trunk from the pin along the channel tops
# The pin drives the wide wire to the first buffer at the top of the second
# channel from the east, about 85 um away, and the last buffer is the
# distribution point at the top of the westmost channel. Buffers stand at
# most a step apart.
set reversed [lreverse $channels]
set start [expr {[llength $reversed] > 2 ? 1 : 0}]
set first [place_clock_buffer clock_trunk_0 $trunk_master [channel_x [lindex $reversed $start]] $top]
[$first findITerm A] connect $root_net
set waypoints [lmap channel [lrange $reversed [expr {$start + 1}] end] {list [channel_x $channel] $top}]
set trunk [concat [list $first] [lay_chain clock_trunk $first $waypoints $trunk_step]]
set distribution [lindex $trunk end]
puts "Trunk: [llength $trunk] buffers from the pin to the distribution point at [lindex $channels 0]"

# Find the trunk net that passes each channel top
proc trunk_net_at {x} {
    global trunk root_net
    set best ""
    foreach buffer $trunk {
        set buffer_x [lindex [$buffer getLocation] 0]
        if {$buffer_x >= $x - [um 1.0] && ($best eq "" || $buffer_x < [lindex [$best getLocation] 0])} {
            set best $buffer
        }
    }
    if {$best eq ""} {
        return $root_net
    }
    return [[$best findITerm Y] getNet]
}

# Lay the spines from the distribution point
# The west spines enter the west region at its north end and end at the
# centre of each half's sinks, where the tree builder puts its own root.
# The south spine runs down the westmost channel and on toward the centre
# of the south band's sinks, one step short of it.
lassign [$distribution getLocation] point_x point_y
lassign [sink_centre $sinks(west_north)] north_x north_y
lassign [sink_centre $sinks(west_south)] west_x west_y
set north_spine [lay_chain clock_spine_north $distribution [list [list $north_x $north_y]] $trunk_step]
set west_spine [lay_chain clock_spine_west $distribution [list [list $north_x $north_y] [list $west_x $west_y]] $trunk_step]
lassign [sink_centre $sinks(south)] south_x south_y
set south_entry [list $point_x [expr {$south_ymax - [um 4.0]}]]
set south_run [concat [straight_run $point_x $point_y {*}$south_entry] [straight_run {*}$south_entry $south_x $south_y]]
set south_spine [lay_chain clock_spine_south $distribution [lrange $south_run 0 end-1] $spine_step]
if {[llength $north_spine] == 0 || [llength $west_spine] == 0 || [llength $south_spine] == 0} {
    error "a spine got no buffer"
}
puts "Spines: [llength $north_spine] buffers north-west, [llength $west_spine] south-west, [llength $south_spine] south"

# Drive each subtree's sinks from its own net
proc move_sinks {sinks net} {
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
}
set tree_nets {}
foreach {group driver} [list west_north [lindex $north_spine end] west_south [lindex $west_spine end] south [lindex $south_spine end]] {
    set net [clock_net clock_$group]
    [$driver findITerm Y] connect $net
    move_sinks $sinks($group) $net
    lappend tree_nets [$net getName]
}

# Tap the trunk at each channel top
# A channel's tap drives its macros' clock pins, each through a buffer of
# its own beside the pin, and the tree of its write registers.
set taps {}
foreach channel $channels {
    set tap [place_clock_buffer clock_tap_$channel $branch_master [channel_x $channel] $top]
    [$tap findITerm A] connect [trunk_net_at [channel_x $channel]]
    set tap_net [clock_net clock_$channel]
    [$tap findITerm Y] connect $tap_net
    lappend taps $tap
    if {[llength $sinks($channel)] > 0} {
        set net [clock_net clock_${channel}_registers]
        set root [place_clock_buffer clock_registers_$channel $branch_master {*}[sink_centre $sinks($channel)]]
        [$root findITerm A] connect $tap_net
        [$root findITerm Y] connect $net
        move_sinks $sinks($channel) $net
        lappend tree_nets [$net getName]
    }
}
set macro_index 0
foreach pin $macro_pins {
    set macro [$pin getInst]
    set name clock_macro_[incr macro_index]
    set buffer [place_clock_buffer $name BUFx8_ASAP7_75t_SL {*}[iterm_location $pin]]
    [$buffer findITerm A] connect [[[$block findInst clock_tap_$channel_of_macro($macro)] findITerm Y] getNet]
    set macro_net [clock_net ${name}_net]
    [$buffer findITerm Y] connect $macro_net
    $pin connect $macro_net
    puts [format "Macro %s on %s from the tap of %s" [$macro getName] $name $channel_of_macro($macro)]
}

# Give each side's port registers a subtree of their own
# The west group hangs early on its spine and the south group on the south
# band's tree, each early enough to be delayed to the mean arrival. Their
# roots are the branch cell, as strong as the spines that drive them.
set port_roots {}
foreach side {west south} spine_net [list [[[lindex $west_spine 0] findITerm Y] getNet] [$block findNet clock_south]] {
    set group_sinks $sinks(ports_$side)
    if {[llength $group_sinks] == 0} {
        continue
    }
    set port_root [place_clock_buffer clock_ports_$side $branch_master {*}[sink_centre $group_sinks]]
    [$port_root findITerm A] connect $spine_net
    set port_net [clock_net clock_ports_$side]
    [$port_root findITerm Y] connect $port_net
    move_sinks $group_sinks $port_net
    lappend port_roots $port_root
    lappend tree_nets clock_ports_$side
}

# Build each gate's subtree by hand
# A gate drives its leaf buffers directly, or through one level of branch
# buffers when it has more leaves than it can drive, so that no gated
# register is more than two buffers below its gate. Registers are split
# into compact groups by halving the longer side at the count's share.
# A leaf group is halved again while its longer side exceeds leaf_span:
# sparse registers (the halfband delay lines) otherwise gave a leaf of 16
# flops over 35 x 63 um, and 63 ps of clock slew at the typical corner
# against the limit of 60 (signoff-2).
set leaf_size 16
set leaf_span 40.0
set gate_fanout 8
set branch_fanout 12
proc split_points {items size {span 0}} {
    set count [llength $items]
    set parts [expr {int(ceil(double($count) / $size))}]
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$parts <= 1} {
        if {$span <= 0 || $count < 2 || max($width, $height) <= [um $span]} {
            return [list $items]
        }
        set parts 2
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set low_parts [expr {$parts / 2}]
    set cut [expr {round(double($count) * $low_parts / $parts)}]
    return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
        [split_points [lrange $sorted $cut end] $size $span]]
}
proc drive_groups {prefix groups master} {
    set inputs {}
    foreach group $groups {
        set name ${prefix}_[llength $inputs]
        set buffer [place_clock_buffer $name $master {*}[centre_of [lmap item $group {lrange $item 1 2}]]]
        set net [clock_net ${name}_net]
        [$buffer findITerm Y] connect $net
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend inputs [list [$buffer findITerm A] {*}[$buffer getLocation]]
    }
    return $inputs
}
set gate_index 0
set leaf_count 0
set branch_count 0
set gated_by_builder [expr {[info exists ::env(GATED_TREE)] && $::env(GATED_TREE) eq "builder"}]
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_by_builder} {
        lappend tree_nets [$gated_net getName]
        continue
    }
    set items [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? [list $iterm {*}[iterm_location $iterm]] : [continue]}}]
    if {[llength $items] <= $leaf_size} {
        continue
    }
    incr gate_index
    set size [expr {max($leaf_size, int(ceil(double([llength $items]) / ($gate_fanout * $branch_fanout))))}]
    set leaves [drive_groups clock_gate_${gate_index}_leaf [split_points $items $size $leaf_span] $leaf_master]
    incr leaf_count [llength $leaves]
    if {[llength $leaves] > $gate_fanout} {
        set leaves [drive_groups clock_gate_${gate_index}_branch [split_points $leaves $branch_fanout] $branch_master]
        incr branch_count [llength $leaves]
    }
    foreach leaf $leaves {
        [lindex $leaf 0] connect $gated_net
    }
}
puts "Gated subtrees: $gate_index built, $branch_count branch and $leaf_count leaf buffers"

# Give the trunk and spines double spacing on M4 to M7
# The kit's width table allows only 0.032, 0.16, 0.288 um and up on M6 and
# M7, so twice the minimum width is not a legal wire. A 0.16 um rule on M6
# and M7 was tried while clock nets could take M4 to M7: the global router
# then laid the trunk on M4 and M5 at minimum width. The trunk keeps the
# minimum width with double spacing; the clock layer range in the settings
# now holds it, and every clock net above the leaves, to M6 and M7.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set wide [expr {[$layer getName] in {M4 M5 M6 M7}}]
    lappend widths [$layer getName] [expr {double([$layer getWidth]) / $dbu}]
    lappend spacings [$layer getName] [expr {($wide ? 2.0 : 1.0) * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set wide_nets {}
foreach net [$block getNets] {
    if {[regexp {^clock_(trunk|spine_north|spine_west|spine_south)_net_} [$net getName]] || $net eq $root_net} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        lappend wide_nets [$net getName]
    }
}
puts "Trunk rule on [llength $wide_nets] nets: [join $wide_nets]"

# Legalize the fixed buffers and hold them in place
detailed_placement
set fixed [concat $trunk $north_spine $west_spine $south_spine $taps $port_roots]
foreach inst $fixed {
    $inst setPlacementStatus FIRM
}

# Feed the clock gates of each region beside its spine's last buffer
# A gated register lies three buffers (gate, branch, leaf) below its gate
# and an ungated one a single leaf below the tree builder's tree, so the
# gates leave the builder's nets. Gates within 40 um are grouped 4 to a
# buffer, through one level of feed buffers when there are more than 8
# groups, and a gate root beside the spine's last buffer drives them from
# that buffer's input, so that the builder's root and levels are not on
# a gate's path.
set gate_feed_count 0
foreach {group spine} [list west_north $north_spine west_south $west_spine south $south_spine] {
    set net [$block findNet clock_$group]
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend items [list $iterm {*}[iterm_location $iterm]]
        }
    }
    if {[llength $items] == 0} {
        continue
    }
    set inputs [drive_groups clock_gate_feed_${group} [split_points $items 4 40.0] $branch_master]
    if {[llength $inputs] > 8} {
        set inputs [drive_groups clock_gate_trunk_${group} [split_points $inputs 8] $branch_master]
    }
    set driver [lindex $spine end]
    set gate_root [place_clock_buffer clock_gate_root_$group $branch_master {*}[$driver getLocation]]
    [$gate_root findITerm A] connect [[$driver findITerm A] getNet]
    set feed_net [clock_net clock_gate_feed_$group]
    [$gate_root findITerm Y] connect $feed_net
    foreach input $inputs {
        [lindex $input 0] connect $feed_net
    }
    incr gate_feed_count [llength $inputs]
    puts "Gate feed $group: [llength $items] gates on [llength $inputs] buffers below [$gate_root getName]"
}

# Build the subtrees above the gates and the registers
# The tree builder's own rules stay off the clock nets, because repair
# after the tree has stopped on them (ODB-0445). The tree builder puts
# clock gates on a tree of their own, as it does macros. Clusters of 4
# within 40 um keep the buffer above each gate lightly loaded.
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
clock_tree_synthesis -clk_nets [join $tree_nets] \
    -buf_list $clock_buffers \
    -root_buf $trunk_master \
    -sink_clustering_enable \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 30 \
    -macro_clustering_size 4 \
    -macro_clustering_max_diameter 40 \
    -apply_ndr none \
    -repair_clock_nets

# Remove the buffers that only relay the clock to a gate or a near buffer
# A buffer goes when its output drives one clock gate, or one buffer within
# 10 um. Fixed buffers stay.
proc remove_relays {label} {
    global block
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "FIRM"} {
                continue
            }
            set output [$inst findITerm Y]
            set input [$inst findITerm A]
            set out_net [$output getNet]
            set in_net [$input getNet]
            if {$out_net eq "NULL" || $in_net eq "NULL" || [$out_net getSigType] ne "CLOCK" || [$out_net getBTerms] ne ""} {
                continue
            }
            set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] != 1} {
                continue
            }
            set load [lindex $loads 0]
            set load_master [[[$load getInst] getMaster] getName]
            lassign [$inst getLocation] x y
            lassign [[$load getInst] getLocation] load_x load_y
            set near [expr {abs($x - $load_x) + abs($y - $load_y) <= [um 10.0]}]
            if {!([string match ICG* $load_master] || ([string match BUF* $load_master] && $near))} {
                continue
            }
            $load disconnect
            $load connect $in_net
            $input disconnect
            $output disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
            incr removed
            set changed 1
        }
    }
    puts "Relay buffers removed $label: $removed"
}
# Take the repeaters off the trunk and spines
# The tree builder's wire repair times them as M5 and strings repeaters
# along them, so each repeater on a wide net is removed and its loads go
# back to the wide net.
set removed 0
foreach name $wide_nets {
    set net [$block findNet $name]
    set changed 1
    while {$changed} {
        set changed 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match wire* [$inst getName]]} {
                continue
            }
            set out_net [[$inst findITerm Y] getNet]
            foreach load [$out_net getITerms] {
                if {[$load isInputSignal]} {
                    $load disconnect
                    $load connect $net
                }
            }
            foreach bterm [$out_net getBTerms] {
                error "repeater [$inst getName] drives a port"
            }
            $iterm disconnect
            [$inst findITerm Y] disconnect
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
            incr removed
            set changed 1
            break
        }
    }
}
puts "Repeaters removed from the wide nets: $removed"
remove_relays "after the tree"

# Legalize the tree
detailed_placement
remove_relays "after legalization"
detailed_placement
check_placement -verbose

# Collect the clock pins below a clock input
# The walk passes through buffers and clock gates and stops at registers
# and macros.
proc clock_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
        return [$inst findITerm Y]
    }
    if {[string match ICG* $master]} {
        return [$inst findITerm GCLK]
    }
    return ""
}

proc sinks_below {iterm} {
    set output [clock_output [$iterm getInst]]
    if {$output eq ""} {
        return [list $iterm]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set sinks {}
    foreach load [$net getITerms] {
        if {$load ne $output && [$load isInputSignal]} {
            lappend sinks {*}[sinks_below $load]
        }
    }
    return $sinks
}

# Read the slow-corner arrival at every clock pin of clk
proc read_arrivals {} {
    global arrival_of
    array unset arrival_of
    foreach pin [all_registers -clock_pins -clock clk] {
        set arrival_of([sta::sta_to_db_inst [get_cells -of_objects $pin]]) [get_property $pin arrival_max_rise]
    }
}

# Put a chain of delay buffers ahead of a clock input
proc add_delay_buffers {input count} {
    global delay_master
    lassign [$input getAvgXY] found x y
    for {set step 0} {$step < $count} {incr step} {
        set name clock_delay_[incr ::delay_index]
        set buffer [place_clock_buffer $name $delay_master $x $y]
        set delay_net [clock_net ${name}_net]
        set upstream [$input getNet]
        $input disconnect
        $input connect $delay_net
        [$buffer findITerm Y] connect $delay_net
        [$buffer findITerm A] connect $upstream
        set input [$buffer findITerm A]
    }
}

# Legalize what a round added and route it again
proc finish_round {} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# Latest arrival below a clock input, kept for the round
proc latest_below {iterm} {
    global arrival_of latest_memo
    set key [$iterm getId]
    if {[info exists latest_memo($key)]} {
        return $latest_memo($key)
    }
    set latest ""
    set output [clock_output [$iterm getInst]]
    if {$output eq ""} {
        if {[info exists arrival_of([$iterm getInst])]} {
            set latest $arrival_of([$iterm getInst])
        }
    } elseif {[$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
            if {$load ne $output && [$load isInputSignal]} {
                set below [latest_below $load]
                if {$below ne "" && ($latest eq "" || $below > $latest)} {
                    set latest $below
                }
            }
        }
    }
    set latest_memo($key) $latest
    return $latest
}

# Delay the early parts of the tree, a few buffers a round
# Each round times the tree, walks it from the pin, and puts delay buffers
# ahead of the highest clock input whose whole subtree ends more than the
# threshold before the latest pin less the tolerance, one for the threshold
# and one more for each further 30 ps, which is more than a buffer's delay.
# The walk does not go below an input it delayed. Timing again after each
# round keeps the step from overshooting.
proc pad_tree {root_net skipped tolerance threshold rounds} {
    global arrival_of latest_memo
    for {set round 1} {$round <= $rounds} {incr round} {
        read_arrivals
        array unset latest_memo
        set all [lmap inst [array names arrival_of] {set arrival_of($inst)}]
        set target [expr {[tcl::mathfunc::max {*}$all] - $tolerance}]
        global_route -start_incremental
        set added 0
        set nets [list $root_net]
        while {[llength $nets] > 0} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [$load getInst] in $skipped} {
                    continue
                }
                set latest [latest_below $load]
                if {$latest eq ""} {
                    continue
                }
                if {$target - $latest >= $threshold} {
                    set count [expr {1 + int(($target - $latest - $threshold) / 30.0)}]
                    add_delay_buffers $load $count
                    incr added $count
                    continue
                }
                set output [clock_output [$load getInst]]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
        finish_round
        puts [format "Padding round %d: %d delay buffers below %.1f ps" $round $added [expr {$target - $threshold}]]
        if {$added == 0} {
            break
        }
    }
}

# Delay each port register group to the mean arrival of clk
# The group's own mean is brought to the mean of every clk pin, rounded to
# the nearest buffer.
proc balance_ports {port_roots} {
    global arrival_of
    read_arrivals
    set all [lmap inst [array names arrival_of] {set arrival_of($inst)}]
    set mean [expr {[::tcl::mathop::+ {*}$all] / [llength $all]}]
    global_route -start_incremental
    foreach root $port_roots {
        set input [$root findITerm A]
        set arrivals {}
        foreach iterm [sinks_below $input] {
            if {[info exists arrival_of([$iterm getInst])]} {
                lappend arrivals $arrival_of([$iterm getInst])
            }
        }
        if {[llength $arrivals] == 0} {
            continue
        }
        set group_mean [expr {[::tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set count [expr {max(0, round(($mean - $group_mean) / 22.0))}]
        puts [format "Port group %s: mean arrival %.1f ps (%.1f to %.1f) against %.1f ps for clk, %d delay buffers" \
            [$root getName] $group_mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $count]
        add_delay_buffers $input $count
    }
    finish_round
}

proc report_arrivals {label} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock clk] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals $arrival
        }
    }
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts [format "%s: clk arrivals %.1f to %.1f ps, skew %.1f ps, at %d clock pins" \
        $label $earliest $latest [expr {$latest - $earliest}] [llength $arrivals]]
}

# Report the arrival at each stage of the tree's latest path
proc report_latest_path {label} {
    set latest ""
    foreach pin [all_registers -clock_pins -clock clk] {
        set arrival [get_property $pin arrival_max_rise]
        if {$latest eq "" || $arrival > [lindex $latest 1]} {
            set latest [list $pin $arrival]
        }
    }
    set pin [lindex $latest 0]
    set stages {}
    while {1} {
        set cell [get_cells -of_objects $pin]
        lappend stages [format "    %-64s %-22s %7.1f ps" [get_full_name $pin] [get_property $cell ref_name] \
            [get_property $pin arrival_max_rise]]
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] == 0} {
            break
        }
        set driver [lindex $drivers 0]
        set driver_cell [get_cells -of_objects $driver]
        set input [expr {[string match ICG* [get_property $driver_cell ref_name]] ? "CLK" : "A"}]
        set pin [get_pins -of_objects $driver_cell -filter "lib_pin_name == $input"]
    }
    puts "$label, latest clock path from its sink to the pin:"
    puts [join $stages "\n"]
}

# Time the tree on global routes and pad it
# The trunk and spines are routed with their rule, and padding is
# chosen on those wires rather than on the M5 estimate.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_arrivals "After the tree, M5 estimate"
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_report_file $::env(REPORT_DIR)/tree_congestion.rpt
estimate_parasitics -global_routing
report_arrivals "After the tree, on global routes"
report_latest_path "Before padding"
if {[info exists ::env(TREE_DEBUG_DB)]} {
    write_db $::env(TREE_DEBUG_DB)
}
set ::delay_index 0
pad_tree $root_net $port_roots 15.0 25.0 20
balance_ports $port_roots
report_arrivals "After balancing, on global routes"
report_latest_path "After balancing"

# Report the tree at both corners
report_clock_skew
report_clock_latency -clocks clk
report_clock_latency -clocks clk -scenes fast
report_checks -path_delay min_max -format end -group_path_count 3

foreach inst $held_cells {
    $inst setDoNotTouch 1
}
write_db $::env(STAGE_OUTPUT)
