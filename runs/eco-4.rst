eco-4: the first ECO round of the second closing build, with its port and slew rules
====================================================================================

The closing build's folder (signoff-3) was brought to commit 693db07 and
``make eco`` ran in it on 12 threads. Every stage up to 6_final kept its
database, since none of its inputs changed. The first round
(``flow/scripts/eco.tcl``, ``flow/scripts/useful_skew.tcl``) now runs with
the three rules that came after signoff-3: no move of a port register (389
flops), single-flop moves inside the tree's window of arrivals (356.5 to
430.5 ps at SS), and a launching flop joins the net above its leaf only
within 15 um of that net's driver.

The round's own figures (it times the nets that it changes without their
wires)::

    Slack before the ECO
      slow setup WNS    -43.3 ps  TNS    -1278.9 ps  hold WNS     -1.8 ps
      fast setup WNS    177.8 ps  TNS        0.0 ps  hold WNS     -7.3 ps
    ECO: latest clock arrivals from 356.5 to 430.5 ps, kept by every single-flop move
    ECO: 8 pads removed above launching leaves
    ECO: 4 delay buffers above capturing leaves
    Slack after setup repair
      slow setup WNS    -14.0 ps  TNS      -32.1 ps  hold WNS     -1.8 ps
    Flop moves round 1: 158 moved, 307 failing ends and 35 starts
    Flop moves round 2: 19 moved, 187 failing ends and 16 starts
    Flop moves round 3: 3 moved, 172 failing ends and 12 starts
    ECO: 153 capturing flops delayed, 27 launching flops taken off their leaf
    ECO: 181 flops on paths under 30 ps swapped to SLVT
    Slack after the second setup repair
      slow setup WNS     30.1 ps  TNS        0.0 ps  hold WNS     -1.8 ps
      fast setup WNS    186.4 ps  TNS        0.0 ps  hold WNS    -14.1 ps
        final |       0 |     120 |            0 |    +0.0% |   8.039 |   0.000 | g_channel[0].u_shifter.delay_data[74]$_DFF_P_/SI
    ECO: 279 new cells, 1722 nets changed, 1441 wires destroyed
    Antenna violations after the ECO: 0 nets
    Design area 42889 um^2 55% utilization.

Against eco-3 the rules took the single-flop moves from 350 delayed and 47
advanced to 153 and 27. Detailed routing took 18.5 minutes after pin
access and ended with no violation; the stage took 2,128 s.

The routed result, extracted again (the second round's view, which read
sign-off's figures on eco-3's result to the tenth of a picosecond)::

      slow setup WNS     12.2 ps  TNS        0.0 ps  hold WNS     15.9 ps
      fast setup WNS    192.9 ps  TNS        0.0 ps  hold WNS     -3.5 ps

Sign-off's clocks check alone on this database (``signoff run
signoff/prach.toml --only clocks -D final=6_eco``, 1,364 s): every port
register within 24.2 ps of the mean at SS (limit 45.2; signoff-3: 59.9),
15.5 ps at TT and 13.2 ps at FF; clock pin slew at TT fails on 2 of 24,224
pins, 72.3 ps on ``u_fft.u_twiddle.twiddle_imag[12]`` and 68.4 ps on
``twiddle_imag[11]`` (limit 60; signoff-3: 93.2 ps on 11 pins). Both are
flops that the round advanced onto ``clknet_2_2__leaf_clock_south_regs``,
a second-level net of the south band's register tree driven by a
``BUFx16f`` about 12 um away; the net's own wire sets the slew. At SS the
two pins read 76.3 and 72.9 ps, and the next clock pin 44.6 ps. The
second round now gives each clock pin over 50 ps at SS a buffer of its own
(commits 24e3908, 6f1bdd4).
