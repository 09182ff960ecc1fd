=============================
Peterhead-PRACH design review
=============================

The architecture was reviewed before design work began by working concrete cases
through it: the data path step by step, area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the block's own hazards. Each fault that could be shown with a failing case
is listed below with its severity, the fix that the specification now
carries, and the test or run that covers it. A second review of the occasion
control, the port timing and the counter crossing found four more cases, and
a review of the first routed clock tree found four more. They are listed
after the first, with one case that was found by reasoning and then tested.
A review of the overload-flag ECO (revision 1) found five more, with one
case that the model's tests showed. Four failing cases of release 1.3 are
listed last. Their fixes change the capture rule, the counter crossing and
the stream reset, and the block is laid out again from synthesis with
revision 1 in its RTL.

Names in code type are runs of the testbench. ``nch2`` is the workload run
against a build with ``NCH = 2``. ``overload`` is the directed run of
revision 1's overload case (``tests/cases/overload_table.hex`` and
``overload_expected.hex``), which reads and clears OVERLOAD at four
checkpoints. Revision 1's entries were run in signoff-8 on the ECO database
of release 1.3, and R25 and R26 concern that ECO alone.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The output read bins 0 to 838. With subcarrier 419 at DC, subcarrier
       k lies in bin (k - 419) mod 1024, so 185 stopband bins were sent and
       185 subcarriers lost.
     - serious
     - Subcarrier k is read from bin (k + 605) mod 1024, and TUSER carries
       k.
     - ``workload`` (peak bin of tones at subcarriers 0, 418, 419, 420 and
       838, bit-exact output) and the model's bin order test
   * - R2
     - Capture started at the ``occ_start`` frame, which the timing unit was
       to advance by D. Stored sample 0 then represented S - 2D, and the
       window missed the last 2,348 samples of the sequence.
     - serious
     - ``occ_start`` marks the occasion start, where phase and decimation
       counter restart. SEQ_OFFSET places the sequence, and capture starts
       at output S/96 + 11.
     - ``workload`` (cyclic prefix differs from the sequence end) and the
       model's tone burst test
   * - R3
     - With two channels both decimators finish antenna a's sample m in the
       same cycle and write the same single-port macro, so one word of each
       pair is lost.
     - serious
     - The second channel offsets its output cycles, and the two do not write
       one macro together.
     - ``nch2``, bit-exact
   * - R4
     - No beat is accepted during reset, so no antenna's clock gate opens and
       the gated decimator state never sees its reset. The integrators stay
       unknown and the halfband taps random for about 22,000 cycles.
     - serious
     - While the core reset is asserted every gate enable is forced on and
       the filter inputs are held at zero. ``rst_n`` is held low for at least
       64 cycles.
     - Four-state simulation after reset, and the gate-level bench from
       random starts
   * - R5
     - After a core reset alone an occasion that starts at once runs on the
       core's default configuration, and a short ``rst_n`` pulse may not
       reach the APB side, and then the configuration is not sent again.
     - serious
     - The core clears ``cfg_valid`` in reset, holds a request level until
       the configuration arrives, and drops ``occ_start`` until then.
     - ``core_reset`` (short and long pulses, ``occ_start`` in the first
       frames after release)
   * - R6
     - A synchronous reset on every register puts a gate before each of the
       17,500 delay-line flops, about 1,500 um^2 and 17,500 cells beyond the
       plan.
     - serious
     - Only control state, valid flags and accumulators have a reset term.
       Delay lines are flushed with zeros during reset.
     - First synthesis count, and the gate-level bench from random starts
   * - R7
     - A 290 x 240 um core counted 10,000 um^2 of cells, but the flops alone
       are 9,300 um^2. It started at 56%, and the 63 um west region near 64%,
       rising to 70 to 80%.
     - serious
     - The core is about 308 x 240 um with an 83 um west region, the outline
       follows the first synthesis, and the HB2 delay lines can move to the
       south band.
     - Placement run, utilization by region from the floorplan check
   * - R8
     - A trunk from the north-east pin to an H-tree rooted at the centre of
       all flops puts about 680 um of clock wire before the south-east
       registers, about 390 ps at the slow corner against 350 ps.
     - serious
     - The clock splits at the pin into a branch for the macros and the south
       band and a trunk to an H-tree over the west region only. Clock buffers
       are SLVT.
     - Run cts-1 and ``make clock-report``: skew 41.9 ps (limit 80) is met;
       insertion 443.8 ps misses 350 ps, since the trunk alone takes 200 ps
   * - R9
     - Each spectrum lies in one single-port macro, so the output reads one
       bin per cycle and sends a beat every two cycles. The drain was stated
       at half its length.
     - minor
     - The drain is restated at one bin per cycle, about 58,400 cycles at
       NCH = 1 and 106,300 at NCH = 2.
     - ``workload``, ``FIGURE drain_cycles``
   * - R10
     - NCH was part of the configuration, so software could enable a channel
       that was not built.
     - minor
     - NCH is read-only in INFO, and CTRL bits at or above NCH are ignored.
     - ``config``
   * - R11
     - Drops nine cycles apart merge in a counter kept on ``pclk``.
     - minor
     - The counters are kept in the core and read through a held-value
       handshake.
     - ``occasions`` (repeated drops nine cycles apart)
   * - R12
     - After a core reset released mid-frame the first beat's tag is not 0,
       which falsely sets TAG_ERR.
     - minor
     - After reset the input waits for tag 0 without flagging.
     - ``core_reset``, released at each of the nine frame positions
   * - R13
     - A frame shorter than nine cycles, or an ``occ_start`` off a tag-0
       beat, passed without any flag.
     - minor
     - Both are flagged (SHORT_FRAME, STRAY_OCC), and such an ``occ_start``
       is ignored.
     - ``framing``
   * - R14
     - ``scan_en`` was constant in both modes, so its change between shift
       and capture was not timed.
     - minor
     - The ``shift`` mode leaves ``scan_en`` free with its 4 ns input budget.
     - Sign-off timing in the ``shift`` mode
   * - R15
     - A core reset withdraws ``m_axis_tvalid`` during a stalled beat.
     - minor
     - ``rst_n`` is the ARESETn of both streams, and the packer is reset with
       it.
     - ``core_reset`` during output backpressure
   * - R16
     - An 18-bit frequency word accepts 196,608 to 262,143, which breaks the
       modulo phase.
     - minor
     - Such a write is answered with PSLVERR and not taken.
     - ``config``
   * - R17
     - Placed cells include about 10,000 hold and clock buffers that the
       synthesized estimate left out.
     - minor
     - The estimate is stated on the placed basis, and both values of NCH are
       compared on it.
     - First synthesis and placement counts


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - Back-to-back format 0 occasions under slow backpressure were dropped
       although the drain met its limit. The next ``occ_start`` comes 107,145
       cycles after the previous last sample, and any ``occ_start`` before the
       previous occasion had left was dropped.
     - serious
     - ``occ_start`` is accepted once the previous capture has ended. The new
       occasion is dropped only if the buffers are still in use at its first
       capture write, 231,552 cycles after the previous last sample. The old
       occasion keeps its channel enables until its output ends.
     - ``core_reset`` (second and third occasions, output slowed to one beat
       in 20 cycles: one request dropped at its first capture write, the next
       accepted and bit-exact)
   * - 2
     - An ``occ_start`` with no channel enabled could lock the block.
     - serious
     - The pending configuration is applied at each request received while no
       capture is in progress. If it enables no channel, the request is
       dropped (DROP_COUNT, OCC_DROP) and the block stays idle.
     - ``occasions``
   * - 3
     - The core port delays had no clock-latency reference.
     - serious
     - The budgets count from the mean clock arrival at the port registers,
       the constraints use that reference, and the integration notes require
       both neighbours' clocks to match it.
     - Sign-off timing of the port budgets and the port registers' skew
   * - 4
     - An APB counter read had no end while the core was in reset.
     - serious
     - The core reset state is synchronized into ``pclk`` (CORE_RESET). While
       it is set, counter reads complete at once with PSLVERR, and a read in
       flight completes with PSLVERR while its handshake returns to idle.
     - ``core_reset``
   * - 5
     - Capture could start on stale decimator outputs if an occasion was
       dropped at its first capture write and another was accepted within
       about 50 decimator outputs.
     - serious if it occurred
     - No fix was needed. The directed run drops three requests at their
       first capture writes, 50, 20 and 5 outputs apart, and the occasion
       accepted after them is captured and sent bit-exact.
     - ``stale_capture`` (bench-2)


Clock tree review
=================

The first routed build split the clock at the pin. These cases come from
its routed figures and from the stage delays of the plan's rebuilt tree.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - With the distribution point at the bottom of the westmost channel, a
       gated flop at the north-west corner is reached through about 641 um
       of clock wire, about 393 ps with the 5% late derate against the
       350 ps limit.
     - serious
     - The distribution point stands at the top of the westmost channel,
       spines run into the west region and the south band, and each clock
       gate drives at most two buffer levels. The budget in the
       specification counts the port driver and the derate.
     - cts-2 and route-2, against the specification's stage budget; cts-3
       and route-3 of the closing build; signoff-5 (430.4 ps at SS on
       extracted parasitics, missed); tree-stage trials cts-4 and cts-5;
       signoff-6 (331.1 ps at SS on extracted parasitics, skew 49.1 ps,
       met with the non-leaf clock nets on M6 and M7 and the gates fed
       beside the spines)
   * - R19
     - The tree and the own clock report timed every clock wire as M5, so
       padding was chosen on the wrong wire delays and skew grew after
       routing, and pad cells speed up at the fast corner while wires do
       not.
     - serious
     - Padding is chosen on global routes, with the trunk routed under its
       rule, and ``make clock-report`` runs at SS and FF on extracted
       parasitics.
     - cts-2 (padding on global routes), route-2 and signoff-2 (clock report
       at SS and FF)
   * - R20
     - Paths between subtrees keep about 200 ps of uncommon clock, and the
       worst path of the first build (``stage3_a_real_plus_one`` to
       ``sum_real``) lies within the butterfly.
     - serious
     - Repair runs with a 10 ps setup margin at the tree and at global route,
       long nets are buffered before detailed routing, and the ECO round
       moves the clocks of failing paths and repairs on extracted
       parasitics, aiming at 30 ps because it times the nets it changes
       without their wires.
     - Sign-off setup at SS: -55.1 ps in signoff-2 without the ECO round,
       +6.8 ps in signoff-3 after it (eco-2, eco-3), +15.7 ps in signoff-4
       after both rounds (eco-4, eco-5), +15.8 ps in signoff-5, +8.9 ps
       in signoff-6 with the tree of cts-5
   * - R21
     - A read register on a trunk tap at the easternmost channel would share
       about 60 ps of clock with the butterfly, losing setup on the
       three-cycle read path and hold at FF.
     - serious
     - Read registers are clocked from the south band's tree, which also
       clocks the butterfly. Macro clock pins and the registers inside the
       channels hang on the channel taps. Chains are ordered by leaf after
       the tree, and the links between leaves get hold buffers.
     - Sign-off setup and hold (signoff-2, signoff-3, signoff-4, signoff-5,
       signoff-6: both met),
       hold buffers by class (cts-2, cts-3)


Overload-flag ECO review
========================

The plan's change after release (eight sticky per-antenna overload flags and
a revision field, made as a functional ECO on the released routed database)
was reviewed by reading, against the requirements and the released RTL and
scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - A sticky register in the core cannot be cleared from ``pclk``. Sent as
       a level through a status stretch lane, it holds the lane at 1, so a
       write of 1 to STATUS bit 18 is overridden in the same cycle and the
       bit never clears. Sent as a rising edge, a second overload after a
       clear is never reported. The counter handshake has no room and moves
       only on counter reads.
     - serious
     - The core holds no sticky state for the flags. Each antenna's event is
       a one-cycle pulse through its own stretch lane, and the sticky bits
       live on the ``pclk`` side as bits 3:0 do.
     - ``overload``: antenna 4 overloads, is cleared, reads 0 and
       overloads again; antennas 0 and 1 overload on every frame and stay
       set through each clear; events of two antennas in one cycle and in
       consecutive cycles. It passes in the bench on the patched copy and
       in gate-level simulation of the ECO netlist (signoff-8).
   * - R23
     - New synchronizer first stages linked into chains would make their
       output feed the next scan input as well as the second stage. The
       scan-shift check then counts eight more traced flops than it expects
       and fails, and sign-off's synchronizer rule is broken.
     - serious
     - First stages stay off the chains with their scan input on their own
       output, and the ECO writes the chain list that the scan-shift check
       reads.
     - ``make scan-shift`` on the ECO database (16 chains, the 22 first
       stages off) and sign-off's crossings check on it: both pass
       (signoff-8)
   * - R24
     - A new ``pclk`` flop linked between two ``clk`` flops of a chain gets
       the ``clk`` flop's data about 170 to 240 ps before the next ``clk``
       flop's edge in shift, and the next flop captures it on the same edge.
       Hold between the clocks is a false path, so sign-off never sees the
       link.
     - serious
     - New ``clk`` flops join chains 0 to 14 and new ``pclk`` flops chain 15,
       each between neighbours of its own clock.
     - ``make scan-shift`` on the ECO database, and the list of each new
       link's two clocks in the run record: 97 links, each within one
       clock (signoff-8)
   * - R25
     - Most leaves in the decimator region hang under per-antenna clock gates
       that open once in 864 cycles. A new event flop on such a leaf misses
       the event, and equivalence with the resynthesized RTL fails.
     - serious
     - Each new flop hangs on the nearest leaf whose path to the root passes
       no clock gate.
     - Sign-off's equivalence check on the ECO netlist against the patched
       copy's synthesis (every register's next state and clock proved,
       with ``scan_en`` = 0), and ``overload`` in gate-level simulation of
       the ECO netlist: both pass (signoff-8)
   * - R26
     - The released database has +4.6 ps of hold at FF on a path that the
       ECO does not touch. A target of +10 ps for the whole ECO database
       would turn the ECO into a block-wide hold repair of about 2,000
       buffers.
     - minor
     - The ECO holds new and changed paths at +10 ps and leaves no path
       below the released figure. The block's own hold margin is raised
       before the release that the ECO starts from, judged on sign-off's
       extraction.
     - Sign-off hold at FF: +10.7 ps on the released database after a
       third ECO round of 292 hold buffers (signoff-7, repeated in
       signoff-8), +11.4 ps on the ECO's database, +17.0 ps on its new and
       changed paths; the ECO added 5 hold buffers (signoff-8)
   * - R27
     - The flags count every output, so the first CIC outputs after an
       occasion start off the CIC's schedule, which can take any 20-bit
       value, count too. With PRACH-like input at a quarter of full scale
       the model sets a flag at HB1 or HB2 in 22 of 3,360 antenna starts off
       the schedule. A discarded beat does the same to its antenna.
     - minor
     - None in the RTL. The specification states which starts break the
       schedule (only the first occasion after a core reset in steady
       operation) and that OVERLOAD cleared 2,400 frames after such a start
       reflects the input alone.
     - The model's transient and overload tests, and ``overload``, whose
       CIC and HB1 flags come only from such a start, in the bench and in
       gate-level simulation of the ECO netlist (signoff-8)


Release 1.3
===========

These cases were worked through release 1.3's RTL. The fixes are in the RTL
of release 1.4, implemented from synthesis and signed off in run signoff-12.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R28
     - An occasion accepted 43 frames after the frame that completes output
       m0 of the running schedule starts antennas on that schedule's output
       m0, which leaves the decimator up to 595 cycles after its frame and
       still carries index m0, so their spectra are wrong from the first
       beat. A request 200 to 560 cycles after a dropped occasion's first
       capture write is dropped at once on the dropped occasion's outputs.
     - serious
     - Every decimator output carries a one-bit schedule tag that inverts at
       each restart, and capture takes only outputs whose tag is that of the
       accepted occasion. Restarts are at least 96 frames apart, so the tag
       cannot alias.
     - ``capture_schedule`` (spectra bit-exact), ``stale_capture`` (a
       request 45 frames after a first capture write is accepted and
       decided at its own first write), both failing on release 1.3
       (CI on 60e07d3)
   * - R29
     - An antenna that loses the frame of output m0 makes no output m0, never
       starts, and holds the capture for ever: BUSY stays set, OCC_COUNT
       stays 0 and every later request is dropped until a core reset.
     - serious
     - Each output from m0 to m0 + 1023 is written at its own place, and a
       place whose output is lacking is written with zero once the schedule
       has passed it (R32). The model stores the same.
     - ``capture_loss`` (the occasion ends within the drain limit with
       exact spectra, and the next one is accepted), failing on release
       1.3 (CI on 60e07d3)
   * - R30
     - A counter read whose synchronized acknowledge reaches the APB half as
       the core reset clears the acknowledge flop: the held counts load again
       with the cleared counters while the APB half samples them, and the
       read ends with OKAY and a count that the counter never held.
     - serious
     - After a core reset the counter crossing serves no request until it
       has seen the request low, so the held counts never change while the
       APB half's synchronized acknowledge is set.
     - The counter crossing's unit testbench (``make unit-counter``), which
       fails on release 1.3, and ``core_reset`` (a DROP_COUNT read against
       48 phases of ``rst_n``) (CI on 60e07d3)
   * - R31
     - ``m_axis_tvalid`` stays high for three ``clk`` edges that sample
       ``rst_n`` low, since the skid buffer's valid flops clear only after
       the reset synchronizer and the fan-out register, while AXI4-Stream
       asks for TVALID low during reset.
     - minor
     - ``m_axis_tvalid`` is the valid flop gated by the ``rst_n`` pin, so it
       is low at every edge that samples the pin low.
     - Every run checks ``m_axis_tvalid`` at each edge that samples
       ``rst_n`` low; ``backpressure`` resets the core under a held beat
       and ``capture_schedule`` under one being accepted, and both fail on
       release 1.3 (CI on 60e07d3)
   * - R32
     - An antenna whose beats go missing inside the window makes fewer
       outputs, and the capture waited for 1,024 of them: 200 lost outputs
       ended the occasion after 230,754 cycles, and a loss that lasts keeps
       BUSY set and drops every request until a core reset.
     - serious
     - Each output goes to its own place, a lacking place is written with
       zero once the frame completing the next output starts, and each
       antenna ends when its 1,024 places are written, so the capture ends
       by the schedule.
     - ``capture_loss,capture_gap,capture_dead`` (200 outputs lost inside
       the window, and a loss past the drain limit), failing on the
       previous capture rule; the capture unit's testbench
