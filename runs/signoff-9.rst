signoff-9: make signoff from a clean checkout with revision 1 and the four fixes in the RTL
===========================================================================================

The RTL now holds revision 1 (the overload flags, until then a patch that
an ECO on release 1.2's database applied) and the fixes of four failing
cases of release 1.3 (design review R28 to R31): the schedule tag of every
decimator output and the capture start from index ``m0`` on, the counter
crossing that serves no request after a core reset until it has seen the
request low, and ``m_axis_tvalid`` gated by the ``rst_n`` pin. The block is
implemented again from synthesis with the same scripts and outline.

Trial build (trial-1)
---------------------

Revision 1 alone in the RTL (commit 6c3da47, before the fixes) went through
the flow in the working folder to see whether the scripts and the ECO
rounds still close it. Synthesis gave 82,410 cells::

    4_repair   slow setup WNS    -52.6 ps  TNS    -1027.0 ps   1,559 hold buffers
    5_grt      slow setup WNS    -46.8 ps  no overflow
    5_route    0 router markers, 0 antenna violations
    6_eco      Slack after the second setup repair
                 slow setup WNS     30.0 ps  TNS        0.0 ps  hold WNS     -4.0 ps
    6_eco2     Slack before the ECO (extracted)
                 slow setup WNS     20.8 ps  fast ... hold WNS      3.3 ps

The paths are those of the earlier builds (butterfly sums, the skid buffer
from ``m_axis_tready``), so the trial was stopped in the second round to
free the machine for the build below.

First build with the fixes (signoff-9a)
---------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of d6a2146 read at
4_repair::

    m_axis_tvalid (output)                454.20  615.44 -161.24 (VIOLATED)
    u_output.u_skid.entry_q[223]$_DFFE_PP_/D ...  1162.07 1247.02  -84.96 (VIOLATED)
      slow setup WNS   -161.2 ps  TNS   -15802.4 ps
      fast setup WNS     -3.6 ps

The new path from ``rst_n`` through the gate to ``m_axis_tvalid`` started
at the mean clock arrival (346.1 ps), since ``rst_n`` took its zero input
delay from the same reference as the data ports, and ended at the packer's
450 ps, which left 108 ps for a wire from the north-east corner to the
south edge. Placement then pulled the output unit towards ``rst_n``, and
the skid buffer's paths from ``m_axis_tready`` lost 44 ps against the
trial. ``rst_n`` has no budget of its own, so its zero delay now counts
from the clock pin's edge (commit 8d40cf0), and the gate gets the period
less the packer's 450 ps. On the same 4_repair database the path then read
+184.9 ps at SS. In scan shift the gate is timed against the shift period.
The build was stopped in 5_grt.

Build
-----

A clean clone of commit 8612867 in an empty folder, with the locked limits
beside it, and one command::

    make signoff SIGNOFF_ARGS=--record

started at 22:22:33 on 2026-12-23 (15 cores, 48 GiB). Beside it ran the
function checks of the testbench branch (coverage and mutants, four jobs)
until about 22:55 and a CI run of 60e07d3 at ``nice -n 19`` from 22:59 to
23:08.

Stage times::

    synthesis (ORFS)      under 1 min, 81,690 cells
    2_floorplan             18 s
    2_scan                  17 s
    2_pdn                   15 s
    3_slices                19 s
    3_gpl                  731 s
    3_place                780 s   (legalized HPWL 413,663.9 um)
    4_tree                 254 s   (4 threads)
    4_stitch                59 s
    4_repair               340 s
    4_scan_enable           86 s
    4_cts                   92 s
    5_grt                1,103 s   (no overflow)
    5_route              1,357 s   (12 threads; 0 antenna violations)
    6_final                174 s
    6_eco                2,025 s   (12 threads), after extracting 6_final
    6_eco2               2,001 s   (12 threads), after extracting 6_eco
    6_eco3               failed after about 10 minutes

Slack at the stages, in the stages' own reports::

    4_repair   slow setup WNS    -55.3 ps  TNS    -3417.4 ps  hold WNS  12.3 ps
    5_grt      slow setup WNS    -65.3 ps  TNS    -6727.4 ps  hold WNS  16.5 ps
    6_eco      Slack before the ECO (6_final extracted)
                 slow setup WNS    -50.3 ps  TNS    -1978.5 ps  hold WNS   7.2 ps
                 fast setup WNS    146.1 ps  TNS        0.0 ps  hold WNS  -6.3 ps
               ECO: latest clock arrivals from 291.4 to 343.5 ps, kept by every single-flop move
               ECO: 126 capturing flops delayed, 12 launching flops taken off their leaf
               ECO: 177 flops on paths under 30 ps swapped to SLVT
               Slack after the second setup repair
                 slow setup WNS     16.8 ps  TNS        0.0 ps
               [INFO RSZ-0032] Inserted 135 hold buffers.
    6_eco2     Slack before the ECO (6_eco extracted)
                 slow setup WNS    -10.3 ps  TNS      -23.1 ps  hold WNS   8.6 ps
                 fast setup WNS    166.9 ps  TNS        0.0 ps  hold WNS   0.5 ps
               ECO2: 209 new hold buffers placed beside their loads
    6_eco3     Slack before the ECO (6_eco2 extracted)
                 slow setup WNS     -8.0 ps  TNS       -9.8 ps  hold WNS  17.4 ps
                 fast setup WNS    157.2 ps  TNS        0.0 ps  hold WNS   8.2 ps
               Slack after the hold repair of the round
                 slow setup WNS      1.1 ps  TNS        0.0 ps  hold WNS  17.4 ps
                 fast setup WNS    154.4 ps  TNS        0.0 ps  hold WNS  12.0 ps
               [ERROR GRT-0116] Global routing finished with congestion.

6_final reads 25 ps worse than release 1.2's (-25.3 ps), and the first
round closes it on its own estimate, as it did there. The first and second
rounds each stopped their incremental detailed route on a pin without
access (DRT-1231 on ``u_hb2.g_antenna[2].even_line_i[165]``'s scan enable)
and routed every signal net again, as the script provides, which took
about 20 minutes each. The full reroutes move wires that the rounds did
not edit, so each round's result reads about 10 ps worse on its own
extraction than the round's view, which is what the third round exists
for.

The third round sized setup back to +8.8 ps and put in 245 hold buffers,
and its incremental global route then ended with overflow (GRT-0116), as
the incremental route after repair had in run cts-4. After two full
reroutes the incremental end no longer fits the changed nets into the
kept routes, while a full route of the same database has room. The round
now ends the incremental route with congestion allowed and routes every
net again, failing on any overflow, as the stages after the clock tree do
(commit 1a6835f).

The fixed round was run once by hand on this build's 6_eco2 with the
build's own extraction of it, writing its result outside the build
folder. The full global route had no overflow::

    Total          7672007          5673            0.07%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    Antenna violations after the ECO: 0 nets

and the incremental detailed route ended without DRT-1231. Its result,
extracted again and timed in the functional mode, reads::

    g_channel[0].u_decimator.u_cic.g_antenna[6].integrator2_q[36]$_DFF_P_/D  1130.43 1145.79  -15.35 (VIOLATED)
    m_axis_tvalid (output)                454.20  272.38  181.82 (MET)
    u_buffer[7].u_bank.u_sram.u_macro/addr_in[0] (fakeram7_2048x39)  272.51  278.70  6.20 (MET)

so setup at SS is -15.4 ps and hold at FF +6.2 ps on the macro inputs,
where the round's own view read +1.1 and +12.0 ps. The full route that
the fix adds moves wires of nets that the round never edited, as the
full reroutes after DRT-1231 did in the first two rounds. The rounds
therefore do not converge on this netlist while they route every net
again. The next step is to keep the rounds incremental: find why the
scan-enable pin of that HB2 delay-line flop has no access point after an
ECO's legalization (the first detailed route reached it), so that the
incremental detailed route can finish, and to route only the changed
nets in the third round.

Router violations in the first two rounds
-----------------------------------------

The retry after DRT-1231 ran in the session of the stopped router, and the
round did not count what the router left. The rounds' own reports, read
again in run eco-10, give 1,471 violations on 6_eco (695 shorts, 582
end-of-line keep-outs, 94 spacing and others, mostly on nets that repair
had added) and 161 on 6_eco2, unchanged over the last 60 iterations of
each route. So 6_eco and 6_eco2 are not clean, and the -8.0 ps read on
6_eco2 is of a database with shorts. The hand-run third round routed them
away (0 violations). Run eco-10 found that the violations come from the
retry in the stopped session, not from destroying every wire, and the
rounds now route in a session of their own and fail on any violation
(commit c20cc44).

The gate on ``m_axis_tvalid`` reads +181.8 ps at SS after routing, with
the constraint of commit 8d40cf0.

Not run in this build: the GDS, the views, sign-off and every own check on
the final database. Setup stays pending at -8.0 ps (6_eco2's own
extraction) until a build passes the third round.

