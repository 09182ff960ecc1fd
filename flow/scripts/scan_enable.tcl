# Port buffers and scan enable tree

set ::clock_tree_built 1

source flow/scripts/settings.tcl
source flow/scripts/load.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
source flow/scripts/release.tcl

# Buffer every data port
# Each port that switches gets its own buffer beside the pin. In scan shift
# no port is held by case analysis, so scan_en is buffered with the rest.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
detailed_placement

# Build the scan enable tree
# The functional mode holds scan_en at 0, so placement repair left all of its
# 24,304 loads on the port, and repair_design strings long chains of slew
# buffers on such a net. The tree is built by location instead: a leaf
# buffer for at most 24 loads in each 12 um tile, then branch buffers for
# 48 um tiles, trunk buffers for 100 um tiles, one buffer for each quarter
# of the die and a root at their centre.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm scan_en] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set port_buffer [$iterm getInst]
    }
}
if {$port_buffer eq ""} {
    error "scan_en has no port buffer"
}
set enable_net [[$port_buffer findITerm Y] getNet]

proc tree_level {loads tile master prefix group_size} {
    global block db dbu
    array set groups {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        set key [expr {int($x / ($tile * $dbu))}],[expr {int($y / ($tile * $dbu))}]
        lappend groups($key) $iterm
    }
    set inputs {}
    set index 0
    foreach key [lsort [array names groups]] {
        set members $groups($key)
        for {set first 0} {$first < [llength $members]} {incr first $group_size} {
            set group [lrange $members $first [expr {$first + $group_size - 1}]]
            set sum_x 0
            set sum_y 0
            foreach iterm $group {
                lassign [$iterm getAvgXY] found x y
                incr sum_x [expr {round($x)}]
                incr sum_y [expr {round($y)}]
            }
            set buffer [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$index]
            $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${prefix}_net_$index]
            [$buffer findITerm Y] connect $net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $net
            }
            lappend inputs [$buffer findITerm A]
            incr index
        }
    }
    puts "scan_en tree: $index buffers of $master for [llength $loads] loads"
    return $inputs
}

set loads [lmap iterm [$enable_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set leaf_inputs [tree_level $loads 12.0 BUFx4_ASAP7_75t_L scan_enable_leaf 24]
set branch_inputs [tree_level $leaf_inputs 48.0 BUFx12f_ASAP7_75t_L scan_enable_branch 16]
set trunk_inputs [tree_level $branch_inputs 100.0 BUFx16f_ASAP7_75t_L scan_enable_trunk 8]
set main_inputs [tree_level $trunk_inputs 170.0 BUFx16f_ASAP7_75t_L scan_enable_main 4]
set root_inputs [tree_level $main_inputs 1000.0 BUFx16f_ASAP7_75t_L scan_enable_root 4]
foreach iterm $root_inputs {
    $iterm connect $enable_net
}
puts "scan_en tree: [llength $root_inputs] roots on [$enable_net getName]"
detailed_placement

# Repair what remains
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_slack "Slack after the scan enable is buffered ($::env(MODE))"
report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach inst $held_cells {
    $inst setDoNotTouch 1
}
write_db $::env(STAGE_OUTPUT)
