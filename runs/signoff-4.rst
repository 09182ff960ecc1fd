signoff-4: the second closing make signoff
==========================================

The folder of the first closing build (signoff-3), a clean clone, was
brought forward by fast-forward only and ``make`` was run in it again; each
stage ran again only where the content of its inputs had changed
(``flow/stage.sh``):

* Synthesis to 6_final kept the databases of signoff-3, built there from
  the RTL by ``make signoff`` (cts-3, route-3).
* 6_eco, the first ECO round, was built by ``make eco`` at commit 23e8d66
  (eco-4). Its inputs are the same in content at 9ebb2d0, so ``make
  signoff`` kept it.
* ``make signoff SIGNOFF_ARGS=--record`` then ran from 00:27 at commit
  6f1bdd4, fast-forwarded to 9ebb2d0 before sign-off began (the later
  commit adds run records and takes the rows that no longer fail out of
  ``signoff/pending``; no stage reads either). It built 6_eco2 (eco-5,
  2,321 s), the GDS and every view, ran sign-off on 6_eco2, and then the
  project's own checks.

So this is not one ``make signoff`` from an empty build folder: the
stages up to 6_final come from signoff-3's run, and two hand steps (the
fast-forwards and the start of ``make eco`` before ``make signoff``) stand
between the runs. A first start of ``make signoff`` at 693db07 was
stopped in detailed routing of 6_eco2, when sign-off's clocks check on
6_eco had shown two slow clock pins (eco-4).

Verdict::

    SIGNOFF PASS prach: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Each check's first line::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 118 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  structure    7 of 7 items passed, 145 s
    PASS  bench        11 of 11 items passed, 160 s
    PASS  placement    4 of 4 items passed, 188 s
    PASS  coverage     3 of 3 items passed, 205 s
    PASS  grid         7 of 7 items passed, 225 s
    PASS  equiv        6 of 6 items passed, 466 s
    PASS  macros       7 of 7 items passed, 573 s
    PASS  parasitics   3 of 3 items passed, 732 s
    PASS  electrical   13 of 13 items passed, 733 s
    PASS  corners      11 of 11 items passed, 770 s
    PASS  slack        36 of 36 items passed, 780 s
    PASS  crossings    10 of 10 items passed, 1022 s
    PASS  lvs          7 of 7 items passed, 1203 s
    PASS  exceptions   3 of 3 items passed, 2410 s
    PASS  constrained  19 of 19 items passed, 2413 s
    PASS  clocks       16 of 16 items passed, 2414 s
    PASS  sdc          21 of 21 items passed, 2415 s
    PASS  gatesim      14 of 14 items passed, 2728 s
    PASS  routing      6 of 6 items passed, 2982 s
    PASS  mutants      2 of 2 items passed, 3015 s
    PASS  power        4 of 4 items passed, 3123 s
    PASS  drc          3 of 3 items passed, 3488 s
    PASS  ir           2 of 2 items passed, 3639 s
    PASS  rtl          7 of 7 items passed, 3996 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 11 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared

The lock check passed: the clone's folder had a ``shared`` link beside it
this time, so the lock was compared.

Timing, in ps (func mode; shift mode's setup is +400 ps or more, its hold
the same as func's)::

    corner   setup    hold    worst setup path
    SS       +15.7   +21.9    u_fft.u_twiddle.twiddle_imag[11] to u_fft.u_butterfly.stage1_bi_wi_high[25]
    TT      +137.8   +13.7    m_axis_tready to u_output.u_skid.entry_q[217]
    FF      +192.5    +9.7    m_axis_tready to u_output.u_skid.entry_q[290]

The worst hold at FF is a scan link in the first halfband filter
(``u_hb1.g_antenna[2].odd_line_i[53]`` to ``g_antenna[0].odd_line_i[75]``
/SI). The second ECO round had read +13.2 ps of setup and +10.0 ps of hold
at FF on its own view (eco-5).

Clocks: every one of the 389 port registers within 24.2 ps of the mean
arrival at SS (limit 45.2 ps), 15.5 ps at TT and 13.3 ps at FF; clock pin
slew at TT 39.3 ps at worst (limit 60). Mean clk arrival 357.7 ps at SS,
287.3 ps at TT, 250.6 ps at FF, as sign-off counts it.

Other figures: 92,106 placed cells, 55.2% utilization (sign-off's count),
613,632 um of wire and 925,574 vias, 0 router violations; IR drop 0.95%
on VDD (6.64 mV) and 0.82% on VSS (5.74 mV); 73.5 mW on the workload at
TT (clock 10.9 mW, macros 40.8 mW, leakage 1.4 mW); mutants 28 of 30 and
18 of 20, the others proved equivalent; coverage 99.8% of lines and 99.4%
of branches; the bench's runs took 59 s. The run's figures went to
``runs/signoff.csv`` (``--record``).

``rtl`` and ``equiv`` compare with ``scan_en`` = 0 only; in ``rtl``, 392
of 73,282 compare points (halfband products) rest on 64 random runs of
20,000 cycles rather than on a proof.

The project's own checks
------------------------

``make signoff`` ran them after sign-off and ended after 167 min 48 s
(from 00:27, with 6_eco kept) with status 2, failed by the clock report at
SS alone:

``make clock-report`` (``CLOCK_ODB=build/prach/6_eco2.odb
CLOCK_SPEF=build/views/prach.spef``) at SS fails, at FF passes; at TT,
run by hand in the same folder on the same files, it passes::

    SS clock_report: insertion max 438.6 ps at u_fft.difference_hold_q[16]$_DFF_P_/CLK
    SS clock_report: insertion min 356.0 ps at g_channel[0].u_decimator.u_hb2.g_antenna[2].odd_line_i[389]$_DFF_P_/CLK
    SS clock_report: insertion mean 383.5 ps, skew 82.5 ps, macro clock pins from 398.9 to 427.7 ps
    SS clock_report: FAIL, insertion 438.6 ps is above 350.0 ps
    SS clock_report: FAIL, skew 82.5 ps is above 80.0 ps
    TT clock_report: 283.8 to 344.8 ps, mean 307.7 ps, skew 61.0 ps: PASS
    FF clock_report: 242.7 to 301.7 ps, mean 268.2 ps, skew 59.0 ps: PASS

The 24 pins past the tree's latest arrival of 430.5 ps all hang on one
leaf that the first ECO round delayed (eco-6).

The others, each as ``make signoff`` ran it:

* ``make xcheck``: PASS, no unknown control output after reset.
* ``make vt-mix``: PASS, SLVT is 14.65% of 92,106 cells, all 4,690 clock
  buffers SLVT.
* ``make scan-shift SCAN_NETLIST=build/prach/6_eco2.v
  SCAN_CHAINS=build/prach/chains.txt``: PASS, 24,210 of 24,210 scan flops
  on intact chains (14 synchronizer first stages left off), chains of
  1,607 or 1,608 flops and one of 101, 0 wrong bits on every chain.
* ``make utilization``: PASS, 53.0% at the start, 54.8% routed (west
  36.0%, south 30.7%, channels 37.8, 38.5, 18.4 and 1.6%).
* ``make slice-check``: PASS, 102 registers, 3,378 bits, each at its site
  (0.000 um), in bit order.
* ``make fault-checks``: PASS, each of vt-mix, clock-report, utilization,
  slice-check and scan-shift failed on its broken input. The clock
  report's fault is caught by the insertion bar, which the real database
  fails too.
* ``make check-floorplan``: PASS (53.5% of the core with cells, taps and
  macros on 3_gpl).
* ``make readback``: PASS, all 9 read-backs of the views of 6_eco2 (LEF
  with each of the three Liberty models, both netlists, GDS, SPEF, both
  SDCs).
* ``make readback-faults``: PASS, all 9 broken views caught.

Release bars
------------

``signoff run signoff/prach.toml --release --out build/signoff-release``
ran in the same folder on the same 6_eco2 and views, beside the own
checks, and ended::

    SIGNOFF PASS prach: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its record check compared the 18 figures with ``runs/signoff.csv`` as the
closing run had written them, and passed. The pending list then held only
the project's own row for the clock report.

After the run: the clock report's fault
---------------------------------------

In ``make fault-checks`` above, the clock report's broken copy failed on
the insertion bar, which 6_eco2 fails without the fault, so the test
showed nothing. ``scripts/fault_checks.sh`` now judges the copy at the
clean database's own figures plus 1 ps, both on the views' SPEF. Its
clock part, run by hand in the same folder on the same 6_eco2 and SPEF::

    fault_checks: clock_report judged at 439.6 ps of insertion and 83.5 ps of skew (clean: 438.6, 82.5)
    fault_checks: clock_report caught: clock_report: FAIL, insertion 584.6 ps is above 439.6 ps

With ``CLOCK_SPEF`` naming a missing file it printed ``fault_checks:
clock_report FAIL, no parasitics ...`` and exited 1. A first version on
global-route estimates judged the copy at 489.1 and 88.7 ps (clean
488.1 and 87.7 ps) and caught it at 248.0 ps of skew, but its estimate
on the copy read a mean arrival of 240.0 ps where the clean database
read 443.1 ps, a difference that the twelve buffers do not explain and
whose cause was not found. The other four faults were not run again.
