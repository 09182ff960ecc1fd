# Functional mode

# Clocks
create_clock -name clk -period 904.2 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Case analysis
# Scan shift is off in the functional mode, so every scan flop takes its
# functional input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/common.sdc

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Sample input, from the adjacent down-converter
set sample_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] occ_start}]
set_input_delay {*}$core_clock -max 360 $sample_inputs
set_input_delay {*}$core_clock -min 0 $sample_inputs
set_output_delay {*}$core_clock -max 360 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# Spectra output, to the packer across the die
set spectra_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
set_input_delay {*}$core_clock -max 450 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 450 $spectra_outputs
set_output_delay {*}$core_clock -min 0 $spectra_outputs

# APB
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Asynchronous resets
# A zero delay gives each reset pin a clock, without which check_setup
# counts the synchronizer's first stage as unconstrained. The pins are
# bounded with the other exceptions. rst_n has no budget of its own and
# counts from the clock pin's edge rather than from the mean arrival, so its
# gate on m_axis_tvalid gets the period less the packer's 450 ps.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]

# Scan ports, 40% of the period of each chain's clock
# Chains 0 to 14 run on clk and chain 15 on pclk.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max [expr {0.4 * 904.2}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.4 * 904.2}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[15]}]
