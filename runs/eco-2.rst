eco-2: the ECO round on the routed database of route-2
======================================================

``flow/stage.sh 6_eco flow/scripts/eco.tcl`` on ``6_final`` of route-2, with
the parasitics that ``flow/scripts/views.tcl`` extracts for ``make eco``
(``VIEW=spef``), each trial in its own folder. This is the ``make eco``
stage, run by hand on the database that signoff-2 judged, to settle the
round's script before the closing build reached it. The slack that the round
reads before any edit equals sign-off's on 6_final to the tenth of a
picosecond::

    Slack before the ECO
      slow setup WNS    -55.1 ps  TNS    -1972.5 ps  hold WNS     -7.1 ps
      fast setup WNS    144.7 ps  TNS        0.0 ps  hold WNS    -11.3 ps

Trials, in order
----------------

1. The round as committed at 1.0: the early-launch test removed 3 padding
   buffers and the late-capture test none, so WNS stayed at -55.1 ps. Setup
   repair then stopped the round::

       [WARNING RSZ-0075] makeBufferedNet failed for driver g_channel[0].u_decimator.u_cic.read1_i[0]$_DFF_P_/QN
       [ERROR RSZ-0074] Failed to build tree from global routes for pin '_091962_/Y' and net '_054068_' at grid (13965, 151335): found route to 1 pins, expected 3

   Diagnosis, from the slack of every flop on the launching leaf of the
   worst path (``clkbuf_leaf_20_clock_west_south_regs``): setup at their own
   inputs 328 to 762 ps, hold at their outputs 17 to 46 ps, mostly scan
   links. The test that kept the hold margin on both sides could not move
   a clock that setup needed, although any hold it took is mended by one
   buffer on a short path. The launch clock of the worst path was 65 ps
   later than its capture (393 against 328 ps at SS).

2. Clock moves judged on setup alone, hold repaired after them; setup
   repair wrapped so that a stop falls back to sizing (``-skip_buffering
   -skip_gate_cloning``). 8 pads removed and 12 delay buffers added above
   leaves::

       Slack after moving the clocks of failing paths
         slow setup WNS    -44.8 ps  TNS     -275.3 ps  hold WNS     -1.9 ps
       Slack after setup repair
         slow setup WNS    -22.8 ps  TNS      -55.0 ps  hold WNS     -1.9 ps
       hold repair: 91 buffers, -7.957 ps to +8.080 ps

   Detailed routing of the 745 changed nets took 26 minutes on 8 threads
   after 13.5 minutes of pin access, with no antenna violation. The round
   then stopped on its last lines with ``invalid command name
   "e}_antennas.rpt]"``, a fragment of an earlier line of the script: the
   script had been edited while the run went on, and OpenROAD reads its
   script as it runs, so it read the edited file at the old offset. The
   same happened to trial 8 (``invalid command name "tage.def"``, after it
   had written its database and netlist). No trial may run from a file that
   is being edited; the closing build's copy was not touched while it ran.
   The cells held at the round's start (the 3,378 sliced bits, no padding
   buffer among them) are now held again by name, which is safer against
   removed cells but was not the cause.

3. Parasitics of changed nets estimated from placement, to let rebuffering
   work (trials 3 and 4, one with incremental global routing and one
   without): both stopped at the first repair with ``[ERROR EST-0104]
   inconsistent parasitics state``. Placement estimates and read SPEF do not
   mix in this OpenROAD.

4. Global routes made afresh before the round (trial 5): rebuffering still
   failed (RSZ-0075 on ``u_fft.operand_b_q[27]`` and the gates after it),
   so the stale guides were not its cause. Stopped at the repair.

5. Single-flop clock moves after the leaf moves (trials 6 to 9): a capturing
   flop whose own launches keep the setup margin gets a delay buffer of its
   own, and a launching flop whose own captures keep it is taken off its
   leaf buffer (never off a clock gate). The first version looked flops up
   by their unescaped names and moved none; with database handles, round 1
   moved 6 flops (5 delayed, 1 advanced) and ended the failing paths::

       Slack after moving the clocks of single flops
         slow setup WNS      3.4 ps  TNS        0.0 ps  hold WNS     -1.9 ps
       Slack after the second setup repair
         slow setup WNS      5.2 ps  TNS        0.0 ps  hold WNS     -1.9 ps
       hold repair: 93 buffers, to +8.080 ps

6. The moves also counted paths under the 10 ps margin as failing
   (trial 10): 45 flops moved (30 delayed, 15 advanced), and the round read
   +10.4 ps after sizing, +8.1 ps of hold after 99 hold buffers.

7. Sign-off's view of the routed result of trial 8 (leaf moves and sizing,
   no single-flop moves; ``signoff run signoff/prach.toml --only slack -D
   final=6_eco``, ``build/signoff/eco8``): hold passes at every corner in
   both modes (least +7.1 ps at FF), and setup at SS reads -42.8 ps, where
   the round had read -22.8 ps::

       slack max setup -0.042833 u_fft.u_butterfly.stage1_bi_wi_high[25]$_DFF_P_/D  u_fft.operand_b_q[27]$_DFF_P_/QN
       slack max setup -0.015148 g_channel[0].u_decimator.u_hb2.product_i[26]$_DFF_P_/D  ...tap_digit[2]$_DFF_P_/QN
       slack max setup -0.012117 ...u_cic.g_antenna[4].integrator1_i[36]$_DFF_P_/D  ...u_cic.read1_i[0]$_DFF_P_/QN

   The gap is the round's own blind spot: after ``read_spef`` OpenROAD
   keeps no estimate for a net that repair changes (``EST-0027 no estimated
   parasitics. Using wire load models``), and a placement or global-route
   estimate beside the read parasitics is refused (trials 3, 4 and 11:
   ``EST-0104 inconsistent parasitics state``). Every net that sizing
   touches is therefore timed without its wire. The worst path's launch
   flop sits behind ten padding buffers on the tap of channel 1, which
   branches off at the first trunk buffer, while its capture is on the
   south tree: launch 406.8 ps, capture 323.2 ps, 5.0 ps of common path
   credit.

8. Moves, swaps and the second sizing aim at 30 ps (trial 12): 323 flops
   moved in three rounds (276 delayed, 47 advanced), and the round read
   +30.0 ps of setup before hold repair. This is the round of the closing
   build; trial 12 itself was stopped before routing to leave the cores to
   that build.

Between the moves and the next repair the round's own summary read a
single endpoint at -459.9 ps (trial 10) and -483.2 ps (trial 12), while
the path search of the next round found no path under the limit, and the
repair that followed found no setup violation (``RSZ-0098``). The likely
cause, not verified, is that the summary's worst slack comes from the
timer's incremental record, which the moves of clock pins leave stale; the
figures after repair come from a fresh search. Sign-off judges the routed
result in any case.
