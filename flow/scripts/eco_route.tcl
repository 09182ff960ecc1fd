# Detailed routing of an ECO round, in a session of its own
#
# Run by flow/scripts/eco.tcl on the round's edited and globally routed
# database (STAGE_INPUT); writes the round's database (STAGE_OUTPUT), its
# netlist and its DEF. It stops with an error on a pin without an access
# point (DRT-1231), which the round handles, and on any routing violation
# that the router leaves.

set ::clock_tree_built 1

source flow/scripts/settings.tcl
source flow/scripts/load.tcl

set block [ord::get_db_block]
set build [file dirname $::env(STAGE_OUTPUT)]
set stage [file rootname [file tail $::env(STAGE_OUTPUT)]]
set report_dir $::env(REPORT_DIR)
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $report_dir/${stage}_antennas.rpt]
for {set round 1} {$antenna_nets > 0 && $round <= 3} {incr round} {
    repair_antennas -iterations 3
    detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1
    set antenna_nets [check_antennas -report_file $report_dir/${stage}_antennas.rpt]
}
# Any violation left by the router fails the round
set drc_file $report_dir/${stage}_drc.rpt
if {![file exists $drc_file]} {
    error "ECO: no routing violation report $drc_file"
}
set drc_handle [open $drc_file]
set drc_count [regexp -all {violation type:} [read $drc_handle]]
close $drc_handle
puts "Routing violations after the ECO: $drc_count"
if {$drc_count > 0} {
    error "ECO: $drc_count routing violations left, see $drc_file"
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

write_db $::env(STAGE_OUTPUT)
write_verilog $build/$stage.v
write_def $build/$stage.def
