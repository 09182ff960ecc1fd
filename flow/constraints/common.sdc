# Constraints shared by both modes

# Drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The preamble buffer has a typical view only, so it carries twice the
# cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]

# Crossings between clk and pclk
# Every signal between the domains is a synchronized level or a bundle held
# stable by a handshake. A bound of one core period keeps the bundle's skew
# well inside the two synchronizer cycles that pass before it is sampled.
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 904.2 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold has no meaning across asynchronous clocks, so only the bound above stays
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Asynchronous resets
# Each reset pin drives the first stage of its two-flop synchronizer, and
# rst_n also gates m_axis_tvalid at the port, so that the stream's valid is
# low in every cycle of its reset. The bound keeps those wires short, and
# hold is left out because the pin changes at any time.
set_max_delay 904.2 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]
