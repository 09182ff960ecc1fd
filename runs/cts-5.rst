cts-5: the tree of trial F through repair and global routing, in the flow
=========================================================================

Commit 88ef618 put trial F of run cts-4 into the flow (non-leaf clock nets
on M6 and M7, ICGx8DC gates, gate roots beside each spine's last buffer,
BUFx16f port roots) with two fixes for what that trial met after the tree:

* repair after the tree (``4_repair``, ``4_scan_enable``, ``4_cts``) times
  clock wires as M6 (``clock_wire_layer`` in the settings), where the M5
  estimate had read the tree 57 ps late;
* each incremental global route in ``5_grt`` ends with congestion allowed,
  and a full global route follows that fails on overflow and gives
  detailed routing its guides, since the incremental end had failed with
  GRT-0116 where a full route of the same database had none.

This run took those stages from the ``3_place.odb`` of signoff-5, in a
clone of 88ef618, each by hand with ``flow/stage.sh`` at the flow's thread
counts (4 for the tree, 8 for the stages after it, 12 for detailed
routing), 40 minutes ahead of the closing build of signoff-6, which began
from an empty folder at the same commit.

Repeatability
-------------

The trial's ``4_tree.odb`` is byte for byte that of cts-4's trial F (494 s
at 4 threads, both), and ``4_stitch.odb`` too. The closing build of
signoff-6 placed the design again from the RTL: its ``3_place`` reports the
same HPWL as signoff-5's (407,120.8 um after legalization), its
``4_tree.odb`` is byte for byte this trial's, and its ``4_repair`` and
``5_grt`` logs give the same slack lines and the same three global-route
wire lengths. Its earlier databases differ from signoff-5's in their
bytes, since the settings' clock layer range is stored with them.

Figures
-------

Slack at SS (setup) and hold at SS and FF as each stage prints it, against
the closing tree of 0bf65a4 (signoff-5, equal to cts-3):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage and line
     - signoff-5 (tree of cts-3)
     - cts-5 (tree of trial F)
   * - 4_repair, after the tree
     - -99.4 ps, hold -77.9 / -59.3 ps
     - -63.2 ps, hold -65.7 / -53.7 ps
   * - 4_repair, after setup repair
     - -53.5 ps, TNS -2.29 ns
     - -41.8 ps, TNS -0.94 ns
   * - 4_repair, after hold repair
     - -53.5 ps, TNS -5.15 ns, hold +12.0 / +9.3 ps
     - -41.8 ps, TNS -2.99 ns, hold +16.2 / +10.0 ps
   * - hold buffers in 4_repair and 4_cts
     - 1,559 and 7
     - 1,528 and 5
   * - 5_grt, at global route
     - -69.2 ps, TNS -12.5 ns
     - -65.9 ps, TNS -10.6 ns
   * - 5_grt, after repair
     - -62.1 ps, TNS -1.99 ns
     - -37.9 ps, TNS -1.85 ns
   * - 5_grt, after buffering long nets
     - -70.4 ps, TNS -4.87 ns, hold +17.5 / +5.4 ps
     - -56.1 ps, TNS -1.68 ns, hold +13.2 / +7.3 ps

The worst endpoints stay the butterfly's sums (``sum_imag[16]``,
``sum_real[13]``) and, after repair at the tree, one word of the output
skid buffer.

``make clock-report CLOCK_ODB=build/prach/4_cts.odb`` (global routes,
SS)::

    clock_report: insertion max 367.7 ps at g_channel[0].u_decimator.u_hb2.g_antenna[3].odd_line_q[433]$_DFF_P_/CLK
    clock_report: insertion min 323.8 ps at g_channel[0].u_shifter.u_sincos.g_engine[1].step[7]$_SDFF_PN0_/CLK
    clock_report: insertion mean 339.2 ps
    clock_report: skew 43.9 ps
    clock_report: macro clock pins from 325.7 to 346.3 ps

Global routing: each of the three full routes ended with no overflow
(780,420 um at the end, 41 s each at most), and neither incremental end
failed. From ``5_grt.log``::

    Total          8897700       1058907           11.90%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 780420 um

Weakness: buffering the long nets costs 18.2 ps of setup here, against
8.3 ps in route-3. Within that step repair_timing ends at -92.4 ps on the
incremental routes, and the full route that follows reads -56.1 ps; the
step was kept as it is, since repair on the routed database cannot
rebuffer a long net (RSZ-0075).

Detailed routing
----------------

The trial's ``5_route`` was stopped by hand after 55 minutes (the
router's third pass, 3,227 violations after its second), when the
closing build reached the same stage with equal inputs: two routers at 12
threads each oversubscribed the 15 cores and took 19 GB each. Its routed
figures are those of signoff-6.
