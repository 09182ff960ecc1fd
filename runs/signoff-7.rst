signoff-7: make signoff from a clean checkout with the third ECO round (release 1.2)
=====================================================================================

A clean clone of commit 218efe4 in an empty folder, with nothing built in
it and no shared lock beside it, and one command::

    make signoff SIGNOFF_ARGS=--record

started at 14:19:43 on 2026-12-22 on a newly booted machine of the same
kind (15 cores, 48 GiB). It ran every stage from synthesis on (each at
the flow's pinned thread count), the three ECO rounds, the GDS and the
views, then sign-off on all 15 cores beside the project's own checks,
which ran at a lower priority. Beside it ran a CI run (14:21 to 14:29),
the synthesis and function checks of the revision 1 copy (14:21 to
14:49), and from 16:33 the revision 1 ECO stage on this build's 6_eco3
at ``nice -n 19``. ``make signoff`` ended with status 0 after 2 h 48 min
(21.0 GB of peak memory, in the ECO rounds' detailed routing).

Commit 218efe4 differs from 88ef618, the commit of signoff-6, in the ECO
rounds (flops and leaves in name order, arrivals computed again after the
flop swaps, hold buffers beside their loads, the third round), in CI's
placement setting (``PLACE_TIMING_DRIVEN``, which ``make signoff`` leaves
at its default) and in the revision 1 files under ``eco/``, which ``make
signoff`` does not read.

Stage times::

    synthesis (ORFS)      under 1 min
    2_floorplan             14 s
    2_scan                  18 s
    2_pdn                   15 s
    3_slices                16 s
    3_gpl                  558 s
    3_place                202 s
    4_tree                 203 s   (4 threads)
    4_stitch                48 s
    4_repair               285 s
    4_scan_enable           91 s
    4_cts                   81 s
    5_grt                  886 s
    5_route              1,242 s   (12 threads)
    6_final                154 s
    6_eco                1,077 s   (12 threads), after extracting 6_final
    6_eco2                 993 s   (12 threads), after extracting 6_eco
    6_eco3                 984 s   (12 threads), after extracting 6_eco2
    GDS and views        until about 16:28
    sign-off and own checks until 17:07:44

This machine ran each stage in 35 to 65% of signoff-6's time.

Repeatability
-------------

Placement, the tree, repair and global routing repeat signoff-6 to the
figure: 407,120.8 um of HPWL after legalization, 1,528 hold buffers and
-41.8 ps at 4_repair, -65.9, -37.9 and -56.1 ps at global route's three
reports with no overflow, 612,289 um of routed wire with no router
marker. The extraction of this build's 6_final equals that of signoff-6's
6_final by hash, so 6_final repeats across the two machines. Every ECO
file then equals run eco-9's, which ran the rounds by hand from
signoff-6's 6_final on the earlier machine. Each file was compared by
SHA-256 with its lines that hold a date removed (first 8 digits)::

    file                     eco-9 copy A   eco-9 copy B   signoff-7
    eco_spef/prach.spef      966514c4       966514c4       966514c4
    6_eco.def                a54d9892       a54d9892       a54d9892
    6_eco.v                  10ebf6c8       10ebf6c8       10ebf6c8
    eco2_spef/prach.spef     0ccef8e6       0ccef8e6       0ccef8e6
    6_eco2.def               25097494       25097494       25097494
    6_eco2.v                 9adb88c3       9adb88c3       9adb88c3
    eco3_spef/prach.spef     3874dbb0       3874dbb0       3874dbb0
    6_eco3.def               (not run)      4016a0ec       4016a0ec
    6_eco3.v                 (not run)      c578d9f5       c578d9f5

Each round therefore gave the same DEF in at least two runs from the same
input database: the first and second rounds in three, the third in two.

ECO rounds
----------

The first round on 6_final's extraction::

    Slack after moving the clocks of failing paths
      slow setup WNS    -25.3 ps  TNS     -137.9 ps  hold WNS     -1.3 ps
    Slack after setup repair
      slow setup WNS      2.5 ps  TNS        0.0 ps  hold WNS     -1.3 ps
    ECO: 121 capturing flops delayed, 2 launching flops taken off their leaf
    Slack after moving the clocks of single flops
      slow setup WNS      5.5 ps  TNS        0.0 ps  hold WNS     -1.3 ps
    ECO: 162 flops on paths under 30 ps swapped to SLVT
    Slack after the flop swaps
      slow setup WNS     16.3 ps  TNS        0.0 ps  hold WNS     -6.7 ps
    Slack after the second setup repair
      slow setup WNS     23.8 ps  TNS        0.0 ps  hold WNS     -6.7 ps
    [INFO RSZ-0032] Inserted 125 hold buffers.
    legalized HPWL         539318.2 u
    ECO: 256 new cells, 1294 nets changed, 1036 wires destroyed

The report after the flop swaps reads +16.3 ps, with no outlier. The
second round on the first round's extraction::

    Slack before the ECO
      slow setup WNS     11.0 ps  TNS        0.0 ps  hold WNS     18.9 ps
      fast setup WNS    189.5 ps  TNS        0.0 ps  hold WNS      6.5 ps
    ECO2: 1 clock pins over 50.0 ps buffered
    [INFO RSZ-0032] Inserted 157 hold buffers.
    Slack after the hold repair of the round
      slow setup WNS     10.8 ps  TNS        0.0 ps  hold WNS     20.2 ps
      fast setup WNS    189.5 ps  TNS        0.0 ps  hold WNS     10.0 ps
    ECO2: 157 new hold buffers placed beside their loads
    legalized HPWL         539413.7 u

The third round on the second round's extraction::

    Slack before the ECO
      slow setup WNS      8.1 ps  TNS        0.0 ps  hold WNS     19.8 ps
      fast setup WNS    189.5 ps  TNS        0.0 ps  hold WNS      7.8 ps
    ECO3: setup 8.1 ps under the 10.0 ps margin, sizing
    Slack after the sizing of the round
      slow setup WNS     11.9 ps  TNS        0.0 ps  hold WNS     19.8 ps
    [INFO RSZ-0046] Found 294 endpoints with hold violations.
    Slack after the hold repair of the round
      slow setup WNS     11.9 ps  TNS        0.0 ps  hold WNS     19.8 ps
      fast setup WNS    189.5 ps  TNS        0.0 ps  hold WNS     12.0 ps
    ECO3: 292 new hold buffers placed beside their loads
    legalized HPWL         539614.9 u
    ECO: 292 new cells, 586 nets changed, 0 wires destroyed

RSZ-0032 of the third round prints 44 inserted buffers where the round
added 292; the count of new cells, which the round takes from the
database, is the one quoted. The second round's extraction read +7.8 ps
of hold at FF where its own view had read +10.0 ps, which is why the
third round exists. Every round routed with no router marker and no
antenna violation.

Hold buffers by class (``scripts/hold_classes.tcl`` on each stage of this
build, by hand after the run)::

    stage    hold buffers   scan links   macro inputs   functional
    4_cts    1,782          1,156        32             594
    6_final  1,815          1,182        32             601
    6_eco    1,940          1,243        32             665
    6_eco2   2,097          1,346        32             719
    6_eco3   2,389          1,541        32             816

Sign-off
--------

Sign-off (``signoff run signoff/prach.toml -j 15 --record``, started by
``make signoff`` beside the own checks) ended SIGNOFF PASS: 28 checks
pass; lock, frozen, antenna, rebuilt, levels and record not applicable.
The lock was not compared because the clone had no shared lock beside it;
the release run below compared it. Each check's first line::

    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  placement    4 of 4 items passed, 51 s
    PASS  bench        11 of 11 items passed, 72 s
    PASS  grid         7 of 7 items passed, 84 s
    PASS  design       14 of 14 items passed, 93 s
    PASS  coverage     3 of 3 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  crossings    10 of 10 items passed, 196 s
    PASS  macros       7 of 7 items passed, 212 s
    PASS  electrical   13 of 13 items passed, 356 s
    PASS  parasitics   3 of 3 items passed, 358 s
    PASS  corners      11 of 11 items passed, 362 s
    PASS  slack        36 of 36 items passed, 366 s
    PASS  lvs          7 of 7 items passed, 375 s
    PASS  exceptions   3 of 3 items passed, 1172 s
    PASS  clocks       16 of 16 items passed, 1173 s
    PASS  constrained  19 of 19 items passed, 1173 s
    PASS  sdc          21 of 21 items passed, 1174 s
    PASS  power        4 of 4 items passed, 1206 s
    PASS  ir           2 of 2 items passed, 1522 s
    PASS  routing      6 of 6 items passed, 1523 s
    PASS  mutants      2 of 2 items passed, 1550 s
    PASS  drc          3 of 3 items passed, 1604 s
    PASS  gatesim      14 of 14 items passed, 1652 s
    PASS  rtl          7 of 7 items passed, 1917 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 6 s
    SIGNOFF PASS prach: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The run wrote its 16 figures to ``runs/signoff.csv``::

    setup_slack_ns=0.00898 hold_slack_ns=0.010676 power_mw=72.072
    cell_area_um2=15379 wire_length_um=6.1281e+05 synth_cells=81575
    die_area_um2=80212 core_area_um2=77766 die_aspect=1.2749

Timing, read from the slack check's reports (``build/signoff/prach/timing``),
in ps::

    mode   corner   setup    hold    worst setup path / worst hold path
    func   SS        +9.0   +19.9    u_fft.u_twiddle.twiddle_imag[12] to u_fft.u_butterfly.stage1_bi_wi_high[25]
    func   TT      +123.9   +16.5    m_axis_tready to u_output.u_skid.entry_q[136]
    func   FF      +182.5   +10.7    hold: u_buffer[4].u_bank.write_data_q[0] to the macro's input
    shift  SS      +478.8   +19.9
    shift  TT      +569.5   +16.5
    shift  FF      +615.9   +10.7

Against signoff-6: setup at SS +9.0 ps (+8.9), hold at FF +10.7 ps
(+4.6) and at TT +16.5 ps (+12.5), power 72.07 mW (72.07), cell area
15,379 um2 (15,349), 90,311 cells (90,019). The IR check's logs read
0.90% (6.33 mV) on VDD and 0.83% (5.83 mV) on VSS. The mutants check
caught 28 of 30 and 18 of 20, with the four survivors that the
verification notes examine.

Own checks
----------

``make signoff`` ran them beside sign-off, on 6_eco3 and its views, each
through ``nice -n 10``. Their verdict lines::

    xcheck: PASS, no unknown control output after reset
    vt_mix: PASS, SLVT is 13.04% of cells (limit 35.0%), every clock buffer is SLVT
    clock_report: PASS at SS, insertion at most 331.1 ps (limit 350.0), skew 49.1 ps (limit 80.0)
    clock_report: PASS at TT, insertion at most 267.9 ps (limit 350.0), skew 41.2 ps (limit 80.0)
    clock_report: PASS at FF, insertion at most 240.9 ps (limit 350.0), skew 50.3 ps (limit 80.0)
    scan_shift: 24210 of 24210 scan flops traced on intact chains, 14 synchronizer first stages left off, 0 flops without scan
    scan_shift: PASS, every chain shifts its pattern
    utilization: PASS, starting utilization 53.0% is within 1.0 of 53.0%
    utilization: core 54.6% with macros, cell density 30.4% of the free core
    utilization: PASS, placed database measured by region
    slice_check: PASS, 102 registers, 3378 bits, each within 0.000 um of its site (limit 1.0), in bit order
    fault_checks: PASS, every check failed on its broken input
    check_floorplan: all checks passed
    readback: PASS, all 9 read-backs
    readback-faults: PASS, all 9 faults caught

The clock report at SS reads 282.0 to 331.1 ps (mean 298.6 ps), macro
clock pins 294.3 to 325.2 ps, and ``pclk`` at 58.3 to 60.3 ps (mean
59.3 ps); at TT the mean is 241.8 ps and ``pclk`` 46.1 ps, at FF 213.0 ps
and 39.4 ps.

Release run
-----------

With a link to the shared lock put beside the clone, ``signoff run
signoff/prach.toml --release -j 15 --out build/signoff/prach-release``
ran on the same 6_eco3, GDS and views from 17:15:49 to 17:49:39 (34
minutes; the revision 1 ECO stage ran beside it at ``nice -n 19``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 381 s
    PASS  clocks       16 of 16 items passed, 1285 s
    PASS  drc          3 of 3 items passed, 1673 s
    PASS  rtl          7 of 7 items passed, 2015 s
    PASS  faults       1 of 1 items passed, 5 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS prach: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every other check passed as in the run above. Its figures equal the
recorded ones (setup_slack_ns=0.00898, hold_slack_ns=0.010676,
power_mw=72.072), and the record check compared all 18 items. Release
1.2 is tagged on the commit that carries this record; the commits from
218efe4 to it change run records, documents and the layout picture only.

Hold at FF is +10.7 ps in both modes with +9.0 ps of setup at SS, so the
target of 10 ps at FF on sign-off's extraction is met with 0.7 ps to
spare, not the 2 ps that the third round's 12 ps margin aimed for:
sign-off reads +10.7 ps on a macro's write-data input where the round's
own view read +12.0 ps at worst after its repair. Which of the round's
edits or rerouted wires took the 1.3 ps was not traced.
