signoff-3: the closing make signoff on a clean checkout
=======================================================

One ``make signoff SIGNOFF_ARGS=--record`` in a clean clone, started from
commit a7df899 at 16:48 and fast-forwarded to 7487d9e at 19:29, while
detailed routing of route-3 ran and before the ECO stage began. The two
commits differ only in ``flow/scripts/eco.tcl`` and
``flow/scripts/useful_skew.tcl``, which no stage before the ECO round reads;
``git diff --stat a7df899 7487d9e`` lists those two files alone. The run
rebuilt synthesis, floorplan, scan, power grid, slices, placement (its
1_synth.v, 2_pdn.odb and 3_gpl.odb are byte-identical to those of the
build before), the tree (cts-3), routing (route-3), the ECO round (eco-3),
the GDS and every view, then ran sign-off on 6_eco.

Stage times: 2_floorplan 33 s, 2_scan 35 s, 2_pdn 36 s, 3_slices 32 s,
3_gpl 1,514 s, 3_place 406 s, 4_tree 593 s, 4_stitch 128 s, 4_repair
825 s, 4_scan_enable 158 s, 4_cts 181 s, 5_grt 2,930 s, 5_route 3,123 s,
6_eco 2,747 s. ECO trials on another database ran beside the early stages
and slowed them.

Verdict::

    SIGNOFF FAIL prach (not signed off): 26 passed; failed: slack, clocks;
    not applicable: lock, frozen, antenna, rebuilt, levels, record

Each check's first line::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 86 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  structure    7 of 7 items passed, 122 s
    PASS  bench        11 of 11 items passed, 146 s
    PASS  placement    4 of 4 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  grid         7 of 7 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 410 s
    PASS  macros       7 of 7 items passed, 583 s
    PASS  crossings    10 of 10 items passed, 614 s
    PASS  parasitics   3 of 3 items passed, 848 s
    PASS  electrical   13 of 13 items passed, 849 s
    PASS  corners      11 of 11 items passed, 860 s
    FAIL  slack        34 of 41 items passed, 863 s
    PASS  lvs          7 of 7 items passed, 916 s
    PASS  gatesim      14 of 14 items passed, 2235 s
    PASS  exceptions   3 of 3 items passed, 2252 s
    PASS  constrained  19 of 19 items passed, 2256 s
    FAIL  clocks       12 of 16 items passed, 2256 s
    PASS  sdc          21 of 21 items passed, 2256 s
    PASS  power        4 of 4 items passed, 2573 s
    PASS  mutants      2 of 2 items passed, 2626 s
    PASS  routing      6 of 6 items passed, 2686 s
    PASS  ir           2 of 2 items passed, 3025 s
    PASS  drc          3 of 3 items passed, 3049 s
    PASS  rtl          7 of 7 items passed, 3403 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 9 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared

The lock check is N/A because the clean clone stood in a folder with no
lock folder beside it; the locked limits themselves were read through the
configuration's include, as in every run. Failed items::

    fail pending/setup/func/SS, pending/hold/func/SS, pending/hold/func/TT,
         pending/hold/shift/SS, pending/hold/shift/TT: nothing fails under the
         pending row: remove the row
    fail hold/func/FF: -0.006665 ns, g_channel[0].u_decimator.u_hb2.g_antenna[4].odd_line_i[211]$_DFF_P_/QN
         to u_fft.u_twiddle.sine_q[10]$_SDFF_PP0_/SI; 4 of 48906 endpoints miss
    fail hold/shift/FF: the same path; 4 of 73210 endpoints miss
    fail port_skew/func/SS/clk: 0.059924 ns (at most 0.04521), g_channel[0].u_decimator.u_hb2.product_q[20]$_DFF_P_/CLK
         at 0.4181, mean 0.3582; 1 of 389 port registers over
    fail port_skew/func/TT/clk: 0.046197 ns (at most 0.04521), the same register at 0.3339, mean 0.2877
    fail slew/func/TT and slew/shift/TT: 93.204 ps (at most 60), u_fft.operand_b_q[5]$_DFF_P_/CLK; 11 of 24224 pins over

Setup passes at every corner in both modes: +6.8 ps at SS (worst
``u_fft.u_butterfly.stage1_bi_wi_high[25]``), +146.5 ps at TT and +192.9 ps
at FF in func. Hold: +3.5 ps at SS, +7.5 ps at TT, -6.7 ps at FF on four
endpoints (-6.7, -1.8, -1.3 and -0.8 ps; three scan inputs and one data
input). The ECO round had read +30.0 ps of setup and +8.0 ps of hold on its
own view (eco-3), which times the nets it changed without their wires.

Other figures: 92,183 placed cells, 55.2% utilization (sign-off's count),
613,745 um of wire and 925,851 vias; IR drop 0.95% on VDD (6.64 mV) and
0.82% on VSS (5.74 mV); 74.3 mW on the workload at TT (clock 11.7 mW,
macros 40.8 mW, leakage 1.4 mW); mutants 28 of 30 and 18 of 20, the others
proved equivalent; coverage 99.8% of lines and 99.4% of branches; rtl
compares 389 of 73,330 points on 20,000 random cycles rather than by proof;
the bench's runs took 64 s. The run's figures went to ``runs/signoff.csv``
(``--record``).

The project's own checks
------------------------

``make signoff`` runs them after sign-off. They were also run by hand in
the same folder on the same 6_eco and views, with the commands of ``make
signoff``, while sign-off ran, and both gave the same results. ``make
signoff`` then ended after 19,968 s (5 h 33 min) with status 2, failed by
sign-off and by the clock report at each corner:

``make clock-report`` at SS, TT and FF (``CLOCK_ODB=build/prach/6_eco.odb
CLOCK_SPEF=build/views/prach.spef``) fails at every corner::

    SS clock_report: insertion max 468.8 ps at u_fft.u_butterfly.stage1_bi_wr_high[25]$_DFF_P_/CLK
    SS clock_report: insertion min 344.0 ps at g_channel[0].u_decimator.u_cic.sum2_q[0]$_DFF_P_/CLK
    SS clock_report: insertion mean 384.0 ps, skew 124.8 ps, macro clock pins from 398.9 to 427.7 ps
    SS clock_report: pclk at 112 clock pins, 57.5 to 59.9 ps, mean 58.6 ps
    TT clock_report: 281.9 to 374.9 ps, mean 308.1 ps, skew 93.1 ps
    FF clock_report: 241.5 to 325.6 ps, mean 268.6 ps, skew 84.1 ps

On 6_final with the parasitics that ``make eco`` extracted, at SS: 356.5
to 430.5 ps, skew 74.0 ps. The ECO round's single-flop moves set both ends
after it (eco-3).

``make scan-shift SCAN_NETLIST=build/prach/6_eco.v
SCAN_CHAINS=build/prach/chains.txt``::

    scan_shift: 24210 of 24210 scan flops traced on intact chains, 14 synchronizer first stages left off, 0 flops without scan
    scan_shift: PASS, every chain shifts its pattern

``make vt-mix``: PASS, SLVT is 14.65% of cells, all 4,885 clock buffers
SLVT. ``make utilization``: PASS, 53.0% at the start, 54.8% routed with the
macros (west 36.0%, south 30.8%, channels 37.7, 38.4, 18.3 and 1.5%).
``make slice-check``: PASS, 102 registers, 3,378 bits, each within 0.000 um
of its site. ``make check-floorplan``: all checks passed. ``make xcheck``:
PASS. ``make readback``: PASS, all 9
read-backs of the closing views. ``make readback-faults``: PASS, all 9
broken copies caught. ``make fault-checks``: PASS, every check failed on its broken
input. The clock report's broken input failed on insertion (437.9 ps),
which the real database fails too, so that case shows nothing about the
check this time; it is listed as a weakness of the fault set.
