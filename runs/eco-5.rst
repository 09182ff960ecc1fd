eco-5: the second ECO round of the second closing build
=======================================================

The ``make eco2`` part of the second closing ``make signoff`` (signoff-4),
on 6_eco of eco-4, at commit 9ebb2d0 on 12 threads. ``make eco2``
extracts 6_eco into ``build/eco2_spef`` and runs ``flow/scripts/eco.tcl``
with ``flow/scripts/eco_hold.tcl`` as its edits: clock pins over 50 ps of
slew at SS get a buffer of their own, sizing runs if setup at SS is under
10 ps, and hold is repaired to 10 ps. The round reads every net of its
input with its extracted wire; the nets that it changes are again timed
without theirs.

::

    Slack before the ECO
      slow setup WNS     12.2 ps  TNS        0.0 ps  hold WNS     15.9 ps
      fast setup WNS    192.9 ps  TNS        0.0 ps  hold WNS     -3.5 ps
    ECO2: u_fft.u_twiddle.twiddle_imag\[11\]$_DFF_P_/CLK at 72.9 ps of clock slew gets clock_skew_158
    ECO2: u_fft.u_twiddle.twiddle_imag\[12\]$_DFF_P_/CLK at 75.4 ps of clock slew gets clock_skew_159
    ECO2: 2 clock pins over 50.0 ps buffered
    Slack after buffering the slow clock pins
      slow setup WNS     13.2 ps  TNS        0.0 ps  hold WNS     15.9 ps
      fast setup WNS    192.9 ps  TNS        0.0 ps  hold WNS     -2.8 ps
    ECO2: setup 13.2 ps, no sizing
        final |       0 |     210 |            0 |    +0.0% |  10.012 |   0.000 | u_buffer[0].u_bank.u_sram.u_macro/we_in
    Slack after the second round's hold repair
      slow setup WNS     13.2 ps  TNS        0.0 ps  hold WNS     21.9 ps
      fast setup WNS    192.9 ps  TNS        0.0 ps  hold WNS     10.0 ps
    ECO: 212 new cells, 425 nets changed, 211 wires destroyed
    Antenna violations after the ECO: 0 nets
    Design area 42911 um^2 55% utilization.

210 hold buffers and the 2 clock buffers; detailed routing took 19.7
minutes after pin access and ended with no violation; the stage took
2,321 s. Sign-off's figures on the result are in signoff-4.

Trials of the round's edits alone, stopped before legalizing, on 3
threads: on the first closing build's 6_eco (eco-3's result, with the
parasitics that signoff-3 extracted) the view read +6.8 ps setup at SS
and -6.7 ps hold at FF, as sign-off did, and a 15 ps hold margin put
2,102 hold buffers on 2,094 endpoints, so the margin became 10 ps. On
eco-4's result the slow-pin buffering and the repair gave the figures
above before the build ran them. A first start of this stage without the
slow-pin buffering was stopped in detailed routing once sign-off's clocks
check on eco-4's result had shown the two slow clock pins.
