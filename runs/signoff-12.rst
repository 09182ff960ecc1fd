signoff-12
==========

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit cf02936
in an empty build folder (15:15 UTC), with the clone fast-forwarded while
the build ran, each time before the stages that the new commits change
began: to 978f10d before the tree stage (the build's make was held after
placement for it; 978f10d changes only the ECO rounds' scripts), to
ec768b4, 18b133f and 54849bf before the first ECO round, and to c659651
during the second round, whose inputs c659651 does not change (it changes
the third and fourth rounds only). Synthesis to 6_final are the
same at every one of these commits; the build's 6_final was equal byte for
byte to signoff-11's. The machine ran out of memory in the first round's
detailed route, beside run eco-11's routing, and the kernel killed the
router; ``make signoff`` was started again in the same folder at 17:58,
kept every stage to 6_final by its input hash and ran the rounds, the
views and sign-off from there. Sign-off and every project check ran at
c659651, which is release 1.4; ``signoff run --release`` ran on the same
database.

What the build holds against signoff-11: each ECO round splits nets whose
loads read over 280 ps on its extraction; the clock moves of the rounds
stop at 340 ps; the first round gives each clock gate with a pin over
345 ps a feed buffer of its own; the third round sizes with 30 ps of
margin; the fourth round takes launching flops up to 25 um from the net
above their leaf, down to 75 ps under the latest pin.

Results
-------

==============================  ===============  ===============
Figure                          signoff-11       signoff-12
==============================  ===============  ===============
Synthesized cells               82,745           82,745
Setup SS, 6_final (extraction)  -26.1 ps         -26.1 ps
Setup SS, round 1 extraction    +5.3 ps          -10.8 ps
Setup SS, round 2 extraction    +11.9 ps         -15.1 ps
Setup SS, round 3 extraction    +11.7 ps         -1.6 ps
Setup SS, sign-off on 6_eco4    +15.2 ps         +3.7 ps
Hold, sign-off on 6_eco4        +12.0 ps         +9.7 ps
Cell area                       15,790 um2       15,771 um2
Power (workload, TT)            76.2 mW          75.9 mW
IR drop VDD / VSS               1.12% / 0.83%    1.12% / 0.83%
Loads over 320 ps               71               0
Latest clock pin at SS          359.7 ps         349.1 ps
Clock skew at SS                64.9 ps          75.8 ps
Sign-off                        FAIL, 23 pass    PASS, 29 pass
==============================  ===============  ===============

The first round split ``net8588`` (116 loads, 435.8 ps in the round's
view) with three BUFx6f and three nets of 283 to 300 ps with four more;
no later round found a net over 280 ps, and sign-off's electrical check
passes at every corner in both modes. The first round gave HB2 antenna
6's odd-line gate a BUFx8 feed of its own (its clock input 199.6 to
197.8 ps on the next extraction) and delayed 151 capturing flops under
the 340 ps cap, against 245 in signoff-11. The rounds' sizing stopped on
RSZ-0074 in the second and third rounds, and the CIC integrator carry
chains (``integrator3_i[36]``, ``integrator4_i[36]``) stayed under zero
on the extractions. The fourth round moved four launching flops
(``u_cic.read3_i[1]``, ``read3_i[2]``, ``read4_i[0]`` and
``u_hb1.tap_digit[1]``, their leaf inputs at 274.8 to 275.7 ps against a
floor of 274.1 ps): +3.7 ps in its view and in sign-off.

Sign-off: SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna,
rebuilt, levels, record. ``signoff run signoff/prach.toml --release -j 15
--out build/signoff/prach-release`` on the same database at c659651:
SIGNOFF PASS, 30 checks passed (record 18 of 18); its equivalence check
notes that 389 of 73,711 compare points rest on 20,000 random cycles. Worst setup +3.7 ps at SS (``u_cic.sum2_i[2]`` to
``u_cic.g_antenna[4].integrator3_i[36]``), worst hold +9.7 ps at FF
(``u_cic.stage_dump[0][2]`` to ``stage_dump[0][3]``).

Project checks on the same database: xcheck passes; vt-mix passes (SLVT
14.29% of 93,904 cells, every one of 4,828 clock buffers SLVT); clock
report passes at SS (349.1 ps, skew 75.8 ps), TT (285.6 ps, 62.4 ps) and
FF (254.2 ps, 56.1 ps); scan shift passes (24,344 flops on 16 intact
chains); utilization passes (starting 52.9% against 53.0%); the slice
check passes (102 registers, 3,378 bits on their sites); the fault checks
pass (every check failed on its broken input); the floorplan check
passes; all 9 read-backs pass and all 9 read-back faults are caught.
Sign-off notes that the testbench's runs took 53 s in all, over the 40 s
it advises for gatesim and mutants.
