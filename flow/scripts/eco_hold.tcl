# Second ECO round: repair on the first round's own routed result
#
# Sourced by eco.tcl as its edits (ECO_EDITS), after it has read the
# parasitics extracted from the first round's database. The first round
# times every net that it changes without that net's wire (OpenROAD keeps
# no estimate beside read parasitics, EST-0104), so its hold repair to
# +8.0 ps left 4 inputs 6.7 ps short at the fast corner in sign-off
# (signoff-3). Here every net has its extracted wire. The round moves no
# clock, so the port registers and the clock pins' slew stay as the first
# round left them; it sizes for setup where the slow corner is under its
# margin, then repairs hold with margin.
#
# The nets that this round splits are again timed without their wires, but
# no clock net changes here, and a data net's wire only adds delay to a
# short path. A trial on the closing build's 6_eco read the same slack as
# sign-off before any edit (+6.8 ps setup at SS, -6.7 ps hold at FF), and
# with a 15 ps hold margin put 2,102 hold buffers on 2,094 endpoints; the
# margin is 10 ps. Sign-off's typical corner is not in this view; its hold
# lay between the slow and fast corners' in signoff-3 (+7.5 ps at TT).

set eco2_setup_margin 10.0
set eco2_hold_margin 10.0

set setup_wns [sta::worst_slack -corner slow -max]
if {$setup_wns < $eco2_setup_margin} {
    puts [format "ECO2: setup %.1f ps under the %.1f ps margin, sizing" $setup_wns $eco2_setup_margin]
    if {[catch {repair_timing -setup -setup_margin $eco2_setup_margin -repair_tns 100 -max_passes 3 \
            -skip_last_gasp -skip_buffering -skip_gate_cloning} message]} {
        puts "ECO2: setup sizing stopped ($message)"
    }
    report_slack "Slack after the second round's sizing"
} else {
    puts [format "ECO2: setup %.1f ps, no sizing" $setup_wns]
}
repair_timing -hold -hold_margin $eco2_hold_margin -max_buffer_percent 1
report_slack "Slack after the second round's hold repair"
