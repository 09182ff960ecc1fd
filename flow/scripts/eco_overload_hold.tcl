# Hold repair on the overload flags' paths
#
# Sourced by eco.tcl as its edits (ECO_EDITS), after it has read the
# parasitics extracted from the overload stage's routed database. Only the
# new and changed paths, and paths under the start's worst hold, are
# repaired: the paths that end at a new flop, or
# start at a new flop or pass a new gate. A block-wide repair with this
# margin would put hold buffers on paths that the change never touched.
# Each failing endpoint gets a delay buffer in front of its pin when its
# setup slack at the slow corner can afford the buffer with margin. The
# new nets are timed without wires until the stage routes them, so their
# paths read short and hold is judged on the safe side.

set overload_hold_margin 10.0
set overload_setup_margin 10.0
set overload_hold_master HB1xp67_ASAP7_75t_L
# Setup delay of one delay buffer at the slow corner, with its wire
set overload_buffer_delay 35.0

source flow/scripts/overload_paths.tcl
set overload_cells [overload_cells $block $::env(OVERLOAD_ADDED)]

set endpoints [overload_endpoints $overload_cells]
puts [format "Overload hold: %d endpoints on new and changed paths, worst hold %.1f ps" \
    [llength $endpoints] [worst_hold $endpoints]]

# Hold the start database's worst hold everywhere
# The new flops load the leaves that they hang on and move their
# neighbours' clocks by a fraction of a picosecond, so an untouched path
# can fall below the start's worst. HOLD_FLOOR gives that figure, and each
# register input under it (with half a picosecond to spare) joins the
# repair with the floor as its margin.
array set endpoint_margin {}
foreach pin $endpoints {
    set endpoint_margin([get_full_name $pin]) $overload_hold_margin
}
if {[info exists ::env(HOLD_FLOOR)] && $::env(HOLD_FLOOR) ne ""} {
    set floor_margin [expr {$::env(HOLD_FLOOR) + 0.5}]
    set below 0
    foreach pin [all_registers -data_pins] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $floor_margin
                && ![info exists endpoint_margin([get_full_name $pin])]} {
            lappend endpoints $pin
            set endpoint_margin([get_full_name $pin]) $floor_margin
            incr below
        }
    }
    puts [format "Overload hold: %d other register inputs under the floor of %.2f ps" $below $::env(HOLD_FLOOR)]
}

# Put delay buffers in front of the failing endpoints
set hold_index 0
foreach inst [$block getInsts] {
    if {[regexp {^overload_hold_([0-9]+)$} [$inst getName] -> index] && $index >= $hold_index} {
        set hold_index [expr {$index + 1}]
    }
}
set skipped {}
for {set round 1} {$round <= 6} {incr round} {
    set added 0
    foreach pin $endpoints {
        if {[get_property $pin is_port]} {
            continue
        }
        set hold [get_property $pin slack_min]
        if {![string is double -strict $hold] || $hold >= $endpoint_margin([get_full_name $pin])} {
            continue
        }
        set setup [get_property $pin slack_max]
        if {[string is double -strict $setup] && $setup < $overload_setup_margin + $overload_buffer_delay} {
            lappend skipped [get_full_name $pin]
            continue
        }
        set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm [get_property $pin lib_pin_name]]
        lassign [$iterm getAvgXY] - x y
        insert_buffer -buffer_cell $overload_hold_master -load_pins [list $pin] -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
            -buffer_name overload_hold_$hold_index -net_name overload_hold_${hold_index}_net
        lappend overload_cells [$block findInst overload_hold_$hold_index]
        incr hold_index
        incr added
    }
    puts [format "Overload hold round %d: %d delay buffers, worst hold on the new paths %.1f ps" \
        $round $added [worst_hold $endpoints]]
    if {$added == 0} {
        break
    }
}
global_connect
set skipped [lsort -unique $skipped]
if {[llength $skipped] > 0} {
    puts "Overload hold: [llength $skipped] endpoints left, their setup slack cannot take a buffer: [join $skipped { }]"
}
report_slack "Slack after the overload hold repair"
