eco-8: repeatability of the first ECO round, its -808 ps report, and hold after the second round
=================================================================================================

All runs here start from the databases of signoff-6 (commit 88ef618, whose
flow is that of 35c1c5e) and change no stage before 6_final.

Repeatability
-------------

Two copies of the first round ran side by side on signoff-6's 6_final
with its extracted parasitics, each on 12 threads, at commit 35c1c5e, with
the database written after the edits, after legalization, after the
incremental global route (guides) and after detailed routing. Every one
of them, and the final DEF and netlist, were equal by hash (dates
removed), and each run took 3,807 s. Against signoff-6's own 6_eco the
DEF differs in 33,161 lines. Both logs are equal to signoff-6's up to
one line:

.. code-block:: text

    signoff-6   Flop moves round 1: 114 moved, 244 failing ends and 32 starts
                Flop moves round 2: 9 moved, 145 failing ends and 18 starts
    eco-8       Flop moves round 1: 116 moved, 244 failing ends and 32 starts
                Flop moves round 2: 7 moved, 144 failing ends and 18 starts

Five runs of the round's edits on the same database gave 114 and 9, 116
and 7 (twice), 117 and 6, and 114 and 9 moved flops. The single-flop moves
took their flops from ``lsort -unique`` of database handles, which sorts
them by memory address. The address order changes with the process's
layout, and each move changes the setup room of the flops after it. The
legalized HPWL can then agree while the clock pins differ, as it did
between signoff-6 and the second clean build of 35c1c5e (539,318.2 um in
both, +11.7 and +11.1 ps after the round).

Fix (75ac379): flops and leaves are visited in the order of their names.

The report of -808 ps
---------------------

After the flop swaps the round reported -808.4 ps at SS and -676.2 ps at
FF, with a TNS equal to the WNS, and the next repair began at +16.3 ps. A
run that read the worst slack after each swap found the jump at one
flop:

.. code-block:: text

    swap of g_channel\[0\].u_decimator.u_cic.g_antenna\[7\].integrator1_i\[29\]$_DFF_P_
        moved worst slack from 5.541 to -808.386
    worst vertex g_channel[0].u_decimator.u_cic.g_antenna[7].integrator1_i[29]$_DFF_P_/SI
        slack_max 289.661
    after arrivals_invalid: slow 16.312 fast 189.093

No data pin or output read below +16.3 ps, and ``report_check_types
-max_delay -violators`` found no path. The value is OpenSTA's running
worst slack, left stale at the scan input of the swapped flop; the path
through it has +289.7 ps. Computing the arrivals again gives the true
+16.3 ps. The second setup repair then resized the same 112 instances
(8 up, 104 in Vt, 16 pin swaps) with and without the stale value, listed
instance by instance, so the report changed nothing that the round did.

Fix (75ac379): ``sta::arrivals_invalid`` after the swaps.

Which parasitics the round uses
-------------------------------

The round reads 6_final's extracted SPEF for both corners once
incremental routing has started. ``report_parasitic_annotation`` at each
step:

=================================  ===================  ========================
Step                               Drivers unannotated  Drivers partly annotated
=================================  ===================  ========================
Before the edits                   115                  0
After the leaf moves               125                  10
After the first setup repair       125                  50
After the flop swaps               246                  97
After the second setup repair      246                  119
After the hold repair              371                  240
=================================  ===================  ========================

The 115 at the start are the tree's dummy loads. Every cell that the round
adds (delay and hold buffers) drives a net with no parasitics, timed with
its pin loads only, and every net whose pins change keeps its old extracted
network without the new pins. Each repair warns EST-0027 because nothing is
estimated beside the SPEF, and builds no estimate. This is the blind spot
that the second round, and now the third, correct by extracting again.

Hold after the second round
---------------------------

Sign-off read +4.6 ps of hold at FF on signoff-6's 6_eco2 where the second
round's view had ended at +10.0 ps. Two-corner sessions of the flow's own
load script on each database with its own extraction:

=========================  ====================  ============================
Endpoint (hold at FF)      Round's view (6_eco)  Routed result (6_eco2)
=========================  ====================  ============================
u_input.in_q[11]/D         +11.8 ps              +4.6 ps, as in sign-off
odd_line_q[301]/SI (HB2)   +12.8 ps              +7.8 ps
odd_line_i[306]/SI (HB2)   +10.0 ps              +9.9 ps
=========================  ====================  ============================

The same session on 6_eco2 reads +4.600 ps, equal to sign-off's single-
corner figure, so the difference is in the database and not in the
analysis. On the path to ``in_q[11]`` the launching flop's QN net had
6.68 fF in 6_eco and 3.53 fF in 6_eco2, and its delay fell from 44.8 to
38.7 ps. The second round had put hold12096 on that net, 20 um from the
flop toward its scan link to ``u_shifter.cosine[3]``, which shortened the
net for the flop's other load; the round timed the net on its old wire.
Over 40,042 endpoints the routed result read more than 1 ps less hold than
the round's view on 81, more than 3 ps on 38, and more than 5 ps on 3.

Fixes (5d85f3e, c36246d): a third round repairs hold on the second round's
own extraction, to 12 ps, and each new hold buffer is placed beside the
loads that it delays, so that the driver's net keeps its length.

Not checked here: the fixed rounds from end to end, which eco-9 records.
