signoff-11
==========

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit fcbe369 in
an empty build folder: the RTL with the capture rule of zeros (each antenna
ends by the schedule), ``repair_design -slew_margin 10`` at placement and
global route, and the ECO rounds' slew check on resized cells. The clone was
not fast-forwarded, so sign-off ran the testbench of before 7103d21.

Results
-------

==============================  ===============  ===============
Figure                          signoff-10       signoff-11
==============================  ===============  ===============
Synthesized cells               81,690           82,745
Setup SS, 4_repair (estimate)   -55.3 ps         -31.5 ps
Setup SS, 5_grt after repair    -65.3 ps         -46.5 ps
Setup SS, 6_final               -50.3 ps         -26.1 ps
Setup SS, sign-off on 6_eco4    -1.7 ps          +15.2 ps
Hold, sign-off on 6_eco4        +3.2 ps          +12.0 ps
Cell area                       15,595 um2       15,790 um2
Power                           74.6 mW          76.2 mW
Latest clock pin at SS          349.1 ps         359.7 ps
==============================  ===============  ===============

Sign-off ended SIGNOFF FAIL with 23 checks passing. Setup and hold are met
at every corner in both modes. The slack check failed only because the
pending row for setup no longer matched a failure, and the row is removed.
Bench, coverage, mutants and gatesim failed on ``capture_loss`` alone,
whose expected spectra in the clone were those of the previous capture
rule. At 7103d21 the function checks pass (bench 16 of 16, coverage and
mutants, run with ``--only lock,design,bench,coverage,mutants``).

Open
----

* Electrical: 70 to 71 pins over the 320 ps slew limit at every corner,
  worst ``_121470_/A`` at 412.5 ps at SS. The ECO rounds' slew check
  restored no cell in any round, so the net is not one that a round
  resized. It has not been traced yet.
* The clock report fails at SS: the latest clock pin is at 359.7 ps
  against the specification's 350 ps. On 6_final it was already 352.1 ps,
  on the odd delay line of HB2 antenna 6, whose clock gate sits 114 um
  from its northern branch buffer, and the rounds' single-flop moves, whose
  window top is relaxed by 5 ps, took it to 359.7 ps. A repeater on the
  gate's net, a BUFx24 branch buffer and a split of the branch read 4 to
  7 ps worse on placement estimates, and moving the branch buffer to its
  leaves' centroid moved the latest pin elsewhere at the same arrival.
  The TT (291.3 ps) and FF (257.1 ps) reports pass.
* Every other own check passed: xcheck, vt-mix (SLVT 14.2%), scan shift,
  utilization, slice check, fault checks, floorplan check, read-backs and
  their faults.
