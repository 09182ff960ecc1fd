eco-10: ECO rounds that route in a session of their own after DRT-1231
======================================================================

The three ECO rounds ran by hand on signoff-9's 6_final (clean clone of
8612867) with its extraction, each round on 12 threads as ``make`` runs
it, writing outside the build folder. The stages before 6_final are the
same in every later commit of this record, and signoff-10's stages up to
4_cts were equal to signoff-9's by input hash and by database bytes, so
these rounds preview signoff-10's.

Retry in the stopped session
----------------------------

With commit 1a6835f's round plus a retry that destroyed only the wires of
the nets on the cell that DRT-1231 names (five nets), the first round
stopped as in signoff-9::

    ECO: 307 new cells, 2484 nets changed, 2175 wires destroyed
    ECO: the incremental global route left no overflow
    [ERROR DRT-1231] Pin g_channel\[0\].u_decimator.u_hb2.g_antenna\[2\].even_line_i\[165\]$_DFF_P_/SE does not have access point
    ECO: detailed routing attempt 1 stopped on 1 pins without access (...); 5 wires of their cells' nets destroyed, routing again
    [INFO DRT-0199]   Number of violations = 1471.     (last 60 iterations)
    Routing violations after the ECO: 1471

The same 1,471 violations (695 shorts, 582 end-of-line keep-outs, 94
metal spacing, 68 end-of-line spacing, 17 cut spacing, 15 cut shorts),
mostly on nets that repair had added, as signoff-9's first round left
after destroying every signal wire. So the violations come from routing
again in the session of the stopped router, not from the amount
destroyed. The new check at the end of the round stopped it.

Retry in a new session
----------------------

With commit c20cc44 the round writes its edited, globally routed database
and routes it in a new session (``flow/scripts/eco_route.tcl``). The first
session stopped on the same pin, 30% into its first iteration; the round
destroyed the five wires of that cell's nets and the second session
routed clean::

    [INFO DRT-0199]   Number of violations = 4473.   (iteration 0)
    ... 250, 169, 11, 3, 2, 2, 0
    Antenna violations after the ECO: 0 nets

The round took 28 minutes, of which two pin-access passes took about 5
minutes each.

Rounds 2 and 3 of commit c20cc44
--------------------------------

On that 6_eco, extracted, the second and third rounds of c20cc44 routed
clean at their first attempt (no DRT-1231), about 10 minutes of routing
each. Their slack, in the rounds' own views and on the extraction of each
result (``report_checks`` in the functional mode with the extraction read
at both corners)::

    6_eco extracted      slow setup WNS  -19.5 ps   hold FF  +0.6 ps
    round 2 view         sizing +3.3 ps, 157 hold buffers, hold FF +10.0 ps
    6_eco2 extracted     slow setup WNS  -13.9 ps   hold FF  +8.2 ps
    round 3 view         sizing +1.1 ps, hold FF +12.0 ps
    6_eco3 extracted     slow setup WNS  -18.7 ps   hold FF  +9.3 ps

The worst endpoints stay the same on every extraction:
``u_cic.g_antenna[6].integrator2_q[36]`` and ``[35]`` (-18.7 and -13.6 ps
on 6_eco3), then antenna 4's and 5's. Their paths end on a net of 76 um
from one AND2x6 to the bit 36 register of all eight antennas (100.9 ps of
slew at the far end, 29.5 ps of wire) and pass an OA221x2 placed 89 um
from its loads. The sizing of a round does read right before routing:
with 6_eco2's extraction read again after the third round's sizing, the
view gave +3.3 ps (+4.2 ps on the worst endpoint), where the routed result
reads -18.7 ps. So the loss comes from the routing of the changed nets
around those long wires, not from the round's timing of them. The
capturing flops are clocked about 40 ps before the flops that launch into
them, and the paths that they launch themselves have over 600 ps of setup
and their inputs 20 ps of hold or more.

Long-net split and clock moves (commit 167175c)
-----------------------------------------------

The second round of 167175c, on the same 6_eco, split nine long data nets
at failing endpoints (a BUFx4 at the centre of the loads at least half as
far from the driver as the failing one), then moved the clocks of single
flops (20 delayed, 6 taken off their leaf; the capturing flops may now end
at the clock window's top) and repaired hold to 10 ps. It routed clean at
its first attempt. On its extraction it read -33.4 ps (TNS -377.4 ps):
the split loads of antennas 3 to 7 lost 20 to 30 ps, since the buffer adds
its delay and the wire from the driver to it is nearly as long as before,
while antenna 6's delayed capture clocks gained 26 ps of required time.
The split is taken out again and the clock moves stay, with the first
round's limit of 30 ps.

In a session on the first round's result, read with its extraction, an
``estimate_parasitics -placement`` ahead of the extraction left a resized
cell's nets with their extracted values (-19.47 ps on the worst endpoint,
-22.56 with its driver made smaller, -19.47 again with it restored), and
``repair_timing`` without pin swaps stopped with RSZ-0074 on a net whose
global route misses a pin, so the rounds keep pin swaps.
