eco-6: a trial of the window rule for whole-leaf delays
=======================================================

``make clock-report`` on 6_eco2 of the second closing build (signoff-4)
read 356.0 to 438.6 ps at SS, 82.5 ps of skew against the 80 ps target,
where 6_final had read 356.5 to 430.5 ps. A listing of the clock pins
past 430.5 ps (a copy of ``scripts/clock_report.tcl`` that also prints
each late pin's leaf and the cell above it) gave 24 pins, all on
``clkbuf_leaf_11_clock_channel2_registers`` below ``clock_skew_1``, the
first delay buffer that the first ECO round's ``delay_capture_leaves``
put above a capturing leaf: the SRAM write data of banks 5 to 7, the
butterfly's ``sum_real`` and ``u_fft.difference_hold_q``. Single-flop
moves are held to the tree's window of arrivals; whole-leaf delays were
not.

The rule: a leaf is delayed only if its latest flop's arrival plus the
20 ps step and 5 ps stays inside the window. A trial of the first round's
edits with it, stopped before legalizing, on the closing build's 6_final
with the parasitics that ``make eco`` extracted, on 3 threads::

    ECO: latest clock arrivals from 356.5 to 430.5 ps, kept by every single-flop move
    ECO: 8 pads removed above launching leaves
    ECO: 3 delay buffers above capturing leaves
    Slack after setup repair
      slow setup WNS    -14.0 ps  TNS      -32.1 ps  hold WNS     -1.8 ps
    ECO: 153 capturing flops delayed, 27 launching flops taken off their leaf
    Slack after moving the clocks of single flops
      slow setup WNS      5.6 ps  TNS        0.0 ps  hold WNS     -1.8 ps
    ECO: 179 flops on paths under 30 ps swapped to SLVT
    Slack after the second setup repair
      slow setup WNS     24.9 ps  TNS        0.0 ps  hold WNS     -1.8 ps
      fast setup WNS    186.4 ps  TNS        0.0 ps  hold WNS    -14.1 ps

Without the rule the same edits read +30.1 ps (eco-4), which sign-off's
extraction then read as +12.2 ps; by the same 17.9 ps the rule's result
would read about +7 ps, and the second round sizes whatever stands under
10 ps. The rule is committed after the tag of the second closing build
and has not been through a build, routing or sign-off.
