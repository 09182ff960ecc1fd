============
Verification
============

The block is verified against a bit-exact reference model at three levels:
the model's own tests, the self-checking top-level testbench on the RTL, and
the sign-off checks on the netlists and the layout. The testbench was written
from the specification, not from the RTL, and never reaches inside the design.

Reference model
===============

``model/prach_model.py`` follows the specification's arithmetic unit by unit
and produces the expected spectra of every testbench case.
``model/gen_cases.py`` writes the stimulus tables and the expected spectra
into ``tests/cases/``. Run the model's tests with ``make model-test``.

The tests cover the CORDIC error over all 196,608 phases (1.80 LSB at most),
the exact return of the phase after 98,304 frames, the chain's droop
(0.62 dB at 525 kHz) and alias rejection (67.4 dB), the group delay of 1,174
input samples, the least SEQ_OFFSET of 1,248, the FFT's bin placement, the
output bin order (finding R1), the capture window and the cyclic prefix
(finding R2), saturation without wrap, the capture rule (an output that an
antenna lacks leaves zero in its own place and moves no other sample),
outputs of an earlier schedule left out of the capture, the CIC dump after a lost frame
(equal to the 37-bit steps, and different from exact integers that never
wrap), the reach of input before a restart into the outputs after a lost beat
(outputs 29 to 52 of antenna 7 when output 28 is lost, and none when that
input is zero), the two long losses of the testbench (antenna 7 lacks
outputs 661 to 860 in one and every output from 520 on in the other, and
neither spectrum changes with the input before the occasion start), and the
committed case files. Each check is also fed a
deliberately wrong input and must report a failure.

The generator also writes the boundary case. Each antenna repeats a 48-frame
pattern, a level with two offsets, through a zero frequency word. The pattern
is chosen so that both CIC outputs of a period lie exactly on their rounding
boundary (37-bit sum equal to 2^16 modulo 2^17), their sum is odd so that the
HB1 output lies on its boundary, that output is odd so that the HB2 output
lies on its boundary, and the HB2 output is 2 modulo 4 so that the output
rounding of bin 419 lies on its boundary as well. A CIC fault that lowers one
sum by a few units therefore moves bin 419 by one. The generator refuses a
pattern that misses any of these boundaries or that the shifter does not
reproduce exactly, and it was seen to refuse a level moved by one. The
model's case-file tests cover the workload, full-scale, loss, gap and dead
cases.

Testbench
=========

``tb/prach_tb.sv`` drives the block from its ports and compares every output
beat with the expected file. It reads NCH from the INFO register, so the same
bench serves a one- and a two-channel build. Sign-off runs it with Verilator,
once for each run below, with ``make bench``. In every run, each ``clk`` edge
that samples ``rst_n`` low must see ``m_axis_tvalid`` low, as the AMBA
AXI4-Stream Protocol Specification requires during reset (section 2.7.2), so
no beat can be accepted while the core is in reset.

The input source runs on while ``rst_n`` is low, as a down-converter outside
the core reset would, so beats offered in the first cycles of a reset are
taken and lost as the interface specification describes. Once ``rst_n`` is
high, a beat offered while ``s_axis_tready`` is low stays on the bus with
``s_axis_tvalid``, ``s_axis_tdata`` and ``s_axis_tuser`` unchanged until
``s_axis_tready`` takes it, and the bench fails if it changes. An
``occ_start`` meant for the first frame after a reset is raised only in the
cycle in which its tag-0 beat is taken, because the input unit already
samples ``occ_start`` at the ``clk`` edge at which ``s_axis_tready`` rises,
when no beat is taken, and flags it as STRAY_OCC.
No request is sent while ``rst_n`` is low. After every core reset that a run
releases, ``s_axis_tready`` must rise with exactly the (``NCH`` + 7)th
``clk`` edge that samples ``rst_n`` high.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - What it checks
     - Cycles
   * - ``workload``
     - One occasion on every built channel, PRACH-like input with tones at
       subcarriers 0, 418, 419, 420 and 838 and a cyclic prefix that differs
       from the sequence end, ``m_axis_tready`` high. Bit-exact, peak bins at
       the tones' subcarriers, and the drain figure.
     - 955,282
   * - ``backpressure``
     - The full-scale case (full-scale tones, the most negative input,
       alternating full scale) under long and random stalls, with
       configuration writes and an APB reset during capture and a read in the
       first cycle after that reset. The last beat is then held and the core
       is reset under it, with ``rst_n`` falling between two ``clk`` edges.
       Bit-exact and AXI4-Stream stable.
     - 999,231
   * - ``core_reset``
     - A DROP_COUNT read of 7 meeting a core reset at 48 phases of
       ``rst_n``, 1.3 ns apart from the read's setup edge, which must return
       7, 0 or PSLVERR. Core resets during capture released at every frame position and
       during a transform, configuration request after each reset, counter
       reads during and across a core reset, and back-to-back occasions under
       slow backpressure (one dropped at its first capture write, the next
       accepted and still capturing past its first capture write). The
       occasion after the transform reset plays the boundary case and is
       compared bit for bit.
     - 2,069,894
   * - ``stale_capture``
     - The first occasion's last beat is held, so it keeps the buffers.
       Three requests follow, each accepted and then dropped at its first
       capture write, the second 50 decimator outputs after the first drop
       and the third 20 outputs after the second. A last request comes 5
       outputs after the third drop and is accepted, and the held beat is
       released before that request's first capture write. Both occasions'
       spectra are compared bit for bit. Each request after a drop arrives 5 frames after the frame that
       completes an output of the dropped schedule, while that output is
       still in the decimator, so a capture state or output index left over
       from the drop would shift or corrupt the stored sequence.
       A fifth request comes 45 frames after the fourth request's first
       capture write, while that schedule's output ``m0`` is still leaving
       the decimator. It must be accepted (DROP_COUNT unchanged 20 frames
       later) and dropped at its own first capture write.
     - 2,062,649
   * - ``framing``
     - Tag errors, short frames and stray ``occ_start``, with the sticky
       status bits and realignment.
     - 2,804
   * - ``occasions``
     - Requests before the configuration is valid, with no channel enabled,
       early and repeated during capture, drops nine cycles apart, counters.
     - 25,702
   * - ``config``
     - Register reset values, read-only and unmapped addresses, refused
       frequency words and offsets, transfer status bits.
     - 3,401
   * - ``overload``
     - The model's overload case: 8,900 frames with an occasion start on
       frame 1,030. OVERLOAD is polled throughout, compared with the model
       at frames 3,450, 5,800, 6,300 and 8,800 and cleared after each. Each
       antenna's first read of 1 is held to its first full-scale output and
       the stage's delay, bits that the model keeps clear stay 0, and
       antennas at full scale at least every third frame read 1 right after
       a clear.
     - 80,359
   * - ``overload_crossing``
     - Single shifter events at known ``clk`` edges with no channel
       enabled: eight antennas in consecutive cycles, an event, a clear and
       a second event on one antenna, clears during merged events, a clear
       at each ``pclk`` edge from two before to two after the first read of
       1, events of the other antennas at every edge at which antenna 0's
       HB2 output can fall, and each reset alone in mid-traffic with a read
       in the first ``pclk`` cycle after it.
     - 43,866
   * - ``capture_schedule``
     - Noise of amplitude 9,000 on every antenna from the core reset, each
       beat a hash of its frame and antenna that the model repeats. SEQ_OFFSET
       3,168 (``m0 = 44``) and an occasion start on frame 4,361, 43 frames
       after the frame that completes output 44 of the schedule that the
       reset started. Every antenna's spectrum must be that of outputs 44 to
       1,067 of the new schedule, bit for bit. The core is then reset with
       the last beat offered and ``m_axis_tready`` high, so that beat must
       not be accepted, and ``occ_start`` is sent with the first tag-0 beat
       that ``s_axis_tready`` takes after the reset, where it must be dropped
       because the configuration has not yet arrived. The spectra are checked
       on 3,359 of the 3,360 beats.
     - 1,011,985
   * - ``capture_loss,capture_gap,capture_dead``
     - Three occasions of the workload input in a row, each with its own
       loss on antenna 7 (tag 1 in the eighth slot), then a fourth request,
       which must be accepted. Each occasion must end within 200,000 cycles
       of its last sequence sample, with OCC_COUNT counting it and BUSY
       clear, and every spectrum must match the model bit for bit. The input
       is zero before the first occasion.
       In the first occasion (SEQ_OFFSET 1,632, ``m0 = 28``) antenna 7
       loses frame 2,783, which completes output 28, so it stores zero at
       ``s = 0`` and outputs 29 to 1,051 in their own places. The dump after
       that lost beat closes an interval of 48 frames, so its comb output
       depends on every sample since the core reset, and the zero input
       keeps that history equal to the model's.
       In the second (SEQ_OFFSET 1,344, ``m0 = 25``) antenna 7 loses frames
       63,484 to 82,683, so it lacks outputs 661 to 860 and stores zeros at
       ``s = 636`` to 835, and it ends as an occasion without the loss.
       In the third (SEQ_OFFSET 1,536, ``m0 = 27``) antenna 7 loses every
       frame from 49,990 to 22,400 frames past the last sequence sample, so
       it lacks every output from 520 on and the capture ends by the
       schedule, 279 cycles later than without the loss. The fourth request
       comes while antenna 7 still loses its beats.
       Both ranges start and end on one count modulo 24, so every CIC
       interval of antenna 7 spans 24 kept frames, and these two occasions
       do not depend on the input before their start. The bench also runs
       each occasion alone (``+test=capture_gap``, for example), but the
       three share one run, because sign-off allows twelve.
     - 2,871,344
   * - ``overload_reset``
     - Every antenna at a level whose transient after an occasion start
       off the CIC schedule puts CIC outputs near full scale into the HB1
       even lines, a core reset 100 frames after the start, then a square
       wave of 192 frames that keeps every stage below full scale from a
       clean start. OVERLOAD must stay 0 after the reset. An HB1 even line
       that the reset leaves unflushed drives HB2 to full scale there.
     - 39,120

The capture unit has a unit testbench, which ``make unit`` runs at both
channel counts. It drives the decimator outputs and block pulses and checks
that every place of every antenna is written exactly once with its output or
with zero, that an antenna lacking its last output ends within 8 cycles of the
block pulse of the next output, that an output arriving after its place was
written with zero is not stored, that a block pulse of an earlier schedule
decides nothing, and that zero writes go one per cycle, lowest channel and
antenna first, in cycles without another buffer write.

The counter crossing also has a unit testbench, which you run with ``make
unit-counter``. It runs ``clk`` and ``pclk`` at 904.2 ps and 10 ns, drives the
four-phase handshake as the APB unit does, and pulls the core reset low for 64
to 70 ``clk`` cycles at 320 times 0.25 ns apart after a request rises. It
fails when ``apb_counts`` changes in a ``pclk`` cycle in which
``apb_acknowledge`` is high, or when a read returns a value other than the
counts before the reset or 0.

Measured on the RTL of 556d8d1
(``signoff --only lock,design,bench,coverage,mutants``): every run passes, the
six runs take 38.0 s of simulation, the drain is 57,954 cycles (limit 200,000), and coverage
is 99.8% of lines and 99.4% of branches. The lines not reached are the CIC's
output saturation and the default arm of the twiddle table. In steady state
the CIC's gain keeps its output within 331,776, so only the first outputs
after an occasion restart, whose first dump interval is irregular, can
saturate. Those outputs lie before the capture window and never reach the
ports. The bench before the boundary case reached the positive side at one of
its restarts, and the present runs do not.

With ``stale_capture`` added, the seven runs pass and take 35.9 s of
simulation on the same RTL (run bench-2).

The first six runs simulate 4.04 million cycles in all. That is four full occasions
and some short phases, the least that the checks above need: one occasion
each for the workload and the stalls, one for the transform reset and one
after it. The core reset under a held last beat therefore sits at the end of
the ``backpressure`` run. The machine was shared with placement runs on
eight threads, and on it the same runs took between 34 s and 43 s, depending
on the load.

``tb/prach_nch2.sh`` builds the same bench against a copy of the top with
``NCH = 2`` and runs the workload (``make nch2``). Both channels come out
bit-exact with a drain of 105,795 cycles, which covers finding R3.

Revision 1 adds the runs ``overload``, ``overload_crossing`` and
``overload_reset``, and the other runs also compare the OVERLOAD of their
occasions with the case files and read REVISION 1 in INFO. The
``overload_crossing`` run found the interface specification
wrong about the first read after ``presetn`` rises, which it gave as 1 for an
antenna that overloads on every frame. The RTL returns 0 in that read, as it
does for bits 3:0, and sets the bit one ``pclk`` cycle later, so the
specification now states that behaviour and the run expects 0 and then 1.


Mutants
=======

Sign-off draws 30 mutants over all modules and 20 in control logic (bars 26
and 14). On the RTL of 556d8d1 the bench catches 28 of 30 and 18 of 20 in the
same sign-off run. Before the boundary case was added it caught 27 of 30. The
mutant it missed inverts bit 1 of the first comb delay as the CIC reads it, so
a comb sum is off by a few units of its 37 bits. Ordinary input leaves such an
error far from a rounding boundary. The boundary occasion of ``core_reset``
brings every stage to its boundary, and the mutant then lowers bin 419 of all
eight antennas by one.

Three survivors were examined, and none can be caught from the ports within
the specification:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Why no test catches it
   * - ``prach_cdc_counter.v``: the held value reloads while a read waits
     - Only a drop that lands inside a counter read's wait states reads
       differently, and the interface specification allows either count.
   * - ``prach_cic.v``: the output antenna and tag also loaded on the first
       three comb steps
     - A new job is loaded only after the last step, so every load within a
       job takes the same antenna and tag, and the register already holds
       them when ``out_valid`` is set. HB1 reads the antenna and tag only with
       ``out_valid``. The equivalence is proved formally, as described
       below.
   * - ``prach_halfband.v``: one HB1 delay line not flushed in reset
     - Stored outputs depend only on samples after the occasion restart, so
       the delay line's old content never reaches the output.

The back-end reset stuck inactive (``back_q`` stuck at 1) is caught. It also
releases the output unit, the front end and the input two ``clk`` edges early,
so ``s_axis_tready`` rises with edge 6 that samples ``rst_n`` high instead of
edge 8 at ``NCH = 1``, and the bench checks that edge after every core reset
it releases.

The CIC survivor is proved equivalent with ``make formal``, which takes about
4 s. The check copies ``rtl/prach_cic.v`` twice, applies the mutation to one
copy and has SymbiYosys (ABC PDR) prove that, from a reset and with free
inputs, both copies set ``out_valid`` in the same cycles and give the same
``out_antenna`` and ``out_tag`` whenever it is set. The data outputs are not
compared because the mutation does not reach them, and the clock gates are
modelled as open. With ``FORMAL_OPTIONS=--bad`` the edited copy carries a real
corruption of the antenna instead, and the check fails at cycle 13.

On the patched copy of revision 1 the bench catches 29 of 30 and 19 of 20
in control logic. The survivors are the counter reload and the back-end reset
above. The HB1 delay line that the reset does not flush survived the first
run on revision 1 too, although the flags see every HB1 output from the reset
on, because no run reset the core while the lines held large values.
``overload_reset`` was added for it and catches it, since in the model the old
content drives HB2 of that antenna to full scale on frame 1,054 after the
reset.

On the RTL with the schedule tag, the capture start rule, the counter
crossing under a set acknowledge and the gated ``m_axis_tvalid``
(``signoff --only lock,design,bench,coverage,mutants``), every run passes and
the twelve runs take 35.0 s of simulation. Coverage is 99.9% of lines (1,286
of 1,287) and 99.7% of branches (663 of 665). The points not reached are the
negative saturation of the CIC output and the default arm of the twiddle
table. The bench catches 30 of 30 mutants and 20 of 20 in control logic, and
three more were proved equivalent. With ``--seed 2`` it catches 26 of 30 and
18 of 20. None of those six survivors lies in the schedule tag, the capture
start rule, the counter crossing or the ``m_axis_tvalid`` gate, and they
have not been examined further:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Survivor (``--seed 2``)
     - Remark
   * - ``prach_output.v``: ``read_channel`` stuck at 0
     - At ``NCH = 1`` no spectrum of channel 1 is read, so only the
       two-channel bench can see it.
   * - ``prach_halfband.v``: HB2 ``digit`` reset to 2
     - Every job sets ``digit`` to 0 when it starts.
   * - ``prach_cdc_status.v``: bit 3 of the overload hold count inverted
     - Not examined.
   * - ``prach_shifter.v``: bit 1 of ``product_plus`` stuck at 0
     - A 34-bit sum off by 2 before a rounding by 15 bits.
   * - ``prach_cdc_config.v``: ``hold_q`` loaded in every ``pclk`` cycle
     - Shows only when a write made during a transfer is applied by an
       occasion start before the next transfer.
   * - ``prach_cic.v``: the integrator stages' select with its reset
       condition inverted
     - Not examined.

Own checks
==========

These scripts cover the targets that sign-off does not measure. Each one was
run on a deliberately bad input and failed.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Command
     - Check
   * - ``make xcheck``
     - Four-state simulation in Icarus. No control output is unknown after
       each reset, alone and in mid-traffic.
   * - ``make vt-mix``
     - SLVT share of cells at most 35%, and every clock buffer SLVT.
   * - ``make clock-report``
     - Insertion delay from ``clk`` to every register and macro clock pin at
       most 350 ps, and skew at most 80 ps, at the slow corner;
       ``make signoff`` also runs it at TT and FF (``CLOCK_CORNER``).
   * - ``make scan-shift``
     - A pattern shifted through every chain of the routed netlist. Every
       scan flop but the synchronizers' first stages must be on an intact
       chain. On 6_final it failed on all 16 chains, a real fault (the scan
       enable tree's roots were open); on 6_eco every chain shifts clean
       (runs route-1 and eco-1). On 6_eco of the closing build: see
       signoff-3; on 6_eco2 of the second closing build: see signoff-4.
   * - ``make utilization``
     - Starting utilization of 53% and utilization by region.
   * - ``make check-floorplan``
     - The placed design and the flow's settings against the floorplan and
       scan targets.
   * - ``make slice-check``
     - Every sliced register bit of the routed database within 1 um of the
       site that the slice stage gave it, each register in one column in bit
       order.
   * - ``make formal``
     - The CIC with its output antenna loaded on every step but the last is
       proved equal to the RTL at its outputs (one surviving mutant).
   * - ``make fault-checks``
     - Runs ``vt-mix``, ``clock-report``, ``utilization``, ``slice-check`` and
       ``scan-shift`` on copies of the build's databases that a script in
       ``tests/faults`` has broken (every cell swapped to SLVT, twelve
       buffers ahead of one clock pin, the macros deleted, one sliced flop
       moved 2 um, one scan input left open), and fails unless each check
       fails. The clock report judges its broken copy at the clean
       database's own insertion and skew plus 1 ps, both on the views'
       extracted parasitics, since at the specification's limits a
       database that already misses them would fail without the fault (as
       6_eco2 does at SS, run signoff-4, where the fault was caught by the
       insertion bar alone). Weakness: estimated from global routes
       instead, the fault's copy read a mean arrival of 240.0 ps where the
       clean 6_eco2 read 443.1 ps, for a cause not found. ``xcheck`` has its
       own fault under sign-off's ``faults`` check,
       ``check-floorplan`` its wrong settings in ``tests/cases``, and
       ``formal`` its ``--bad`` option.

Repeatability of the flow
=========================

Each stage is run again only when the content of its inputs changes, and
runs at a pinned thread count. Three builds of commit 0bf65a4 ran the
stages from synthesis to 6_final: the closing ``make signoff`` from a clean
checkout (run signoff-5), the folder of the earlier closing builds resumed
from its kept 6_final (run eco-7), and an earlier clean-checkout build that
was ended by a machine replacement in its second ECO round and left no
record. That earlier clean build wrote 6_final byte for byte equal to
the kept one; signoff-5's stage logs repeat those of cts-3 and route-3 to
the figure, and its databases could not be compared with theirs, which
went with their machine. The first ECO round did not repeat: every slack line of its edits
and repairs came out equal in all three, but its legalization gave
541,138.6, 541,137.2 and 541,138.4 um of HPWL, so the 6_eco databases, and
what follows from them, differ (second round: +12.6 ps of setup before
its edits in signoff-5 against +13.2 ps in eco-7; 205 hold buffers
against 206). Figures are therefore quoted only from the run that made
them. The cause was found later (run eco-8): the round's single-flop
moves took their flops in the order of their memory addresses, and each
move changes the room of the flops after it, so five runs on one 6_final
moved four different sets of flops.

At commit 88ef618 the closing ``make signoff`` of signoff-6 and the routed
trial of cts-5, which started from signoff-5's ``3_place.odb``, wrote the
same ``4_tree.odb`` byte for byte, equal to cts-4's trial F, and their
``4_repair`` and ``5_grt`` logs give the same slack lines and global-route
wire lengths. signoff-6's placement reports signoff-5's HPWL; its
databases from 2_floorplan on differ from signoff-5's in their bytes,
since the settings' clock layer range, which changed, is stored with
them.

Since commit 75ac379 the rounds visit flops and leaves by name. Two copies
of the first and second rounds on signoff-6's 6_final, run at different
times with different memory layouts, each on 12 threads as ``make`` runs
them, wrote DEFs, netlists and extractions that are equal by hash with
their dates removed (run eco-9). The third round was run once there.
Release 1.2's clean build at commit 218efe4, on a newly booted machine
(run signoff-7), repeated placement, the tree, repair and global routing
of signoff-6 to the figure, wrote a 6_final whose extraction equals
signoff-6's by hash, and then wrote every round's extraction, DEF and
netlist equal to eco-9's by hash, the third round's equal to the copy
that ran it. Each round has so given the same DEF from the same input
database in at least two runs: the first and second rounds in three, the
third in two.
