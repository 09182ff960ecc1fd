signoff-6: make signoff from a clean checkout with the tree of cts-5
====================================================================

A clean clone of commit 88ef618 in an empty folder, with a link to the
shared lock beside it, and one command::

    make signoff SIGNOFF_ARGS=--record

started at 16:03 on 2026-12-21 on the machine of signoff-5, in a folder
of its own with nothing built in it. It ran every stage from synthesis on
(each at the flow's pinned thread count), the two ECO rounds, the GDS and
the views, then sign-off on all 15 cores beside the project's own checks,
which ran at a lower priority. Beside it ran the routed trial of cts-5
(stopped in its detailed routing at 18:11) and a CI run (16:10 to 16:46).

Commit 88ef618 differs from 0bf65a4, the commit of signoff-5, in the
tree stage (trial F of cts-4), the clock wire estimate of repair after the
tree (M6), a full global route after each incremental one, and
``make signoff`` itself (sign-off on 15 cores, own checks niced, the clock
report at TT added).

Stage times::

    synthesis (ORFS)      5 min, 1_synth.v at 16:08 (equal to signoff-5's)
    2_floorplan             29 s
    2_scan                  31 s
    2_pdn                   23 s
    3_slices                34 s
    3_gpl                1,398 s
    3_place                548 s
    4_tree                 597 s   (4 threads)
    4_stitch               137 s
    4_repair               717 s
    4_scan_enable          207 s
    4_cts                  202 s
    5_grt                2,707 s   (beside the trial's 5_route)
    5_route              3,143 s   (12 threads)
    6_final                269 s
    6_eco                1,968 s   (12 threads), after extracting 6_final
    6_eco2               1,881 s   (12 threads), after extracting 6_eco
    GDS and views        until 20:15
    sign-off and own checks from 20:15

Placement repeats signoff-5's (407,120.8 um of HPWL after legalization),
and the tree, repair and global routing repeat cts-5 (``4_tree.odb`` byte
for byte; the same slack lines and wire lengths in ``4_repair`` and
``5_grt``): 80 gated subtrees, 96 branch and 1,204 leaf buffers, 1,563
padding buffers, 323.8 to 367.7 ps on global routes at 4_cts; repair
-41.8 ps with 1,528 hold buffers (5 more in scan shift); global routing
-65.9, -37.9 and -56.1 ps at its three reports with no overflow. Detailed
routing: 612,289 um of wire, no router marker, no antenna violation.

Clock on the routed 6_final
---------------------------

``scripts/clock_report.tcl`` on 6_final with the parasitics that the
first ECO round extracted (``build/eco_spef``), by hand beside the build,
in ps::

    corner   insertion min   max     mean    skew    macro pins
    SS       282.0           327.9   298.3   45.8    294.3 to 325.2
    TT       226.8           267.8   241.6   41.0    226.8 to 248.8
    FF       190.7           240.8   212.9   50.1    190.7 to 207.2

against 356.5 to 430.5 ps at SS (skew 74.0 ps) for the tree of signoff-5
and cts-3: 102.6 ps earlier at the latest pin, and 22.1 ps inside the
specification's 350 ps. The latest pin at SS is
``u_fft.difference_hold_q[2]``, and at TT and FF
``u_fft.u_butterfly.difference_real[15]``.

Hold buffers by class (``scripts/hold_classes.tcl`` on this build's
4_cts, by hand after the run), against cts-3's on the earlier tree::

    hold_classes: 1782 hold buffers, 1156 on scan links, 32 on macro inputs, 594 on functional paths
    (cts-3: 2350 hold buffers, 1583 on scan links, 27 on macro inputs, 740 on functional paths)

Layers of the nets under the trunk rule (``scripts/trunk_layers.tcl`` on
6_eco2, by hand after the run)::

    trunk_layers: clock_spine_south_net_1 (clock_trunk): M2 0.2, M3 0.4, M4 0.1, M5 0.0, M6 0.9, M7 84.5 um
    trunk_layers: clock_spine_west_net_1 (clock_trunk): M2 0.1, M3 0.4, M4 0.4, M5 0.3, M6 38.4, M7 77.2 um
    trunk_layers: clock_spine_north_net_0 (clock_trunk): M2 0.7, M3 1.9, M4 0.3, M5 0.0, M6 86.2, M7 100.8 um
    trunk_layers: clk (clock_trunk): M3 0.1, M4 0.3, M5 0.1, M6 83.8, M7 6.4 um
    trunk_layers: clock_trunk_net_0 (clock_trunk): M2 0.2, M3 1.2, M4 0.6, M5 0.9, M6 108.9 um

Below M6 only the stubs at the pins remain (at most 2.9 um a net), where
route-2 had laid 6.2 um of ``clk`` on M5.

ECO rounds
----------

The first round (``6_eco``) on 6_final's extracted parasitics::

    Slack before the ECO
      slow setup WNS    -25.3 ps  TNS     -196.6 ps  hold WNS     -1.3 ps
      fast setup WNS    189.1 ps  TNS        0.0 ps  hold WNS     -6.8 ps
    ECO: latest clock arrivals from 282.0 to 327.9 ps, kept by every single-flop move
    ECO: 0 pads removed above launching leaves
    ECO: 10 delay buffers above capturing leaves
    Slack after setup repair
      slow setup WNS      2.5 ps  TNS        0.0 ps  hold WNS     -1.3 ps
    ECO: 121 capturing flops delayed, 2 launching flops taken off their leaf
    Slack after moving the clocks of single flops
      slow setup WNS      5.5 ps  TNS        0.0 ps  hold WNS     -1.3 ps
    ECO: 162 flops on paths under 30 ps swapped to SLVT
    Slack after the flop swaps
      slow setup WNS   -808.4 ps  TNS     -808.4 ps  hold WNS     -6.7 ps
      fast setup WNS   -676.2 ps  TNS     -676.2 ps  hold WNS     -6.8 ps
    Slack after the second setup repair
      slow setup WNS     23.8 ps  TNS        0.0 ps  hold WNS     -6.7 ps
    [INFO RSZ-0032] Inserted 125 hold buffers.
    legalized HPWL         539318.2 u
    ECO: 256 new cells, 1294 nets changed, 1036 wires destroyed
    Antenna violations after the ECO: 0 nets

The detailed router ended with no violation. The report after the flop
swaps again reads one endpoint some 800 ps short (signoff-5: -925.9 ps).
A probe on this build's 6_final, with its extracted parasitics read as
the round reads them, swapped the 329 flops on paths under 30 ps to SLVT
without any clock move first: the count of unannotated drivers stayed at
115, and setup went from -25.3 to -6.6 ps with no outlier. The outlier
therefore needs the clock moves that come before the swaps; its cause is
still not found.

The second round (``6_eco2``) on the first round's extracted result::

    Slack before the ECO
      slow setup WNS     11.7 ps  TNS        0.0 ps  hold WNS     19.0 ps
      fast setup WNS    189.5 ps  TNS        0.0 ps  hold WNS      6.5 ps
    ECO2: g_channel\[0\].u_decimator.u_cic.head_q\[13\]$_DFF_P_/CLK at 79.1 ps of clock slew gets clock_skew_132
    ECO2: setup 11.5 ps, no sizing
    [INFO RSZ-0032] Inserted 157 hold buffers.
    Slack after the second round's hold repair
      slow setup WNS     11.5 ps  TNS        0.0 ps  hold WNS     20.0 ps
      fast setup WNS    189.5 ps  TNS        0.0 ps  hold WNS     10.0 ps
    legalized HPWL         539398.6 u
    ECO: 158 new cells, 318 nets changed, 158 wires destroyed

The detailed router ended with no violation, and no antenna violation
was found after either round.

Sign-off
--------

Sign-off (``signoff run signoff/prach.toml -j 15 --record``, started by
``make signoff`` at 20:15:05 beside the own checks) ended at 21:06:09,
after 51 minutes, where signoff-5's, pinned to 8 cores, had not ended
after 78. Each check's first line::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 102 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  structure    7 of 7 items passed, 119 s
    PASS  bench        11 of 11 items passed, 129 s
    PASS  placement    4 of 4 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  grid         7 of 7 items passed, 178 s
    PASS  macros       7 of 7 items passed, 350 s
    PASS  equiv        6 of 6 items passed, 368 s
    PASS  crossings    10 of 10 items passed, 472 s
    PASS  parasitics   3 of 3 items passed, 655 s
    PASS  electrical   13 of 13 items passed, 655 s
    PASS  corners      11 of 11 items passed, 676 s
    PASS  slack        36 of 36 items passed, 681 s
    PASS  lvs          7 of 7 items passed, 844 s
    PASS  exceptions   3 of 3 items passed, 1782 s
    PASS  clocks       16 of 16 items passed, 1785 s
    PASS  constrained  19 of 19 items passed, 1786 s
    PASS  sdc          21 of 21 items passed, 1787 s
    PASS  power        4 of 4 items passed, 1830 s
    PASS  routing      6 of 6 items passed, 2132 s
    PASS  gatesim      14 of 14 items passed, 2255 s
    PASS  mutants      2 of 2 items passed, 2332 s
    PASS  ir           2 of 2 items passed, 2366 s
    PASS  drc          3 of 3 items passed, 2675 s
    PASS  rtl          7 of 7 items passed, 3053 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 8 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The notes: 15 constant outputs are listed; the bench's runs took 60 s;
3 coverage points are in constant code; equiv compares with ``scan_en``
= 0 only and leaves scan_out and 11 more outputs uncompared; crossings
takes the scan inputs as 0; Liberty and the SDC do not limit fanout; one
set of RC rules serves both corners; paths through the macro are
estimates (typical view only); the macro is a black box in LVS, and no
device is extracted in this kit. The run wrote its 16 figures to
``runs/signoff.csv``, among them::

    setup_slack_ns=0.008875 hold_slack_ns=0.0046 power_mw=72.065
    cell_area_um2=15349 wire_length_um=6.1256e+05 synth_cells=81575
    die_area_um2=80212 core_area_um2=77766 die_aspect=1.2749

Timing, read from the slack check's reports (``build/signoff/prach/timing``),
in ps::

    mode   corner   setup    hold    worst setup path
    func   SS        +8.9   +19.6    u_fft.u_twiddle.twiddle_imag[12] to u_fft.u_butterfly.stage1_bi_wi_high[25]
    func   TT      +123.5   +12.5    m_axis_tready to u_output.u_skid.entry_q[136]
    func   FF      +182.6    +4.6    m_axis_tready to u_output.u_skid.entry_q[212]
    shift  SS      +478.8   +19.6
    shift  TT      +569.5   +12.5
    shift  FF      +615.9    +4.6

The worst hold at FF is ``u_input.beat_q[11]`` to ``u_input.in_q[11]``
(+4.6 ps). The second round's own view read +10.0 ps at FF after its
hold repair, which times the nets that it changes without their wires;
whether this endpoint is one of them was not traced. The IR check's logs
read 0.90% (6.33 mV) on VDD and 0.83% (5.83 mV) on VSS, and 72.1 mW of
total power. The mutants check caught 28 of 30 and 18 of 20; its four
survivors are those that the verification notes examine, and two of
each draw were proved equivalent.

Own checks
----------

``make signoff`` ran them beside sign-off, on 6_eco2 and its views, each
through ``nice -n 10``; they ended at 21:22, and ``make signoff`` ended
with status 0 after 319 min 8 s (5 h 19 min) in all. Their verdict lines::

    xcheck: PASS, no unknown control output after reset
    vt_mix: 90019 cells counted, 192054 taps, fill cells and macros left out
    vt_mix: clock tree from clk holds 3334 buffers (3334 SLVT), 84 dummy loads and 80 clock gates
    vt_mix: PASS, SLVT is 13.08% of cells (limit 35.0%), every clock buffer is SLVT
    clock_report: insertion min 282.0 ps at g_channel[0].u_decimator.u_hb2.g_antenna[2].even_line_q[7]$_DFF_P_/CLK
    clock_report: insertion mean 298.6 ps
    clock_report: PASS at SS, insertion at most 331.1 ps (limit 350.0), skew 49.1 ps (limit 80.0)
    clock_report: PASS at TT, insertion at most 267.8 ps (limit 350.0), skew 41.0 ps (limit 80.0)
    clock_report: PASS at FF, insertion at most 240.9 ps (limit 350.0), skew 50.2 ps (limit 80.0)
    scan_shift: 24210 of 24210 scan flops traced on intact chains, 14 synchronizer first stages left off, 0 flops without scan
    scan_shift: PASS, every chain shifts its pattern
    utilization: PASS, starting utilization 53.0% is within 1.0 of 53.0%
    utilization: core 54.6% with macros, cell density 30.3% of the free core
    utilization: PASS, placed database measured by region
    slice_check: PASS, 102 registers, 3378 bits, each within 0.000 um of its site (limit 1.0), in bit order
    fault_checks: clock_report caught: clock_report: FAIL, insertion 527.9 ps is above 332.1 ps
    fault_checks: PASS, every check failed on its broken input
    check_floorplan: all checks passed
    readback: PASS, all 9 read-backs
    readback-faults: PASS, all 9 faults caught

The mean ``pclk`` latency is 59.3 ps at SS, 46.1 ps at TT and 39.4 ps at
FF, and the macro clock pins are reached between 294.3 and 325.2 ps at
SS. The clock report is the first of the three builds' closing runs to
pass; ``signoff/pending`` is empty after this run.

Open after this run: the first ECO round's report after its flop swaps
(above); the latest clock pin after the rounds 3.2 ps past 6_final's
latest arrival, not traced; the long-net buffering's 18.2 ps at global
route (cts-5); the first ECO round's legalization was not compared with
another run of this commit.
