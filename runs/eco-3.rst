eco-3: the ECO round of the closing build
=========================================

The ``make eco`` part of the closing ``make signoff`` (signoff-3), on
6_final of route-3, with the round of commit 7487d9e (see eco-2 for how it
was settled) on 12 threads. The parasitics are those that ``make eco``
extracts from 6_final into ``build/eco_spef``.

Slack that the round reads before any edit (sign-off's view of 6_final)::

    Slack before the ECO
      slow setup WNS    -43.3 ps  TNS    -1278.9 ps  hold WNS     -1.8 ps
      fast setup WNS    177.8 ps  TNS        0.0 ps  hold WNS     -7.3 ps

Leaf moves, first repair, single-flop moves, second repair, hold::

    Early launch round 1: 5 of 8 pads removed
    ...
    ECO: 8 pads removed above launching leaves
    Late capture round 1: 3 of 10 failing leaves delayed
    Late capture round 2: 1 of 8 failing leaves delayed
    ECO: 4 delay buffers above capturing leaves
    Slack after moving the clocks of failing paths
      slow setup WNS    -39.1 ps  TNS     -225.1 ps  hold WNS     -1.8 ps
      fast setup WNS    177.8 ps  TNS        0.0 ps  hold WNS    -14.1 ps
    [INFO RSZ-0051] Resized 259 instances: 9 up, 0 up match, 0 down, 250 VT
    Slack after setup repair
      slow setup WNS    -14.0 ps  TNS      -32.1 ps  hold WNS     -1.8 ps
    Flop moves round 1: 342 moved, 307 failing ends and 35 starts
    Flop moves round 2: 54 moved, 42 failing ends and 12 starts
    Flop moves round 3: 1 moved, 1 failing ends and 0 starts
    ECO: 350 capturing flops delayed, 47 launching flops taken off their leaf
    Slack after moving the clocks of single flops
      slow setup WNS     30.0 ps  TNS        0.0 ps  hold WNS     -1.8 ps
      fast setup WNS    183.8 ps  TNS        0.0 ps  hold WNS    -13.8 ps
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 212 endpoints with hold violations.
        final |       0 |     212 |            0 |    +0.1% |   8.022 |   0.000 | u_output.u_skid.m_axis_tdata[45]$_DFFE_PP_/SI
    ECO: 568 new cells, 1584 nets changed, 1014 wires destroyed

The round's own figures time the nets that it changed without their
wires; sign-off's figures on the routed result are in signoff-3.

The 1,014 destroyed wires were routed again in 23 minutes of detailed
routing after pin access, ending with no violation and no antenna
violation; the round took 2,747 s in all. Design area 42,918 um2 (55%).

Two effects of the round, found after it by reading its database:

* 162 of the 359 port registers (flops below a ``clock_ports_*`` buffer)
  got a delay buffer of their own: the single-flop moves did not exclude
  them. Sign-off's clocks check holds them near the mean arrival (result in
  signoff-3). The round now leaves port registers alone (commit 4c7bccd,
  not yet run through a build).
* ``make clock-report`` at SS reads 344.0 to 468.8 ps (skew 124.8 ps)
  where 6_final read 356.5 to 430.5 ps (skew 74.0 ps): the delayed flops
  now set the latest arrival (``u_fft.u_butterfly.stage1_bi_wr_high[25]``)
  and the advanced ones the earliest. The round now keeps every single-flop
  move inside the window of arrivals that the tree had before it (commit
  9a57212, not yet run through a build).
