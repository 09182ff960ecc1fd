eco-11: ECO rounds with slow-net splits, a capped clock window and a gate feed
==============================================================================

The ECO rounds ran by hand on signoff-11's 6_final and its extraction, in a
worktree at commit ec768b4, each round on 6 threads (``make`` runs them on
12, so the detailed routes differ from a build's), with the round's
extraction between rounds as ``make`` makes it. signoff-12's 6_final was
equal to signoff-11's byte for byte (as were its databases from synthesis
to 4_cts; 5_grt differed in bytes, 5_route did not), so these rounds
preview signoff-12's. The fourth round did not run: the run
was stopped at 17:50 after the machine ran out of memory with this run's
routing and signoff-12's first round side by side (the kernel killed
signoff-12's router).

Probes on signoff-11's databases
--------------------------------

* The 71 pins over the slew limit in signoff-11's sign-off were loads of one
  net, ``net8588``: ``place8588`` (BUFx10, placed at placement) drives 116
  loads of the twiddle index bit ``u_fft.u_twiddle.cosine_index_q[2]``
  spread over 18 x 8 um. On the extraction of 6_final the driver's output
  read 110 ps and the far loads 435.8 ps (``_121470_/A``), over 126 um of
  wire on M2 to M5; the placement estimate read 145 ps. The net was the
  same from 6_final to 6_eco4, so no round made it.
* The latest clock pins of 6_final (352.1 ps at SS) were all below HB2
  antenna 6's odd-line gate (880 flops over x 85 to 188 um, y 10 to
  193 um). On the extraction its branch buffers' inputs read 239.5 to
  243.6 ps for the four south branches and 258.5 and 268.0 ps for the two
  north ones, 114 um of M6 and M7 from the gate. Outside that gate the
  latest pin was 343.8 ps (SRAM write registers of channel 3).
* Resizing on the extraction (wires kept, masters swapped): the north
  branch as BUFx24 357.4 ps, as BUFx12f 351.0 ps, as BUFx10 361.6 ps; the
  three latest leaves as BUFx16f 351.8 ps, BUFx10 353.9 ps; none helps.
  The gate on its feed buffer's input net: latest pin 315.2 ps, earliest
  pin of the block 265.2 ps, skew 78.6 ps.
* Tree stage trials on signoff-11's 3_place (4 threads, global-route
  estimates): each gate at the centre of its branch buffers' box took the
  latest pin before padding from 394.2 to 416.9 ps (HB2 antenna 3's gate
  30 ps from its feed, 88 ps to its branch); branch groups split at 60 um
  gave 108 branch buffers against 101 and 411.4 ps. Both were dropped.

Rounds
------

================================  ==============  ==============
Figure (SS)                       signoff-11      eco-11
================================  ==============  ==============
Slow nets split in round 1        none            4 nets, 7 buffers
Gate with a feed of its own       none            HB2 antenna 6 odd
Setup in round 1's view, end      +18.1 ps        +16.7 ps
Setup on round 1's extraction     +5.3 ps         -10.8 ps
Loads over 320 ps, round 1 extr.  not measured    none
Latest clock pin, round 1 extr.   not measured    349.0 ps
Setup on round 2's extraction     +11.9 ps        -15.1 ps
Setup in round 3's view, sizing   not measured    +9.5 ps
================================  ==============  ==============

In the first round the capped window let 151 capturing flops be delayed,
against 245 in signoff-11, and 274 flops were swapped to SLVT, against
194. The gate's own BUFx8 stage read 26 to 29 ps at SS on the extraction
(input slew 26 ps, 5.7 fF), about the shared feed buffer's 25 ps, so its
clock input went from 199.6 to 197.8 ps, not to the 189.7 ps of the
round's view, where the new net had no wire.

The paths under zero on round 2's extraction were the CIC integrator carry
chains (``u_cic.g_antenna[0..4].integrator3_i[36]`` and
``integrator4_i[36]``, from ``u_cic.read4_i[0]``, -15.1 to -3.1 ps), whose
capturing flops the first round's window no longer lets be delayed.
