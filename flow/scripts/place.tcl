# Repair and legalization

source flow/scripts/settings.tcl
source flow/scripts/load.tcl
source flow/scripts/regions.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Give each load of a tie cell a tie cell of its own
# Synthesis left single tie cells driving up to 35 buffers, whose slew
# breaks the limit. The pattern matches the cell in every corner's library,
# and the command takes the first.
repair_tie_fanout -separation 0.5 */TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 */TIEHIx1_ASAP7_75t_L/H

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -slew_margin 10

# Legalize
detailed_placement
check_placement -verbose

# Repair setup at the slow corner
# The effort on each endpoint is bounded, because the first run spent over
# 20 minutes on the first of 2,439 violating endpoints.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_last_gasp
detailed_placement
check_placement -verbose

# Report timing and utilization
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_design_area
report_region_utilization

write_db $::env(STAGE_OUTPUT)
