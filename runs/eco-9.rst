eco-9: the three ECO rounds with name order, hold buffers beside their loads and the third round
================================================================================================

The three ECO rounds of commit c36246d ran by hand from signoff-6's
6_final, twice: copy A in ``/var/cache/prach/fixA`` and copy B in a folder
with a longer path and a 100 kB variable added to its environment, so that
the two processes lay out their memory differently. Each round ran on 12
threads, as ``make`` runs it, with the extraction before it on 4. Copy A's
first round was killed once for lack of memory and started again 75
minutes after B's; the two copies then ran side by side with other work,
at a load of 25 to 38 on 15 cores.

Repeatability
-------------

Each file was compared by hash with its date lines removed:

==========================  =========  =========  =======
File                        Copy A     Copy B     Result
==========================  =========  =========  =======
eco_spef/prach.spef         966514c4   966514c4   equal
6_eco.def                   a54d9892   a54d9892   equal
6_eco.v                     10ebf6c8   10ebf6c8   equal
eco2_spef/prach.spef        0ccef8e6   0ccef8e6   equal
6_eco2.def                  25097494   25097494   equal
6_eco2.v                    9adb88c3   9adb88c3   equal
eco3_spef/prach.spef        3874dbb0   3874dbb0   equal
6_eco3.def                  (running)  4016a0ec
6_eco3.v                    (running)  c578d9f5
==========================  =========  =========  =======

The first and second rounds, and the extraction before each round, gave
the same files in both copies, although the two processes ran at
different times in different memory layouts. Copy A's third round was
still running when this record was written, so that round has been run
once only; its DEF and netlist hashes are given for the next build to
compare against, which starts from an equal 6_final if the stages before
it repeat as they did in cts-5.

First round
-----------

With the flops in name order the round moved 114 and 9 flops in its first
two move rounds, and its report after the swaps now reads the true slack:

.. code-block:: text

    Slack after the flop swaps
      slow setup WNS     16.3 ps  TNS        0.0 ps  hold WNS     -6.7 ps
      fast setup WNS    189.1 ps  TNS        0.0 ps  hold WNS     -6.8 ps
    Slack after the second setup repair
      slow setup WNS     23.8 ps  TNS        0.0 ps  hold WNS     -6.7 ps
    [INFO RSZ-0032] Inserted 125 hold buffers.
    legalized HPWL         539318.2 u
    ECO: 256 new cells, 1294 nets changed, 1036 wires destroyed

Second round
------------

On the first round's extraction it buffered one clock pin
(``u_cic.head_q[13]``, 79.2 ps of slew at SS), needed no sizing at
+10.8 ps, and put in 157 hold buffers, each now beside its loads:

.. code-block:: text

    Slack before the ECO
      slow setup WNS     11.0 ps  TNS        0.0 ps  hold WNS     18.9 ps
      fast setup WNS    189.5 ps  TNS        0.0 ps  hold WNS      6.5 ps
    Slack after the hold repair of the round
      slow setup WNS     10.8 ps  TNS        0.0 ps  hold WNS     20.2 ps
      fast setup WNS    189.5 ps  TNS        0.0 ps  hold WNS     10.0 ps

Its routed result, extracted again, read +8.1 ps of setup at SS and
+7.8 ps of hold at FF (signoff-6's 6_eco2: +8.9 and +4.6 ps). The flow's
two-corner session reads sign-off's figures on the same database and
extraction (eco-8), so these are sign-off's func figures. The buffers
beside their loads took 3.2 ps off the loss but did not remove it.

Third round
-----------

On the second round's extraction it sized one path for setup (+8.1 to
+11.9 ps) and repaired the 294 endpoints under 12 ps at FF:

.. code-block:: text

    ECO3: setup 8.1 ps under the 10.0 ps margin, sizing
    Slack after the sizing of the round
      slow setup WNS     11.9 ps  TNS        0.0 ps  hold WNS     19.8 ps
      fast setup WNS    189.5 ps  TNS        0.0 ps  hold WNS      7.8 ps
    [INFO RSZ-0046] Found 294 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 44 hold buffers.
    Slack after the hold repair of the round
      slow setup WNS     11.9 ps  TNS        0.0 ps  hold WNS     19.8 ps
      fast setup WNS    189.5 ps  TNS        0.0 ps  hold WNS     12.0 ps
    ECO3: 292 new hold buffers placed beside their loads
    ECO: 292 new cells, 586 nets changed, 0 wires destroyed

The repair's own count (44) is not what it did: a probe of the same round
counted 292 new cells and 295 driver nets whose wires the repair itself
had removed, so that the round's own count of destroyed wires reads 0. The
nets are routed again all the same, since they have no wire.

Sign-off on the third round's result
------------------------------------

``signoff run signoff/prach.toml --only slack,clocks,electrical`` on copy
B's 6_eco3 (``-j 4``), which extracts its own parasitics:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 634 s
    PASS  slack        36 of 36 items passed, 640 s

======  ========================  =======================  ==========================
Mode    Setup SS, TT, FF (ps)     Hold SS, TT, FF (ps)     signoff-6 setup SS, hold FF
======  ========================  =======================  ==========================
func    +9.0, +123.9, +182.5      +19.9, +16.5, +10.7      +8.9, +4.6
shift   +478.8, +569.5, +615.9    +19.9, +16.5, +10.7      +478.8, +4.6
======  ========================  =======================  ==========================

Hold at FF is +10.7 ps in both modes, over the 10 ps that the release
after 1.1 aims at, and setup at SS +9.0 ps. The cells after the rounds
are 90,311 (signoff-6: 90,019), all 292 more being hold buffers, and
13.04% of them are SLVT. Hold buffers by class (``scripts/hold_classes.tcl``):

=================  ==================  ===================
Class              signoff-6 (6_eco2)  eco-9 B (6_eco3)
=================  ==================  ===================
Scan links         1,346               1,541
Macro inputs       32                  32
Functional paths   719                 816
All                2,097               2,389
=================  ==================  ===================

Not run here: the rest of sign-off (power, IR, DRC, LVS, the logic
checks), the own checks and the views on 6_eco3, and the third round's
repeat. Those come from the next full build, which is to be release 1.2.
Power was not measured; 292 hold buffers of the smallest delay cells add
a few tens of um2 of cell area (42,706 to 42,752 um2 of design area by the
flow's report).
