# Scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source flow/constraints/common.sdc

# Budgets from the mean clock arrival at the registers
# The tester drives every port, so each one gets 40% of the shift period on
# the clock of the registers behind it. scan_en stays free, so that its
# change between shift and capture is timed.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Core clock ports
set core_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] occ_start m_axis_tready scan_en}]
set core_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# APB clock ports
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[15]}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan enable against both clocks
# scan_en reaches the registers of both domains, so it is timed against each
# clock by itself, with setup and hold. The tester's 4 ns budget does not fit
# the one-core-period bound between the clocks, which is meant for the
# functional crossings, so scan_en is bounded by one shift period instead:
# the bound covers the paths from scan_en to every register, and hold stays
# checked within each domain.
set_input_delay {*}$apb_clock -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0 -add_delay [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]

# Asynchronous resets, given a clock only so that their bounds apply
# rst_n counts from the clock pin's edge, as in the functional mode.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]

# The gate of rst_n on m_axis_tvalid is timed against the shift period, as
# every other output is in this mode, instead of the one-core-period bound
# of the reset pins.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports m_axis_tvalid]
