cts-3: the clock tree of the closing build
==========================================

The ``make cts`` part of the closing ``make signoff`` on a clean checkout
(see signoff-3), on the placement that the clean checkout rebuilt. Its
synthesis netlist, 2_pdn and 3_gpl are byte-identical to those of the
build before (route-2), so this run differs from cts-2 only by the
change to the gate subtrees: a leaf group is halved again while its longer
side exceeds 40 um.

Tree (``4_tree``, 4 threads)::

    Gated subtrees: 80 built, 96 branch and 1204 leaf buffers
    Port group clock_ports_west: mean arrival 336.1 ps (328.9 to 341.7) against 442.1 ps for clk, 5 delay buffers
    Port group clock_ports_south: mean arrival 440.6 ps (431.7 to 445.5) against 442.1 ps for clk, 0 delay buffers
    After balancing, on global routes: clk arrivals 428.7 to 469.1 ps, skew 40.4 ps, at 24120 clock pins

Four more leaf buffers than cts-2 (1,200): the halving acts only on the
sparse registers of the HB2 delay lines, whose leaf of 16 flops over
35 x 63 um had given 63.1 ps of clock slew at the typical corner in
signoff-2. Padding added 2,892 delay buffers in eight rounds (cts-2:
2,731), and the spread on global routes is unchanged.

Repair (``4_repair``, functional mode; ``4_cts``, scan shift)::

    Slack after the tree (func)
      slow setup WNS    -99.4 ps  TNS   -24975.3 ps  hold WNS    -77.9 ps
    Slack after setup repair
      slow setup WNS    -53.5 ps  TNS    -2294.5 ps  hold WNS    -77.9 ps
    Slack after hold repair
      slow setup WNS    -53.5 ps  TNS    -5146.0 ps  hold WNS     12.0 ps
      fast setup WNS    171.1 ps  TNS        0.0 ps  hold WNS      9.3 ps
    [INFO RSZ-0032] Inserted 1559 hold buffers.       (4_repair)
    [INFO RSZ-0032] Inserted 7 hold buffers.          (4_cts, shift)

Hold buffers by class (``scripts/hold_classes.tcl`` on 4_cts)::

    hold_classes: 2350 hold buffers, 1583 on scan links, 27 on macro inputs, 740 on functional paths
    hold_classes: 100717 instances in all

against 2,317 (1,549, 28, 740) in cts-2. Setup after repair, -53.5 ps, is
1.8 ps worse than cts-2's -51.7 ps; the same CIC sums lead.
