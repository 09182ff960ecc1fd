overload-1: revision 1's ECO on release 1.2's 6_eco3, by hand
==============================================================

The ECO of revision 1 (the antenna overload flags) ran by hand on the
6_eco3 that run signoff-7 built at 218efe4 (release 1.2), in a working
tree of the current ECO scripts with the start set to 6_eco3. It is a
trial of the stage on the released database, not a build from a clean
checkout: release 1.3 needs one ``make signoff`` that builds both.

Steps and times (2026-12-22; the stages ran at ``nice -n 19`` beside the
release run of signoff-7, the rest alone)::

    make overload-synth        82,410 cells (the patched copy)
    make overload-function     lock, design, bench, coverage, mutants: PASS (14:43 to 14:49)
    make overload-eco          6_overload_route 1,871 s on 6 threads, hold check, 6_overload_repair
    make overload-views        each view in a session of its own
    make overload-signoff      -j 12 --record, 18:35 to 19:08
    make overload-checks, overload-xcheck, overload-readback

The first attempt of ``make overload-eco`` stopped after the route stage
with a shell syntax error: the extraction macro, which spans several
lines, stood inside the one-line shell block that chooses between the
route and the repair stage. That block now calls a make target
(``overload-extract``) instead. A later ``make -n`` on the targets ran
that block for real (GNU make runs a recipe line that holds ``$(MAKE)``
even under ``-n``) and copied the route stage's database over
6_overload; the repair stage's files were copied back by hand before
any check read them, so every figure below is on the repair stage's
database.

ECO stage
---------

The hookup stage (``flow/scripts/eco_overload.tcl``)::

    Overload: added.v holds 664 cells, 664 nets, 227 taps and 9 driven endpoints
    Overload: created 80 scan flops and 584 gates
    Overload: 9 endpoints moved to the added function, 10 dead cells removed
    Overload: 0 start cells moved, added cells legalized within 18.3 um of their targets
    Overload: 218 ungated leaves of clk and pclk
    Overload: 80 flops on 23 leaves, farthest 56.0 um from the leaf buffer
    Overload: 24282 of 24282 scan flops on 16 chains, 8 new first stages left off
    Overload: 98 chain links to or from a new flop, 95 of them within one leaf
    Overload: 664 new cells, 967 nets changed, 301 wires destroyed
    [INFO DRT-0199]   Number of violations = 0.
    Antenna violations after the ECO: 0 nets

All 98 links join flops of one clock (75 ``clk`` to ``clk`` in chains 7
to 14, 23 ``pclk`` to ``pclk`` in chain 15); ``runs/overload-1_links.txt``
lists each with its two clocks and leaves.

Hold at FF on the route stage's own extraction (``scripts/overload_hold.tcl``)::

    overload_hold: block-wide hold 9.88 ps is below the start database's 10.68 ps
    overload_hold: new and changed paths 16.7 ps worst over 329 endpoints (margin 10.0 ps)
    overload_hold: FAIL, see above

so the repair stage ran (``flow/scripts/eco_overload_hold.tcl``)::

    Overload hold: 329 endpoints on new and changed paths, worst hold 16.7 ps
    Overload hold: 5 other register inputs under the floor of 10.68 ps
    Overload hold round 1: 5 delay buffers, worst hold on the new paths 16.7 ps
    ECO: 5 new cells, 12 nets changed, 5 wires destroyed
    [INFO DRT-0199]   Number of violations = 0.

and on its extraction, in both modes::

    overload_hold: block-wide hold 11.23 ps
    overload_hold: new and changed paths 16.7 ps worst over 334 endpoints (margin 10.0 ps)
    overload_hold: PASS

Sign-off of the ECO
-------------------

``signoff run signoff/prach_overload.toml -j 12 --record``::

    SIGNOFF PASS prach_overload: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check against 6_eco3 passed pins, pin order, outline and
placement with 0 changes (the 10 excepted read-data cells removed), and
counted 669 cells added, 10 removed, 0 resized, 0 moved and 1,215 nets
rerouted. The plan estimated 30 to 50 flops and 200 to 400 cells; the
change has 80 flops and 669 cells (584 gates, 80 flops and 5 hold
buffers), since every antenna's event is counted in its own 5-bit
stretch lane with an 8-bit sticky register and synchronizer on the
``pclk`` side.

Timing, from the slack check's reports, in ps::

    mode   corner   setup    hold
    func   SS        +9.0   +19.9
    func   TT      +124.2   +16.5
    func   FF      +183.8   +11.2
    shift  SS      +449.0   +19.9
    shift  TT      +569.6   +16.5
    shift  FF      +617.0   +11.2

Hold at FF is +11.2 ps block-wide against release 1.2's +10.7 ps, and
+16.7 ps at worst on the 334 new and changed endpoints. Figures:
setup_slack_ns=0.00898, hold_slack_ns=0.011235, power_mw=72.245,
cell_area_um2=15460, synth_cells=82402. The mutants check caught 29 of 30
and 19 of 20; the survivors 23 and 96 are the two that the verification
notes examine for revision 1. Equivalence compares
with ``scan_en`` = 0 against the patched copy's synthesis.

Own checks on 6_overload
------------------------

::

    scan_shift: PASS, every chain shifts its pattern (16 chains, chains_overload.txt)
    clock_report: PASS at SS, insertion at most 332.8 ps (limit 350.0), skew 50.3 ps (limit 80.0)
    clock_report: PASS at TT, insertion at most 268.7 ps (limit 350.0), skew 41.9 ps (limit 80.0)
    clock_report: PASS at FF, insertion at most 241.1 ps (limit 350.0), skew 50.4 ps (limit 80.0)
    vt_mix: PASS, SLVT is 13.05% of cells (limit 35.0%), every clock buffer is SLVT
    slice_check: PASS, 102 registers, 3378 bits, each within 0.000 um of its site (limit 1.0), in bit order
    utilization: PASS, placed database measured by region (90,970 cells, core 54.7%)
    check_floorplan: all checks passed
    xcheck: PASS, no unknown control output after reset (the patched RTL)
    readback: PASS, all 9 read-backs (the ECO's views)
    readback-faults: PASS, all 9 faults caught

``slice_check`` and ``utilization`` first failed for want of the
release's ``2_pdn.odb`` and slice sites in this working folder, which
held only the start files; they passed once those were copied from the
release build. The floorplan check had never read a routed database: its
walk over each net's wire called a method that ``dbWire`` lacks and
stopped with a Tcl error. It now walks the wire with ``dbWireDecoder``;
on a copy of 6_eco3 whose highest routing layer was set to M6 it failed
with ``routing layers FAIL`` and ``has wire on M7``, and on 6_eco3 and
6_overload it passed.

Open: the ECO has not run from a clean checkout inside ``make signoff``,
and no release run was made on it; the ECO's views are not yet in the
integration notes.
