# Floorplan and scan settings

# Outline
set start_utilization 0.53
set aspect_ratio 1.28
set core_margin 2.16

# Preamble buffer array
set macro_master fakeram7_2048x39
set macro_channel 14.0
set macro_halo 1.5

# Pins by side, as glob patterns of port names
set pin_sides {
    left   {s_axis_* occ_start}
    bottom {m_axis_* pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_*}
    right  {clk rst_n}
}
set clock_pin_span 8.0

# Routing layers
# The clock nets above the leaves are routed on M6 and M7 (run cts-4: 57.6 ps
# earlier at the latest pin than on M4 to M7), and timing from repair after
# the tree on estimates clock wires as M6, which matched the global routes
# there within 11 ps where the M5 estimate read 57 ps late.
set signal_layers {M2 M7}
set clock_layers {M6 M7}
set clock_wire_layer M6

# Scan
set scan_master SDFHx1_ASAP7_75t_L
set tap_master TAPCELL_ASAP7_75t_L
