# Global placement

source flow/scripts/settings.tcl
source flow/scripts/load.tcl
source flow/scripts/pins.tcl

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Place the pins against a first placement
global_placement -skip_io -density 0.55
place_pins_by_side

# Place with timing and routability
# PLACE_TIMING_DRIVEN=0 leaves out the timing-driven rounds, for checks
# that judge constraints, taps, macros, supplies, pins and chains but not
# slack. The rounds took 23 of CI's 35 minutes; the stage runner hashes
# the setting, so such a placement never stands in for the flow's.
if {[info exists ::env(PLACE_TIMING_DRIVEN)] && $::env(PLACE_TIMING_DRIVEN) eq "0"} {
    puts "Global placement without the timing-driven rounds"
    global_placement -routability_driven -density 0.55
} else {
    global_placement -timing_driven -routability_driven -density 0.55
}

# Fail on any constraint problem in the final netlist
# check_setup only warns, for example on an unconstrained endpoint. The
# database is written first, so that a failure can be read.
write_db $::env(STAGE_OUTPUT)
utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
if {[string trim $setup_messages] ne ""} {
    error "check_setup found problems"
}
