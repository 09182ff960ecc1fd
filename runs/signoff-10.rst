signoff-10: make signoff from a clean checkout with the ECO rounds routed in sessions of their own
==================================================================================================

The RTL, constraints and stages up to 6_final are signoff-9's (revision 1
and the fixes of design review R28 to R31). The ECO rounds are changed:
each round routes its edited, globally routed database in a new session,
routes again in a new session after DRT-1231 with the wires of the named
cell's nets destroyed, and fails on any violation that the router leaves
(commit c20cc44); rounds 2 and 3 give the flops of paths under 30 ps
single-flop clock moves after their sizing and keep 5 ps of setup in their
hold repair (commits 167175c, 6025f4b); a fourth round gives launching
flops an earlier clock without sizing (commit 1a307a9). Run eco-10 gives
the trials on signoff-9's 6_final that led to these.

Build
-----

A clean clone of commit c20cc44 in an empty folder
(``/var/cache/peterhead/rel4``), with one command::

    make signoff SIGNOFF_ARGS=--record

started at 02:19:26 on 2026-12-24. The trials of eco-10 ran beside it
until 04:35, up to 12 threads more on the 15 cores. The build was stopped
twice after an ECO round and the clone fast-forwarded, as signoff-8's
was, each time to a commit that changes only the ECO rounds after the
last finished one, and ``make signoff SIGNOFF_ARGS=--record`` was run
again in the same folder: at 04:37 to 6025f4b after 6_eco (stopped at the
start of the second round), and at 05:32 to 1a307a9 after 6_eco3 (stopped
in sign-off). Each restart kept every finished stage by its input hash.

Every stage up to 6_final gave the same database as signoff-9, by input
hash and by the bytes of 4_cts.odb and 6_final.v and 6_final.def, and
6_eco gave the same netlist as eco-10's first round.

Stage times::

    synthesis (ORFS)      under 1 min, 81,690 cells
    3_gpl                  642 s
    3_place                682 s
    4_tree                 248 s   (4 threads)
    4_stitch                53 s
    4_repair               378 s
    4_scan_enable           99 s
    4_cts                   93 s
    5_grt                1,128 s   (no overflow)
    5_route              1,786 s   (12 threads; 0 router markers, 0 antenna violations)
    6_final                156 s
    6_eco                2,044 s   (two routing sessions, DRT-1231 in the first)
    6_eco2               1,250 s   (one routing session)
    6_eco3               1,138 s   (one routing session)

Slack at the stages, in the stages' own reports (the rounds' "Slack
before" lines are the previous database on its own extraction)::

    4_repair   slow setup WNS    -55.3 ps  TNS    -3417.4 ps  hold WNS  12.3 ps
    5_grt      slow setup WNS    -65.3 ps  TNS    -6727.4 ps  hold WNS  16.5 ps
    6_eco      before: slow setup -50.3 ps, fast hold -6.3 ps (6_final)
               126 capturing flops delayed, 12 launching flops taken off their leaf,
               177 flops to SLVT, 307 new cells; view after the round +16.8 ps
               first routing session: DRT-1231 on u_hb2.g_antenna[2].even_line_i[165]/SE,
               five wires destroyed; second session: 4473, 250, 169, 11, 3, 2, 2, 0 violations
    6_eco2     before: slow setup -19.5 ps, fast hold +0.6 ps (6_eco)
               sizing +3.3 ps; 40 capturing flops delayed, 7 launching flops taken off
               their leaf; 260 new cells; view after the round +13.3 ps, hold FF +10.0 ps
    6_eco3     before: slow setup  -0.2 ps, fast hold +4.9 ps (6_eco2)
               sizing +12.6 ps; 4 and 4 flops moved; 273 new cells; view +12.6 ps,
               hold FF +12.0 ps

While a round's moved flops wait for their new clock nets' parasitics,
its view reads about -795 ps on them ("Slack after moving the clocks of
single flops"); the hold repair that follows brings the parasitics up to
date, and the next line reads the figures above.

6_eco3 on its own extraction (``report_checks`` in the functional mode,
the views' SPEF at both corners)::

    g_channel[0].u_decimator.u_cic.g_antenna[4].integrator2_q[36]$_DFF_P_/D  1138.67 1143.63  -4.96 (VIOLATED)
    g_channel[0].u_decimator.u_cic.g_antenna[5].integrator2_q[35]$_DFF_P_/D  1137.42 1139.99  -2.57 (VIOLATED)
    g_channel[0].u_decimator.u_cic.g_antenna[7].integrator2_q[36]$_DFF_P_/D  1147.61 1148.84  -1.23 (VIOLATED)
    WNS slow -4.96, hold fast +9.25, hold slow +15.06

The third round's sizing read +12.6 ps in its view and -5.0 ps routed,
as in eco-10. The worst endpoint's capturing flop has its clock at
328.7 ps, and the latest clock pin of the block is now at 349.1 ps, so a
20 ps clock delay was barred; its launching flop ``u_cic.sum1_q[1]``
(clock 312.7 ps, 642.8 ps of setup room on its own inputs) hangs on a
leaf whose input net arrives at 284.2 ps, 16.4 um from that net's
driver, outside the first round's bounds for a launch move (the window's
291.1 ps floor and 15 um). The sign-off run that ``make`` had started on
6_eco3 was stopped, and the fourth round was added.

Fourth round
------------

The first fourth round (commit 1a307a9) read 6_eco3's extraction at
-5.0 ps, took ``u_cic.sum1_q[1]`` off its leaf (642.8 ps of room, the
leaf's input net at 284.2 ps against a floor of 279.1 ps, 16.4 um from
its driver) and put in 6 hold buffers (8 new cells, 18 nets changed);
its view read +1.3 ps at SS and +12.0 ps of hold at FF, and it routed in
one session. On its extraction the same endpoint read -3.82 ps, now
launched by ``u_cic.sum1_q[0]`` (clock 317.5 ps), since the round had
taken only the start of the worst path at each endpoint. The round now
takes every start of the paths under its limit, in one pass (commit
5f833d2), and ``make signoff`` went on from 6_eco3 with it.

The fourth round of 5f833d2 took three launching flops off their leaf
(``u_cic.read2_q[0]``, ``sum1_q[0]`` and ``sum1_q[1]``, each onto the
net at 284.2 ps, 16.4 to 18.9 um from its driver) and put in hold buffers
(10 new cells, 22 nets changed); its view read +4.9 ps at SS and +12.0 ps
of hold at FF, and it routed clean in one session (43 violations after the
first iteration, 0 at the end). On its extraction::

    g_channel[0].u_decimator.u_cic.g_antenna[4].integrator2_q[36]$_DFF_P_/D  1138.67 1140.40  -1.73 (VIOLATED)
    g_channel[0].u_decimator.u_cic.g_antenna[5].integrator2_q[35]$_DFF_P_/D  1137.42 1136.76   0.66 (MET)
    WNS slow -1.73, hold fast +3.21

The worst path now starts at ``u_cic.read2_q[1]`` (clock 318.5 ps), one
more of the registers whose sums reach the bit 36 and 35 registers of
every antenna through the same OA221x2, placed 89 um from its loads, and
the same AND2x6 with its 76 um net. Moving their clocks one start at a
time does not converge: the capturing flops sit at 328.7 ps, the block's
latest clock pin at 349.1 ps against the 350 ps insertion limit (the
second and third rounds' moves took it from 344.0 ps), and each round's
routing takes back part of what it gains.

State at the end of the run
---------------------------

Setup at SS misses by 1.7 ps on 6_eco4, so the present RTL is not signed
off and no release is made from this build; ``prach:slack`` stays pending
with this figure. The cause lies ahead of the ECO rounds: the CIC's shared
sum logic for the bit 35 and 36 integrator inputs of all eight antennas is
placed far from the integrators (an OA221x2 89 um from its loads, one
AND2x6 driving a 76 um column of eight registers). The next step is to
mend that at placement (or by giving each group of antennas its own copy
of that logic in the netlist) rather than by more clock moves, and to
keep the second and third rounds' clock moves 5 ps under the window's top
again, so that the latest clock pin stays clear of the insertion limit.

Sign-off and own checks on 6_eco4
---------------------------------

``make signoff`` went on to the GDS, the views, sign-off
(``signoff run signoff/prach.toml -j 15 --record``) and the own checks.
Sign-off ended::

    FAIL  electrical   7 of 13 items passed, 356 s
            fail slew/func/SS: 16 pins over; worst _117289_/A2 0.324 ns (at most 0.32), _117288_/B 0.324 ns (at most 0.32)
            fail slew/func/FF: 22 pins over; worst _117289_/A2 0.3438 ns (at most 0.32), _117288_/B 0.3438 ns (at most 0.32)
            (the same at TT and in the shift mode)
    OPEN  slack        35 of 36 items passed, 367 s
            fail setup/func/SS: -0.001731 ns (at least 0), g_channel[0].u_decimator.u_cic.read2_q[1]$_DFF_P_/QN to
            g_channel[0].u_decimator.u_cic.g_antenna[4].integrator2_q[36]$_DFF_P_/D; 1 of 49146 endpoints miss
    SIGNOFF FAIL prach (not signed off): 27 passed; failed: electrical; open: slack;
    not applicable: frozen, antenna, rebuilt, levels, record

The clone's pending list still held signoff-9's row, so the slack item
shows that row's reason; the row now gives this run's figure. Every other
check passed: lock, size, placement, structure, design, grid, bench,
coverage, equiv, crossings, parasitics, corners, lvs, macros, power,
exceptions, constrained, clocks, sdc, gatesim, ir, drc, mutants, routing,
rtl, goals and faults. Its figures (not added to ``runs/signoff.csv``,
since the run is not signed off)::

    synth_cells=81682 cell_area_um2=15595 wire_length_um=6.2369e+05 power_mw=74.558
    setup_slack_ns=-0.001731 hold_slack_ns=0.003214 timed_endpoints=1.2296e+05

Timing from the slack check's reports, in ps::

    mode   corner   setup    hold
    func   SS        -1.7   +23.5
    func   TT      +118.4   +15.9
    func   FF      +152.5    +3.2
    shift  SS      +478.6   +23.5
    shift  TT      +596.7   +15.9
    shift  FF      +663.5    +3.2

The pins over the slew limit are on ``net7098``, driven by ``place7098``
(a BUFx8 from placement) with 69 loads, among them the skid buffer's
select gates ``_117288_`` and ``_117289_`` of ``u_output.u_skid``. Read
at each stage with that stage's extraction, the worst slew on
``_117289_/A2`` (the larger of the corners) was 319.6 ps on 6_final, with
``place7098`` a BUFx8 in LVT, and 343.8 ps on 6_eco and 6_eco3, after the
first round had swapped it to SLVT. The net sat at the limit after
routing, and the first round's Vt swap took it over; the ECO rounds run
no design repair, so nothing took it back.

The own checks::

    xcheck: PASS, no unknown control output after reset
    vt_mix: PASS, SLVT is 13.22% of cells (limit 35.0%), every clock buffer is SLVT
    clock_report: PASS at SS, insertion at most 349.1 ps (limit 350.0), skew 59.0 ps (limit 80.0)
    clock_report: PASS at TT, insertion at most 281.6 ps (limit 350.0), skew 44.7 ps (limit 80.0)
    clock_report: PASS at FF, insertion at most 251.0 ps (limit 350.0), skew 47.8 ps (limit 80.0)
    scan_shift: PASS, every chain shifts its pattern
    utilization: PASS, starting utilization 53.0% is within 1.0 of 53.0%
    slice_check: PASS, 102 registers, 3378 bits, each within 0.000 um of its site (limit 1.0), in bit order
    fault_checks: PASS, every check failed on its broken input
    check_floorplan: all checks passed
    readback: PASS, all 9 read-backs
    readback-faults: PASS, all 9 faults caught

``make signoff`` then stopped with the sign-off's failure (Error 1). No
release run was made.

CI on a clean clone of b7bb7ad as root with an empty HOME passed all 8
steps in 28 min 41 s, at ``nice -n 19`` beside this sign-off run (its
function step took 1,439 s there).
