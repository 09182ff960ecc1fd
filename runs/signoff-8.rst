signoff-8: make signoff from a clean checkout with revision 1's ECO (release 1.3)
===================================================================================

A clean clone of commit 75306e3 in an empty folder, with nothing built in
it and the locked limits beside it, and one command::

    make signoff SIGNOFF_ARGS=--record

started at 19:51:34 on 2026-12-22 (15 cores, 48 GiB, the machine of
signoff-7). It built the released block from synthesis through the three
ECO rounds, the GDS and the views, signed it off beside the own checks,
and then started revision 1's ECO (``make overload-all``). Nothing else
ran beside it.

The first ECO stage's log showed 97 chain links to or from a new flop
where run overload-1 had 98 on the same start database. The chain
linking visited its candidates in the order of a Tcl array whose keys are
the instances' handles, so a tie in distance went to whichever flop the
memory layout put first (one new flop of chain 8 went between other
flops). Commit e589340 visits the candidates in chain order, takes the
scan-enable leaves in name order and destroys the changed nets' wires in
name order, and pins the ECO stages at 12 threads, since nothing runs
beside them. The run was stopped at 23:00, during the first stage's hold
check, the clone was fast-forwarded to e589340 (which changes
``flow/scripts/eco_overload.tcl`` and ``eco/overload.mk`` only, read by
no stage of the released block), every ECO file was removed from its
build folder, and::

    make overload-all SIGNOFF_ARGS=--record

ran the part of ``make signoff`` that follows the released block, from
23:02 to 00:20:40 on 2026-12-23, with status 0. Two further runs of the
fixed stage's hookup alone (``OVERLOAD_HOOKUP_ONLY``, on signoff-7's
6_eco3, with different environments) wrote the same hookup DEF, chain
lengths, link list and clock list as this run, by hash.

Stage times of the released block::

    synthesis (ORFS)      under 1 min
    2_floorplan             11 s
    2_scan                  12 s
    2_pdn                   11 s
    3_slices                12 s
    3_gpl                  549 s
    3_place                198 s
    4_tree                 207 s   (4 threads)
    4_stitch                46 s
    4_repair               273 s
    4_scan_enable           81 s
    4_cts                   74 s
    5_grt                  862 s
    5_route              1,233 s   (12 threads)
    6_final                170 s
    6_eco                1,064 s   (12 threads)
    6_eco2                 912 s   (12 threads)
    6_eco3                 915 s   (12 threads)
    GDS and views        until 21:48
    sign-off and own checks until about 22:30

and of revision 1's ECO after the fast-forward::

    overload-synth and overload-added   about 2 min
    6_overload_route       980 s   (12 threads)
    hold check on its extraction, then 6_overload_repair 965 s (12 threads)
    extraction, GDS, hold check, views   until about 23:55
    sign-off and own checks              until 00:20:40

The released block
------------------

Every file of the released block equals signoff-7's. 1_synth.v and the
databases up to 4_cts are equal byte for byte; the extraction of 6_final
and every ECO round's DEF, netlist and extraction are equal by SHA-256
with their date lines removed (first 8 digits)::

    file                     signoff-7   signoff-8
    eco_spef/prach.spef      966514c4    966514c4
    6_eco.def                a54d9892    a54d9892
    6_eco.v                  10ebf6c8    10ebf6c8
    eco2_spef/prach.spef     0ccef8e6    0ccef8e6
    6_eco2.def               25097494    25097494
    6_eco2.v                 9adb88c3    9adb88c3
    eco3_spef/prach.spef     3874dbb0    3874dbb0
    6_eco3.def               4016a0ec    4016a0ec
    6_eco3.v                 c578d9f5    c578d9f5

The global route stage's database differs from signoff-7's by hash while
its log is the same line for line; the files after it are equal, so the
difference is in the database file alone. Sign-off of the block
(``signoff run signoff/prach.toml -j 15 --record``)::

    SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with the lock compared, and the figures equal to signoff-7's
(setup_slack_ns=0.00898, hold_slack_ns=0.010676, power_mw=72.072,
synth_cells=81575); ``--record`` left ``runs/signoff.csv``'s rows of the
block unchanged. Every own check passed: xcheck, vt-mix (13.04% SLVT),
the clock report at SS (331.1 ps, skew 49.1 ps), TT (267.9 ps, 41.2 ps)
and FF (240.9 ps, 50.3 ps), scan shift on 16 chains, utilization, slice
check, fault checks, floorplan check, read-back 9 of 9 and its faults 9
of 9.

Revision 1's ECO
----------------

The hookup stage (``flow/scripts/eco_overload.tcl``) on 6_eco3::

    Overload: added.v holds 664 cells, 664 nets, 227 taps and 9 driven endpoints
    Overload: created 80 scan flops and 584 gates
    Overload: 9 endpoints moved to the added function, 10 dead cells removed
    Overload: 0 start cells moved, added cells legalized within 18.3 um of their targets
    Overload: 218 ungated leaves of clk and pclk
    Overload: 80 flops on 23 leaves, farthest 56.0 um from the leaf buffer
    Overload: 24282 of 24282 scan flops on 16 chains, 8 new first stages left off
    Overload: 97 chain links to or from a new flop, 94 of them within one leaf
    Overload: 664 new cells, 965 nets changed, 299 wires destroyed
    [INFO DRT-0199]   Number of violations = 0.
    Antenna violations after the ECO: 0 nets

All 97 links join flops of one clock: 74 ``clk`` to ``clk`` (7 in chain
7, 30 in chain 8, 25 in chain 9, 12 in chain 10) and 23 ``pclk`` to
``pclk`` in chain 15. ``runs/signoff-8_links.txt`` lists each with its
two clocks and leaves. The chains hold 1,613, 1,629, 1,627 and 1,616
flops in chains 7 to 10 and 117 in chain 15; the others are unchanged.

Hold at FF on the route stage's own extraction (``scripts/overload_hold.tcl``),
the same in both modes::

    overload_hold: block-wide hold 9.84 ps is below the start database's 10.68 ps
    overload_hold: new and changed paths 17.0 ps worst over 329 endpoints (margin 10.0 ps)
    overload_hold: FAIL, see above

so the repair stage ran (``flow/scripts/eco_overload_hold.tcl``)::

    Overload hold: 329 endpoints on new and changed paths, worst hold 17.0 ps
    Overload hold: 5 other register inputs under the floor of 10.68 ps
    Overload hold round 1: 5 delay buffers, worst hold on the new paths 17.0 ps
    ECO: 5 new cells, 12 nets changed, 5 wires destroyed
    [INFO DRT-0199]   Number of violations = 0.

and on its extraction, in both modes::

    overload_hold: block-wide hold 11.37 ps
    overload_hold: new and changed paths 17.0 ps worst over 334 endpoints (margin 10.0 ps)
    overload_hold: PASS

Sign-off of the ECO
-------------------

``signoff run signoff/prach_overload.toml -j 15 --record`` (from ``make
overload-all``)::

    SIGNOFF PASS prach_overload: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check against 6_eco3 passed pins, pin order, outline and
placement with 0 changes (the 10 excepted cells removed, every exception
matched) and counted::

    cells added      669   (80 flops, 584 gates, 5 hold buffers)
    cells removed     10   (the replaced read-data gates and ties, excepted)
    cells resized      0
    cells moved        0
    nets rerouted  1,213

The plan estimated 30 to 50 flops and 200 to 400 cells; the change has 80
flops and 669 cells, since each antenna has its own event register,
5-bit stretch count and level flop on the ``clk`` side of the crossing
and its own two-flop synchronizer and sticky bit on the ``pclk`` side:
7 ``clk`` and 3 ``pclk`` flops an antenna (overload-1: 669 added, 1,215
nets rerouted).

Timing, from the slack check's reports, in ps::

    mode   corner   setup    hold
    func   SS        +9.0   +19.9
    func   TT      +125.3   +16.5
    func   FF      +182.7   +11.4
    shift  SS      +449.0   +19.9
    shift  TT      +570.7   +16.5
    shift  FF      +615.8   +11.4

Hold at FF is +11.4 ps block-wide (release 1.2: +10.7 ps), at
``g_channel[0].u_decimator.u_hb1.g_antenna[3].odd_line_i[114]``, a
released path; the new and changed paths have +17.0 ps at worst on the
ECO stage's own extraction. Figures: setup_slack_ns=0.008979,
hold_slack_ns=0.011371, power_mw=72.2455, cell_area_um2=15460.2,
wire_length_um=622025, synth_cells=82402 (the patched copy). IR drop
0.90% on VDD and 0.83% on VSS. The mutants check caught 29 of 30 and 19
of 20 (survivors 23 and 96, examined in the verification notes);
coverage 99.76% of lines and 99.39% of branches. Equivalence compares
with ``scan_en`` = 0 against the patched copy's synthesis, and ``rtl``
rests 391 of 73,570 compare points on 20,000 random cycles.

``--record`` changed four of the ECO's rows in ``runs/signoff.csv``
from overload-1's: hold_slack_ns 0.011235 to 0.011371, power_mw 72.245
to 72.2455, setup_slack_ns 0.00898 to 0.008979, wire_length_um 622043 to
622025.

Own checks on 6_overload
------------------------

::

    overload_hold: PASS, block-wide 11.37 ps, new and changed paths 17.0 ps (both modes)
    scan_shift: PASS, every chain shifts its pattern (16 chains, chains_overload.txt, 22 first stages off)
    clock_report: PASS at SS, insertion at most 332.7 ps (limit 350.0), skew 50.3 ps (limit 80.0)
    clock_report: PASS at TT, insertion at most 268.7 ps (limit 350.0), skew 41.9 ps (limit 80.0)
    clock_report: PASS at FF, insertion at most 241.1 ps (limit 350.0), skew 50.4 ps (limit 80.0)
    vt_mix: PASS, SLVT is 13.05% of cells (limit 35.0%), every clock buffer is SLVT
    slice_check: PASS, 102 registers, 3378 bits, each within 0.000 um of its site (limit 1.0), in bit order
    utilization: PASS, placed database measured by region (90,970 cells, 15,460 um2)
    check_floorplan: all checks passed
    xcheck: PASS, no unknown control output after reset (the patched RTL)
    readback: PASS, all 9 read-backs (the ECO's views)
    readback-faults: PASS, all 9 faults caught

The latest clock pin at SS and TT is a new flop,
``u_overload.overload_events[6]`` (332.7 ps at SS against the block's
331.1 ps). Mean ``clk`` latency 298.9, 242.1 and 213.3 ps at SS, TT and
FF; mean ``pclk`` latency 61.8, 48.2 and 41.3 ps.

Release run
-----------

``signoff run signoff/prach_overload.toml --release -j 15 --out
build/signoff-overload-release`` on the same 6_overload, its views and the
patched copy, in the same clone with the locked limits beside it, from
00:20 to 00:52 on 2026-12-23::

    SIGNOFF PASS prach_overload: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock, the frozen table (the same figures as above) and the record
(18 of 18 figures against the rows that this run's ``--record`` wrote)
passed.
