# Timing repair after the tree

# Read the constraints with the tree built
# Clocks are then propagated and port budgets count from the mean arrival.
set ::clock_tree_built 1

source flow/scripts/settings.tcl
source flow/scripts/load.tcl

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer

source flow/scripts/release.tcl

estimate_parasitics -placement
report_slack "Slack after the tree ($::env(MODE))"

# Repair setup, then hold with margin at both corners
# Setup is repaired only in the functional mode. The shift pass adds hold
# buffers on the chains, where neighbouring flops sit on different leaves.
if {$::env(MODE) eq "func"} {
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 10 -skip_last_gasp
    detailed_placement
    estimate_parasitics -placement
    report_slack "Slack after setup repair"
}
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
detailed_placement
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_slack "Slack after hold repair"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_design_area

foreach inst $held_cells {
    $inst setDoNotTouch 1
}
write_db $::env(STAGE_OUTPUT)
