=======================================
Peterhead-PRACH interface specification
=======================================

The block takes samples on an AXI4-Stream slave at the west edge, sends
spectra on an AXI4-Stream master at the south edge, and is configured over
APB3. Both streams and everything behind them run on ``clk``. The APB slave
runs on ``pclk``, which is asynchronous to ``clk``. ``rst_n`` is the ARESETn of
both streams, and ``presetn`` resets the APB slave.


Ports
=====

The budget is the largest input or output delay that the logic outside may
use, and the smallest is 0 ns. The integration notes say what the budgets
count from. In the ``shift`` mode all data ports have 40% of the
10 ns period.

=================  ====  =====  =====  ======  ==================================================
Port               Dir   Width  Clock  Budget  Meaning
=================  ====  =====  =====  ======  ==================================================
``clk``            in    1                     Core clock, 1105.92 MHz
``rst_n``          in    1      async          Core reset, active low, ARESETn of both streams
``s_axis_tvalid``  in    1      clk    360 ps  Sample beat valid
``s_axis_tready``  out   1      clk    360 ps  Block accepts a beat, driven from a register
``s_axis_tdata``   in    32     clk    360 ps  I in 15:0, Q in 31:16, two's complement
``s_axis_tuser``   in    3      clk    360 ps  Antenna tag
``occ_start``      in    1      clk    360 ps  Occasion start, valid with a tag-0 beat
``m_axis_tvalid``  out   1      clk    450 ps  Spectrum beat valid
``m_axis_tready``  in    1      clk    450 ps  Packer accepts a beat
``m_axis_tdata``   out   64     clk    450 ps  Two output bins
``m_axis_tkeep``   out   8      clk    450 ps  Byte enables, 0xFF or 0x0F
``m_axis_tlast``   out   1      clk    450 ps  Last beat of a spectrum
``m_axis_tuser``   out   14     clk    450 ps  Subcarrier in 9:0, channel in 10, antenna in 13:11
``pclk``           in    1                     APB clock, 100 MHz
``presetn``        in    1      async          APB reset, active low
``psel``           in    1      pclk   4 ns    APB select
``penable``        in    1      pclk   4 ns    APB access phase
``pwrite``         in    1      pclk   4 ns    APB write
``paddr``          in    12     pclk   4 ns    Byte address
``pwdata``         in    32     pclk   4 ns    Write data
``prdata``         out   32     pclk   4 ns    Read data
``pready``         out   1      pclk   4 ns    Access complete
``pslverr``        out   1      pclk   4 ns    Access error, valid with ``pready``
``scan_en``        in    1      both   40%     Scan shift enable and clock-gate test enable, 0 in functional use
``scan_in``        in    16     both   40%     Chain inputs, 0 to 14 on ``clk`` and 15 on ``pclk``
``scan_out``       out   16     both   40%     Chain outputs, on the same clocks, tied low in the RTL until the flow stitches the chains
=================  ====  =====  =====  ======  ==================================================

Sample stream
=============

Handshake
---------

``s_axis_tready`` comes from a register. It is low while the core is in reset
and stays low until the released reset has passed the synchronizer and the
fan-out chain. It falls with the fourth ``clk`` edge that samples ``rst_n``
low, and it rises with the (``NCH`` + 7)th ``clk`` edge that samples
``rst_n`` high, counting the first such edge as one. From then on it is high
in each cycle, and the block accepts each beat that is offered. A beat is
accepted in a cycle where ``s_axis_tvalid`` and ``s_axis_tready`` are both
high. The block does not stall the down-converter outside reset.

Framing
-------

Each antenna delivers one sample per frame. A frame runs from one tag-0 beat
to the next. A normal frame is nine cycles with eight beats, tags 0 to 7 in
ascending order, and one idle cycle. The idle cycle may fall anywhere, beats
may have gaps, and a frame longer than nine cycles is legal. A processed tag-0
beat starts a frame, and only processed beats reach the shifters. An antenna
whose beat is missing from a frame keeps its filter state for that frame.

After a core reset the input is unaligned, and the first tag-0 beat aligns it.
The input unit checks each accepted beat:

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Beat
     - Sticky bit
     - Effect
   * - Tag other than 0 while unaligned
     - none
     - Discarded
   * - Tag other than the expected one while aligned (previous tag plus 1,
       or 0 after tag 7)
     - TAG_ERR
     - Discarded, input unaligned until the next tag 0
   * - Tag 0 fewer than nine cycles after the previous processed tag-0 beat
     - SHORT_FRAME
     - Discarded, input unaligned
   * - Any other beat
     - none
     - Processed

Occasion start
--------------

``occ_start`` marks the first sample of an occasion, which is the first
sample of its cyclic prefix. It is an occasion request only when it is high
with a processed tag-0 beat. If it is high in any other cycle, with another
beat, with a discarded tag-0 beat, or with no accepted beat, it sets STRAY_OCC
and is ignored. While the core is in reset it is ignored and flags nothing.

SEQ_OFFSET gives the number of input samples from the occasion start to the
first sample of the sequence (12,672 for format 0). What happens to a request
is described under occasion control in the specification.


Spectra stream
==============

Order and packing
-----------------

Each accepted occasion sends one spectrum per enabled channel and antenna, in
the order channel, then antenna 0 to 7. A spectrum contains subcarriers 0 to
838 in ascending order, two per beat, which gives 420 beats. Each output
sample is 16-bit two's complement.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Contents
   * - ``m_axis_tdata[15:0]``
     - I of subcarrier k
   * - ``m_axis_tdata[31:16]``
     - Q of subcarrier k
   * - ``m_axis_tdata[47:32]``
     - I of subcarrier k + 1, or 0 on the last beat
   * - ``m_axis_tdata[63:48]``
     - Q of subcarrier k + 1, or 0 on the last beat
   * - ``m_axis_tkeep``
     - 0xFF, and 0x0F on the last beat
   * - ``m_axis_tlast``
     - 1 on the last beat of each spectrum
   * - ``m_axis_tuser[9:0]``
     - k, the first subcarrier of the beat (0, 2, ... 838)
   * - ``m_axis_tuser[10]``
     - Channel
   * - ``m_axis_tuser[13:11]``
     - Antenna

The last beat carries subcarrier 838 alone.

Backpressure
------------

The packer may hold ``m_axis_tready`` low for any number of cycles, in any
pattern. Once ``m_axis_tvalid`` is high it stays high, and ``m_axis_tdata``,
``m_axis_tkeep``, ``m_axis_tlast`` and ``m_axis_tuser`` stay unchanged, until
the beat is accepted. A core reset is the only exception. ``m_axis_tvalid``
is the skid buffer's entry-0 valid flag gated by ``rst_n`` itself, so it is
low at every ``clk`` edge that samples ``rst_n`` low, as AXI4-Stream requires
during reset. The valid flags clear with the fourth such edge. The other
``m_axis`` outputs come straight from registers of the four-entry skid buffer,
and ``m_axis_tready`` only steers the loads of those registers, so no output
depends on ``m_axis_tready`` within a cycle. The block sends at most one beat
every two cycles.

Backpressure does not stall the sample stream. It lengthens the drain of the
occasion, and if the occasion still holds the buffers at the next occasion's
first capture write, the next occasion is dropped and counted.


APB registers
=============

The slave follows APB3 with 32-bit data. ``paddr`` is a byte address and the
registers are word aligned. A write completes in its first access cycle. A
read completes in its first access cycle except a read of OCC_COUNT or
DROP_COUNT, which is held with ``pready`` low until the value has returned
from the core. With ``clk`` at its functional rate that takes four wait
states, but your master must accept any number. The value is copied in the core when the
request arrives there. A read of OCC_COUNT and one of DROP_COUNT are two
separate copies, so the pair is not taken in one cycle.

=====  ===========  ========  ==============  ==========  ==============================================
Addr   Name         Access    Bits            Reset       Meaning
=====  ===========  ========  ==============  ==========  ==============================================
0x000  CTRL         RW        [NCH-1:0]       0           Channel enables
0x004  SEQ_OFFSET   RW        [16:0]          12672       Input samples from occasion start to sequence
                                                          start, a multiple of 96 from 1,248 to 131,040
0x008  FREQ0        RW        [17:0]          0           Frequency word of channel 0, 0 to 196,607 in
                                                          steps of 625 Hz
0x00C  FREQ1        RW        [17:0]          0           Frequency word of channel 1, only when NCH = 2
0x010  STATUS       RW1C, RO  [23:16],        0 (sticky)  Sticky and live status, see below
                              [11:8], [3:0]
0x014  OCC_COUNT    RO        [15:0]          0           Occasions sent completely
0x018  DROP_COUNT   RO        [15:0]          0           Occasion requests dropped
0x01C  INFO         RO        [27:16],        constant    D = 1174 in 27:16, REVISION in 7:4, NCH in
                              [7:4], [1:0]                1:0
=====  ===========  ========  ==============  ==========  ==============================================

Unused bits read 0, and CTRL bits at or above NCH ignore writes. OCC_COUNT
and DROP_COUNT are cleared by the core reset and wrap at 65,536. REVISION is
1 for the design with the overload flags, and the design before them reads 0
there. INFO therefore reads 0x04960011 when NCH = 1 and 0x04960012 when
NCH = 2 (0x04960001 and 0x04960002 before revision 1).

=====  ===========  ======  ===================================================================
Bit    Name         Kind    Set when
=====  ===========  ======  ===================================================================
0      TAG_ERR      sticky  a beat with an unexpected tag was discarded
1      SHORT_FRAME  sticky  a tag-0 beat came fewer than nine cycles after the previous processed one
2      STRAY_OCC    sticky  ``occ_start`` was high without a processed tag-0 beat
3      OCC_DROP     sticky  an occasion request was dropped
8      CFG_VALID    live    the core holds a configuration sent since its last reset
9      CORE_RESET   live    the core is in reset
10     BUSY         live    an occasion is in capture, transform or output
11     CFG_PENDING  live    a configuration write has not yet been taken by the core
16+a   OVERLOAD     sticky  a stage output of antenna a (0 to 7) stood at full scale
=====  ===========  ======  ===================================================================

You clear a sticky bit by writing 1 to it. Writes to the live bits are
ignored. The sticky bits, OVERLOAD among them, are cleared by ``presetn``
and kept through a core reset.

Overload flags
--------------

OVERLOAD bit 16 + a is set when an output of antenna a's shifter, CIC, HB1
or HB2 stands at either full-scale code of its width. The specification
defines which outputs count, including the transients after an occasion
start. The event is the ``clk`` edge at which the stage's output register
takes that output. It follows the edge that accepts the antenna's beat in the
frame that completes the output by this many edges:

=======  =================================  ==================
Stage    Frames that complete an output     Edges after accept
=======  =================================  ==================
Shifter  every frame                        15
CIC      decimation count 23 modulo 24      28 to 56
HB1      decimation counts 47 and 95        55 to 184
HB2      decimation count 95                129 to 595
=======  =================================  ==================

The ranges were measured on the released RTL with frames of 9, 10 and
12 cycles and every beat present. The shifter's figure is fixed by its
pipeline.

The bit then reads 1 in every STATUS read that completes at a ``pclk`` edge
more than 2 ``clk`` periods plus 4 ``pclk`` periods after the event
(41.8 ns at the functional rates). A read that completes no later than
2 ``clk`` periods plus 2 ``pclk`` periods after the event returns the bit as
it was before. Between the two either value can be read. This holds while
both resets are high and no clear meets the event (see the outcomes below).

Errors
------

An access ends with ``pslverr`` high in these cases, and the write has no
effect:

* any address not in the map, including FREQ1 when NCH = 1 and addresses that
  are not word aligned
* a write to OCC_COUNT, DROP_COUNT or INFO
* a write to SEQ_OFFSET whose value is not a multiple of 96 or lies outside
  1,248 to 131,040
* a write to FREQ0 or FREQ1 of 196,608 or more
* a read of OCC_COUNT or DROP_COUNT while CORE_RESET is set, or one in flight
  when the core reset arrives

A read that ends with ``pslverr`` returns 0.

Configuration writes
--------------------

A write to CTRL, SEQ_OFFSET, FREQ0 or FREQ1 that is taken updates the register
at once and sends the whole configuration to the core. CFG_PENDING stays set
until the core has taken it. The core applies it at the next occasion request
that finds no capture in progress. A running occasion does not see it.


Requests that meet
==================

This table gives the outcome wherever two requests can meet on one register,
counter, buffer or stream.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Configuration write during an occasion
     - The register changes at once. The running occasion keeps its
       configuration, and the write is taken at the next occasion start.
   * - Two configuration writes in a row
     - Both complete without wait states. Each transfer carries the whole
       configuration, and the core cannot hold the second write without the
       first. An occasion that starts before the second transfer has arrived
       uses the first write alone. Whether an ``occ_start`` falls before or
       after the arrival is free, so you wait for CFG_PENDING = 0 when both
       writes must apply to one occasion.
   * - Write while a transfer is pending
     - The write completes at once and updates the register. A new transfer
       follows the one in flight and carries it. CFG_PENDING stays set until
       the last transfer has been taken.
   * - Write answered with PSLVERR
     - Nothing changes and nothing is sent.
   * - Sticky bit cleared while its event arrives
     - The bit stays set. A single event is seen on the ``pclk`` side for
       two or three cycles, so a clear in the first two cycles after the bit
       reads 1 may not take. Read STATUS again after a clear.
   * - OVERLOAD bit cleared in the ``pclk`` cycle in which a new event of
       its antenna is first seen
     - The bit stays set. Setting wins over clearing in the same cycle.
   * - OVERLOAD bit cleared in the cycles around an event
     - The event is seen for two or three ``pclk`` cycles, starting one
       cycle before the bit first reads 1. A clear that completes before
       that window clears the bit, and the event sets it again. A clear
       inside the window does not take, and one after it clears the bit.
   * - Events of several antennas in one ``clk`` cycle
     - Every bit is set. Each antenna has its own lane and synchronizer, so
       the bits may first read 1 one ``pclk`` cycle apart.
   * - Events of several antennas in consecutive ``clk`` cycles
     - Every bit is set and none is lost.
   * - Events of one antenna less than 32 ``clk`` cycles apart
     - They merge into one level, which is seen until 32 cycles after the
       last of them plus the synchronizer, and the bit is set once. A clear
       does not take while the level is seen, so an antenna whose shifter
       stands at full scale on every frame keeps its bit set however often
       you clear it.
   * - Events of one antenna more than 32 ``clk`` cycles plus 2 ``pclk``
       periods apart
     - Each is seen on its own. A clear that completes between them takes,
       and the later event sets the bit again. Events between the two
       spacings may be seen as one.
   * - Event in the last cycles before a core reset
     - The core reset clears the stretched event, and for OVERLOAD also the
       event register in the core, so the sticky bit may or may not be set.
       The order is free.
   * - Event while ``presetn`` is low
     - The bit is cleared during the APB reset. If the event is still being
       seen when the reset ends, the bit is set one ``pclk`` cycle later.
   * - OVERLOAD in the first read after ``presetn`` rises
     - No access completes before the ``pclk`` edge after the one at which
       ``pready`` rises, and a read started earlier waits for that edge, as
       every access does. The sticky bits take their reset value for the
       last time at the edge at which ``pready`` rises, so a read that
       completes at the next edge returns 0 in every sticky bit, OVERLOAD
       and bits 3:0 alike. An event that is still being seen when the reset
       ends sets its bit at that same edge, one ``pclk`` cycle after the
       reset, and the next read shows it. An antenna that overloads on every
       frame therefore reads 0 in a first read that waited for the reset and
       1 in the read after it.
   * - OVERLOAD in the first read after ``rst_n`` rises
     - The bits read as they stood before the core reset, which does not
       touch them. The stages produce no output while the core is in reset,
       and the first event after it can come only from the first processed
       frame, 15 ``clk`` edges after its beat is accepted.
   * - Counter read while the core is in reset
     - Completes at once with PSLVERR.
   * - Counter read when the core reset arrives
     - Completes with PSLVERR once CORE_RESET is seen, and the APB half of
       the handshake returns to idle. Reads after the core leaves reset are
       served normally.
   * - Counter read while the counter changes
     - The read returns the count either before or after the change. The
       order is free.
   * - Write to OCC_COUNT or DROP_COUNT while the core updates it
     - The write ends with PSLVERR and has no effect, and the counter counts
       on. Only the core reset clears the counters.
   * - Counter read or configuration write while ``clk`` is stopped and the
       core is not in reset
     - The read holds ``pready`` low, and the configuration stays pending
       with CFG_PENDING set, until ``clk`` runs again. CORE_RESET keeps its
       last value while ``clk`` is stopped.
   * - Two drops in one cycle
     - DROP_COUNT increases by two.
   * - Capture, transform and output on one buffer
     - They do not meet. The buffers pass from capture to the FFT engine to
       the output unit, and a multiplexer in front of each buffer selects
       one owner. With NCH = 2 the two channels do not write one buffer in the
       same cycle.
   * - New occasion's first capture write while the previous one holds the
       buffers
     - The new occasion is dropped there (DROP_COUNT, OCC_DROP), its capture
       stops, and the previous occasion continues untouched.
   * - ``occ_start`` during capture
     - Dropped and counted. The pending configuration is not applied, and the
       capture continues.
   * - ``occ_start`` during transform or output
     - Accepted, and the pending configuration becomes active for the new
       occasion. The previous occasion keeps its channel enables until its
       output ends. The new one keeps going only if the buffers are free at
       its first capture write.
   * - Occasion request in the cycle that the core takes a configuration
       transfer
     - The request is decided on the configuration held before the
       transfer. If it is the first transfer since the core reset, the
       request is dropped and counted.
   * - ``occ_start`` before the first configuration has arrived
     - Dropped and counted. After a core reset the core requests the
       configuration as it leaves reset, and the request and the transfer
       each cross a two-flop synchronizer. The configuration therefore
       arrives 21 to 32 cycles after ``s_axis_tready`` rises at NCH = 1 (20
       to 31 at NCH = 2), and a request in that window is dropped even when
       the APB registers were written before the reset.
   * - ``occ_start`` with no channel enabled
     - The pending configuration is applied, the request is dropped and
       counted, and the block stays idle. Once you enable a channel, the next
       ``occ_start`` is accepted.
   * - ``presetn`` during a configuration transfer
     - The APB registers return to their reset values and CFG_PENDING clears.
       The core keeps its configuration and ``cfg_valid``. It takes a
       transfer whole or not at all, and nothing is sent again. The next
       write is sent once the core's half of the interrupted handshake has
       returned to idle.
   * - ``presetn`` during a counter read
     - The access ends with the bus reset. The core's half of the handshake
       returns to idle, and the next read is served normally.
   * - Access in the first ``pclk`` cycles after ``presetn`` rises
     - ``pready`` is held low until the slave's synchronized reset has ended,
       and the access then completes normally with the reset values.
   * - Configuration write while the core is in reset
     - The write completes at once. The configuration is sent when the core
       leaves reset, in one transfer with the core's own request.
   * - ``rst_n`` during a configuration transfer
     - The transfer completes after the core leaves reset, and a write made
       meanwhile follows in the next transfer. CFG_VALID is set once the core
       has taken it.
   * - ``rst_n`` during output with a stalled beat
     - ``m_axis_tvalid`` falls with ``rst_n``, without the beat being
       accepted. AXI4-Stream allows this because ``rst_n`` is the ARESETn of
       the stream, so the packer must be reset with it. The occasion is lost.
   * - ``rst_n`` during input
     - ``s_axis_tready`` falls, and the occasion in progress is lost.
   * - Beat offered while ``rst_n`` is low but has not yet reached the input
       unit
     - The beat is accepted while ``s_axis_tready`` is still high, and is
       lost with the occasion in progress.
   * - Tag-0 beat that is both unexpected and early
     - It sets TAG_ERR and SHORT_FRAME and is discarded, and the input is
       unaligned until the next tag 0.
   * - Beat offered in the first cycle after ``rst_n`` rises
     - It is not accepted while ``s_axis_tready`` is still low. Once
       ``s_axis_tready`` is high the input waits for a tag-0 beat without
       flagging.
   * - ``rst_n`` and ``presetn`` released in either order
     - The order is free. Once both are out of reset the core receives the
       values of the APB registers.
   * - Backpressure on the spectra stream
     - No beat is lost or changed and the sample stream is not stalled. The
       drain grows by the stall, with the outcome above for a new occasion's
       first capture write.
