=============================
Peterhead-PRACH specification
=============================

Peterhead-PRACH is the PRACH extraction front end of a 5G radio unit. It taps
the time-domain stream that feeds the main symbol FFT, takes eight antennas at
122.88 Msps from a 100 MHz carrier, and extracts long-sequence PRACH occasions
of 839 subcarriers at 1.25 kHz (3GPP TS 38.211, section 6.3.3). Each extraction
channel shifts its PRACH allocation to DC, decimates by 96 to 1.28 Msps and
stores 1,024 samples per antenna in an SRAM. One FFT engine transforms all
stored sequences, and the 839 occupied bins of each spectrum leave on a 64-bit
AXI4-Stream to the fronthaul packer. The radio unit has four instances, each
serving eight of its 32 transceivers. The block is a single flat level named
``prach`` on ASAP7. Its core clock runs at 1105.92 MHz and its APB3 control
port at 100 MHz on a clock of its own. All results are bit-exact against the
reference model in ``model/``.

The number of extraction channels is the top-level parameter ``NCH`` (1 or 2).
A second channel adds a shifter and a decimator and uses the upper half of each
buffer. Where this page describes one channel ``c``, the second is identical.
Ports, stream rules and registers are given in the interface specification,
and what the chip must provide is given in the integration notes.

Revision 1 adds an overload flag per antenna (see overload flags below), and
INFO reports the revision.


Rates and cycle budget
======================

The core clock is nine times the sample rate, and each antenna delivers one
sample per nine-cycle frame.

=====================================  =============================================
Quantity                               Value
=====================================  =============================================
Core clock                             1105.92 MHz, 904.2 ps
Input frame                            9 cycles, 8 beats (antennas 0 to 7) and 1 idle
Input rate per antenna                 122.88 Msps
Format 0 cyclic prefix                 12,672 input samples
Format 0 sequence                      98,304 input samples, 884,736 cycles
Decimated sequence                     1,024 samples per antenna and channel
Decimator output                       1 sample per antenna every 96 frames (864 cycles)
FFT work per occasion                  8 transforms of 5,120 butterflies per channel
Drain limit                            200,000 cycles
=====================================  =============================================

The drain limit counts from the beat that carries the last sequence sample
(antenna 7) to the accepted output beat that ends the occasion's last
spectrum.

Timing is closed at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps
of setup uncertainty. That leaves about 20 levels of simple gates per cycle.
A 37-bit add with a multiplexer fits one cycle, and an 18 x 18 multiply takes
two.


Arithmetic
==========

Rounding in the data path is round half up, and narrowing saturates. All sums are exact integers until the one rounding step that each
formula shows. The formulas below use an arithmetic shift (``>>``, which rounds towards minus
infinity) and three functions::

    round_k(x)   = (x + 2^(k-1)) >> k
    satN(x)      = x clamped to -2^(N-1) .. 2^(N-1) - 1
    bitrev10(s)  = the 10 bits of s in reverse order


Data path
=========

Input unit
----------

The input unit registers each beat at the west edge, checks the antenna tags
and the frame length, and passes the processed beats to the shifters with
their antenna number, 16-bit I and Q, a frame-start flag on antenna 0 and the
occasion request. The framing and tag rules are part of the sample stream in
the interface specification. Each processed tag-0 beat starts a frame. The
frame index ``r`` counts frames from the accepted occasion start (``r = 0`` on
the frame that carries ``occ_start``). A beat reaches the shifters two cycles
after the port accepts it.

Frequency shifter
-----------------

Each channel has a frequency word ``w`` (0 to 196,607) in steps of
122.88 MHz / 196,608 = 625 Hz. You set it so that the channel's subcarrier 419
lies at ``w x 625 Hz``, where words above 98,304 stand for negative
frequencies. The word is latched at the accepted occasion start, and the
phase of frame ``r`` is::

    p(r) = (r * w) mod 196608

The accumulator is cleared on the restart frame and advanced once per frame.
Because the count is exact and restarts with each occasion, the phase does
not drift over the 98,304 samples of a sequence.

Sine and cosine are computed by an 18-iteration CORDIC once per frame and
shared by the eight antennas. The restart frame uses phase 0, whose pair
(131,071, 1) is a constant. The angle unit is 1/12,582,912 of a turn (64
units per phase step), and the gain is pre-compensated in the start value
with four guard bits::

    q = p // 49152
    z = (p - 49152 * q) * 64
    x = 79593 * 16
    y = 0
    for i in 0 .. 17:
        if z >= 0:  x, y, z = x - (y >> i), y + (x >> i), z - A[i]
        else:       x, y, z = x + (y >> i), y - (x >> i), z + A[i]
    c0 = clamp(round_4(x), -131071, 131071)
    s0 = clamp(round_4(y), -131071, 131071)

    q = 0: (cos, sin) = ( c0,  s0)
    q = 1: (cos, sin) = (-s0,  c0)
    q = 2: (cos, sin) = (-c0, -s0)
    q = 3: (cos, sin) = ( s0, -c0)

The angle table holds ``A[i] = floor(atan(2^-i) / (2 pi) * 12582912 + 0.5)``
for ``i = 0 .. 17``::

    A = [1572864, 928516, 490602, 249037, 125002, 62562, 31289, 15645, 7823,
         3911, 1956, 978, 489, 244, 122, 61, 31, 15]

The start value 79,593 is ``floor(K x 131071 + 0.5)`` with the CORDIC gain
K = 0.6072529350147724. The largest error against ``131071 cos`` and
``131071 sin`` is 1.8 LSB. Before the quadrant map the rounded values lie
between 1 and 131,071 for every phase, so the clamp never acts and the
quadrant negation cannot overflow. The RTL therefore has no clamp.

Sixteen iterations at one per cycle do not fit the nine cycles of a frame, so
the generator is built differently from the formula, with the same result.
Iterations 0 and 1 depend only on the octant of the phase and are applied as
a constant start value. Two engines run the other 16 iterations, one per
cycle, and take alternate frames. The accumulator runs one frame ahead, so an
engine starts on the next frame's phase in the cycle after a frame's tag-0
beat arrives, and its pair is ready 18 cycles later. Beats therefore wait 11
cycles in a delay line, and the pair is loaded with the frame's tag-0 beat as
it leaves the line. Nine cycles is the shortest legal frame, so the pair is
always ready in time.

The complex multiplier rotates by minus the phase, which moves the channel's
subcarrier 419 to DC. It takes one 16-bit sample per cycle in three register
stages (products, sum, rounding and saturation), so a beat leaves the shifter
14 cycles after it enters::

    yI = sat18(round_15(I * cos + Q * sin))
    yQ = sat18(round_15(Q * cos - I * sin))

The output has 18 bits. Saturation is reached only near full scale on both
inputs (for example I = Q = -32768).

Decimator
---------

The decimator divides by 96 in three stages with fixed coefficients. Each
antenna's state is held in flops, selected by the antenna tag and written
under that antenna's clock-gate enable. I and Q are filtered alike.

=======  =================  ===============================  ===================
Stage    Rate in, out       Structure                        Output format
=======  =================  ===============================  ===================
CIC      122.88, 5.12 Msps  order 4, R = 24, M = 1           20 bits
HB1      5.12, 2.56 Msps    11-tap halfband, decimate by 2   20 bits
HB2      2.56, 1.28 Msps    43-tap halfband, decimate by 2   18 bits
=======  =================  ===============================  ===================

The CIC's gain is 24^4, or 18.3 bits, so its integrators are 37 bits wide and
wrap modulo 2^37. Wrapping is exact because the comb output fits in that
width. The four integrators are updated with each processed sample of the
antenna, each using the new value of the stage before it. The combs run on
each frame with ``r mod 24 = 23``, which produces CIC output
``j = (r - 23) / 24``::

    i1 += x ; i2 += i1 ; i3 += i2 ; i4 += i3            (every sample, mod 2^37)

    c0 = i4
    c1 = c0 - d1 ; d1 = c0
    c2 = c1 - d2 ; d2 = c1
    c3 = c2 - d3 ; d3 = c2
    c4 = c3 - d4 ; d4 = c3                                (mod 2^37)
    v[j] = sat20(round_17(c4))

The integrators form a four-stage pipeline. Each stage reads its antenna's
integrator in one cycle and adds and writes it back in the next, so no cycle
holds more than one 37-bit add. An antenna's next beat comes at least nine
cycles later, so its write always lands before the next read. A single
subtractor runs the combs of the dumped antennas in turn, five cycles each (a
load cycle and one cycle per comb).

The two halfband filters are serial multiply-accumulate units shared by the
eight antennas. A shared unit has 54 cycles for each antenna's HB1 output and
108 for each HB2 output. The zero taps are skipped, the centre tap of 65,536
enters as a shift together with the rounding constant, and every other tap
takes three cycles, one per 6-bit coefficient digit. An output therefore
takes 18 cycles in HB1 and 66 in HB2, plus one cycle for each odd-phase
sample that enters the unit meanwhile. The coefficients are Q1.17 and each set sums to 131,072::

    h1 = [1235, 0, -7550, 0, 39083, 65536, 39083, 0, -7550, 0, 1235]

    h2 = [78, 0, -179, 0, 370, 0, -678, 0, 1151, 0, -1855, 0, 2899, 0,
          -4506, 0, 7246, 0, -13223, 0, 41465, 65536, 41465, 0, -13223, 0,
          7246, 0, -4506, 0, 2899, 0, -1855, 0, 1151, 0, -678, 0, 370, 0,
          -179, 0, 78]

    u[i] = sat20(round_17(sum over t = 0..10 of h1[t] * v[2i + 1 - t]))     when j = 2i + 1
    y[m] = sat18(round_18(sum over t = 0..42 of h2[t] * u[2m + 1 - t]))     when i = 2m + 1

Each unit keeps two delay lines per antenna and fills them by the input's
phase: a CIC output of count 47 or 95 enters HB1's odd line and the others
its even line, and an HB1 output of count 95 enters HB2's odd line and the
others its even line. Each odd input completes one output from the odd line,
newest on tap 0, and the centre tap takes the third (HB1) or eleventh (HB2)
newest even input. The lines keep this order across a restart and a missing
input, so two inputs of one phase can follow each other.

HB1 is a least-squares halfband design and HB2 a reweighted least-squares
design towards equiripple, both quantized to Q1.17 with the centre tap at
65,536. Over the 839 subcarriers (plus or minus 525 kHz) the chain droops by
0.62 dB, and whatever aliases onto them is rejected by 67 dB. The model's
tests hold these figures to at most 1 dB and at least 60 dB.

Group delay
~~~~~~~~~~~

The three stages are symmetric, so their delays simply add. The CIC's impulse
response spans 4 x 23 + 1 = 93 input samples and is centred on sample 46. HB1
is centred on its tap 5, and each of its taps is 24 input samples apart. HB2 is
centred on its tap 21, and each of its taps is 48 input samples apart. The
group delay is therefore::

    D = 46 + 5 * 24 + 21 * 48 = 1174 input samples

HB2 output ``m`` needs HB1 output ``i = 2m + 1``, which needs CIC output
``j = 4m + 3``, produced on frame ``r = 96m + 95``. Output ``m`` therefore
represents input sample ``96m + 95 - 1174 = 96m - 1079``. The INFO register
reports D.

Restart and the least SEQ_OFFSET
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decimation counter restarts with ``r = 0`` at the accepted occasion start.
Nothing else is cleared. The integrators are cleared only by the core reset,
and the comb delays and delay lines only by the flush during that reset. Early
outputs after a restart therefore still contain samples from before it, and
capture must start late enough to avoid them.

CIC output ``j`` depends only on samples after the restart once ``j >= 4``,
because its fourth difference uses the integrator values taken at outputs
``j - 4`` to ``j``, and output 0 on frame 23 is the first one taken on the new
schedule. HB1 output ``i`` reads
``v[2i - 9]`` to ``v[2i + 1]`` and so reaches back 10 CIC outputs. HB2 output
``m`` reads ``u[2m - 41]`` to ``u[2m + 1]`` and so reaches back 42 HB1 outputs.
The earliest CIC output inside HB2 output ``m`` is therefore::

    2 * (2m - 41) + 1 - 10 = 4m - 91  >=  4     gives  m >= 24

Capture stores outputs from ``m0 = S/96 + 11`` on, where ``S`` is SEQ_OFFSET,
so ``m0 >= 24`` requires ``S >= 13 x 96 = 1,248``. SEQ_OFFSET is a multiple of
96 so that the capture window keeps one fixed position against the sequence
start. Its largest value, 131,040, is the largest multiple of 96 in its 17-bit
field. Format 0 uses 12,672.

Capture
-------

Capture stores the 1,024 decimated samples that cover the sequence. Stored
sample ``s`` (0 to 1023) is ``y[m0 + s]``, and it represents input sample::

    96 (m0 + s) - 1079 = S + 96 s - 23

The window starts 23 input samples (0.24 of a decimated sample) inside the
cyclic prefix. Because the prefix repeats the end of the sequence, this lead
is a cyclic shift of the sequence. It shows as a fixed linear phase across the
bins and loses no energy.

Channel ``c`` of antenna ``a`` writes buffer ``a`` at address
``c x 1024 + bitrev10(s)``, so the FFT output comes out in natural order. A
word holds I in bits 17:0 and Q in bits 35:18, and bits 38:36 are written as
zero. Each decimator writes one word per antenna every 864 cycles. With
``NCH = 2`` the second channel's decimator delays its outputs by one cycle,
so the two channels do not write one macro in the same cycle.

The decimator's outputs are registered at the capture input, and the write
is registered again in front of the buffer port, so a sample reaches the
buffer two cycles after it leaves the decimator.

Each decimator output carries the schedule it belongs to, as a one-bit
schedule tag. The decimator inverts its tag on the restart frame, and the tag
travels with each beat through the CIC dump, HB1 and HB2 to the output that
the beat's frame completes. The capture unit inverts its own copy when it
accepts an occasion start. Both tags are zero after a core reset. Capture
stores only outputs of the schedule that restarted at the accepted occasion
start, that is, outputs whose tag equals the capture unit's copy. An output of an earlier schedule is never stored,
however late it leaves the decimator.

One bit cannot alias, because at most one restart falls within the life of
an output. A request is accepted only while no capture is in progress, and a
capture stays in progress at least until its first capture write, which
comes from frame ``r = 96 m0 + 95`` on. Two restarts are therefore at least
96 frames (864 cycles) apart, while an output leaves the decimator at most
595 cycles after the beat of the frame that completes it (interface
specification, Overload flags). Every output of the schedule before the last
restart has therefore left the decimator before the next restart.

Each output of the occasion's schedule from ``m0`` to ``m0 + 1023`` is
written at its own place ``s = m - m0``, so a missing output never moves
the others. Place ``s`` of an antenna holds zero when the antenna lacks
output ``m0 + s``, because its beat was missing on the frame that completes
it. The place is decided at the latest when the decimator starts the frame
that completes output ``m0 + s + 1``, 95 frames after the last beat that
could have made output ``m0 + s``. If the output has not been written by
then, the capture unit writes zero at the place in the next cycle in which
no decimator output arrives, and an output that arrives after the zero
write is not stored. At frames of eight cycles or more every output leaves well
before its place is decided, since 95 frames take at least 760 cycles. The
decimator's output index counts to 4,095, above the largest ``m = 2,399``
of the window.

Capture ends when every place of every antenna of every enabled channel has
been written. When no antenna lacks an output, the last stored sample is
produced on frame ``96 (m0 + 1023) + 95 = S + 99,359``, which is 1,056 frames
after the last sequence sample on frame ``S + 98,303``. An antenna that lacks
output ``m0 + 1023`` ends 96 frames later, when the frame that completes
output ``m0 + 1024`` starts, however many outputs it lacks, so the drain
below grows by at most 864 cycles at nine-cycle frames and a few cycles for
the zero writes.

Preamble buffers
----------------

The buffers are eight ``fakeram7_2048x39`` macros, one per antenna. Channel
``c`` uses addresses ``c x 1024`` to ``c x 1024 + 1023``. Each macro has
interface registers beside its pins (``address_q``, ``write_data_q``,
``enable_q``, ``write_enable_q`` and the read register ``read_data_q``). A
read presented at the buffer port in cycle ``t`` is held in the interface
registers in cycle ``t + 1``, the macro reads at the end of that cycle, and
the data is held in ``read_data_q`` from cycle ``t + 3``. The macro output is
undefined after a cycle without a read, so only the cycle after a read is
sampled.

FFT engine
----------

One radix-2 decimation-in-time butterfly serves all eight buffers. Each
transform runs in place over ten stages ``st = 0 .. 9`` with
``half = 2^st``. Stage ``st`` computes a butterfly on each pair
``(i, i + half)`` with ``(i & half) = 0``, using the twiddle index
``k = (i mod half) x (512 / half)``. The twiddles are an 18-bit table of 512
entries::

    wr[k] = sat18(floor( cos(2 pi k / 1024) * 131072 + 0.5))     (wr[0] = 131071)
    wi[k] = sat18(floor(-sin(2 pi k / 1024) * 131072 + 0.5))

Each stage scales by one half with one rounding per output. For operands
``a`` and ``b`` and twiddle ``W = (wr, wi)``, with I and Q alike::

    tr = br * wr - bi * wi
    ti = br * wi + bi * wr
    a' = sat18(round_18(a * 131072 + t))
    b' = sat18(round_18(a * 131072 - t))

The order of butterflies within a stage is free, because a stage reads only
the results of the stage before.

Four buffers work in rotation. Each does read a, read b, write a' and write b'
in four cycles, and the four are offset by one cycle, so one butterfly starts
in each cycle:

=======  =========  =========  =========  =========
Cycle    Buffer 0   Buffer 1   Buffer 2   Buffer 3
=======  =========  =========  =========  =========
4n       read a     write b'   write a'   read b
4n + 1   read b     read a     write b'   write a'
4n + 2   write a'   read b     read a     write b'
4n + 3   write b'   write a'   read b     read a
=======  =========  =========  =========  =========

The read path is three cycles from the interface register to the butterfly
input register. The macro takes its address from the interface register, the
read register beside the macro captures the data, and the third cycle holds
only the bank multiplexer (one for operand A and one for operand B) and the
wire across the block. The strips are 167 um long and the butterfly sits in
the south band, so no logic may be added to that cycle. The butterfly's
pipeline length is chosen so that its results land in the write slots of the
same buffer.

Each buffer's cycles form four-cycle windows. A butterfly is read in one
window and written two windows later, so at a stage boundary the engine spends
two windows on writes alone before the next stage reads. A stage therefore
takes 514 windows (2,056 cycles), and a group of four transforms takes
10 x 2,056 = 20,560 cycles. The groups follow each other without a gap. The
transforms run channel by channel, antennas 0 to 3 together and then 4 to 7,
so an occasion takes 41,120 cycles per enabled channel. The engine reports
the end in the cycle after the last write of the last group reaches its
buffer port.

Output unit
-----------

The shifter has put subcarrier 419 at DC, so subcarrier ``k`` (0 to 838) lies
in FFT bin::

    b = (k + 605) mod 1024

Subcarrier 0 is bin 605 and subcarrier 838 is bin 419. The output unit reads
one bin per cycle from buffer ``a`` at address ``c x 1024 + b`` and rounds
each part to 16 bits::

    o = sat16(round_2(X))

Spectra leave in the order channel, then antenna 0 to 7, for the occasion's
enabled channels only, with ``k`` ascending within each. Two bins are packed
per 64-bit beat, which gives 420 beats per spectrum and one beat every two
cycles on average. The beat layout, TUSER and the backpressure rules are given in the
interface specification.

Beats pass a four-entry skid buffer, and a beat's first bin is read only when
an entry is free. A beat holds its entry for eight cycles from that read
until the packer accepts it, so four entries carry one beat every two cycles.
At a spectrum boundary the one-bin last beat and the next spectrum's first
beat start in consecutive cycles, and the second waits one cycle for an
entry. A spectrum therefore takes 840 cycles without backpressure.


Occasion control
================

An occasion passes through capture, transform and output. The core holds a
pending configuration, which each transfer from the APB side replaces whole,
and an active configuration, which the current occasion uses. A configuration
holds the channel enables, one frequency word per channel and SEQ_OFFSET. A
configuration-valid flag (``cfg_valid``) is cleared by the core reset and set
when the first transfer arrives.

An occasion request is an ``occ_start`` on a processed tag-0 beat. It is
handled in this order:

1. If ``cfg_valid`` is clear, or a capture is in progress, the request is
   dropped.
2. Otherwise the pending configuration becomes active. If it enables no
   channel, the request is dropped and the block stays idle.
3. Otherwise the occasion is accepted. The phase accumulators and the
   decimation counter restart on this frame (``r = 0``), and capture of
   outputs ``m0`` to ``m0 + 1023`` begins.

An accepted occasion may start while the previous one is still in its
transform or output. At its first capture write the new occasion checks the
buffers. If the previous occasion still owns them, the new one is dropped
there and its capture stops. Otherwise it takes the buffers. The previous
occasion keeps its channel enables until its output ends, whatever the new
one has applied.

After capture the FFT engine transforms the enabled channels, and the output
unit then sends the spectra. OCC_COUNT increases by one when the last beat
of the occasion's last spectrum is accepted. A drop, whatever its cause,
increases DROP_COUNT by one and sets the sticky OCC_DROP bit. The drop is
registered before it reaches the counter, to keep the capture decision out of
the counter's carry path, so DROP_COUNT and the OCC_DROP event follow the
drop by two cycles. A dropped occasion does not touch the buffers. A core
reset drops any occasion in progress.

The buffers pass from capture to the FFT engine to the output unit, and a
multiplexer in front of each buffer port selects its owner from registered
state. Two owners therefore cannot drive one buffer in the same cycle.

Back-to-back occasions
----------------------

Format 0 occasions can follow each other every millisecond (122,880 input
samples). The previous capture then ends on frame ``S + 99,359 = 112,031``,
well before the next ``occ_start`` on frame 122,880, so the next request is
accepted. Its first capture write falls on frame ``122,880 + 96 x 143 + 95``,
which is 25,728 frames (231,552 cycles) after the previous occasion's last
sequence sample. An occasion that meets the drain limit of 200,000 cycles
has therefore freed the buffers in time, even under slow backpressure, and a
format 0 occasion is dropped at its first capture write only when its
predecessor has missed that limit.

Drain
-----

Without backpressure an occasion drains in the cycles below, which do not
depend on SEQ_OFFSET. The figures are for nine-cycle frames with the idle
cycle last; an idle cycle ahead of antenna 7 makes the drain one cycle
shorter.

==============================================  ========  ========
Term                                            NCH = 1   NCH = 2
==============================================  ========  ========
Last sequence sample to last capture write      10,102    10,103
Capture end to the end of the transforms        41,126    82,246
Output, 840 cycles per spectrum                 6,726     13,446
Total                                           57,954    105,795
==============================================  ========  ========

The last stored sample is produced 1,056 frames (9,504 cycles) after the last
sequence sample. Its beat then takes 598 cycles to reach the buffer. Two of
them are in the input unit and 14 in the shifter, and most of the rest is
spent in the HB2 unit, where antenna 7 waits for the outputs of antennas 0 to
6 (66 cycles each). The second channel's output delay adds one cycle at
``NCH = 2``. The transforms take 41,120 cycles per channel and six cycles of
hand-over, and the output takes 840 cycles per spectrum and six cycles of
pipeline. The workload run of the testbench measures the drain with
``m_axis_tready`` held high and prints it as ``FIGURE drain_cycles``. At
``NCH = 1`` the limit leaves about 142,000 cycles for backpressure.


Overload flags
==============

Each antenna has a sticky overload flag in STATUS, so that the radio unit's
gain control can tell which antenna drove the PRACH path to full scale.

Detection
---------

The flag of antenna ``a`` is set when a narrowing output of that antenna's
path stands at either full-scale code of its width, in I or in Q. The code
counts whether saturation clamped the value there or the rounding reached it
exactly (I = Q = -32,768 gives -131,072 at phase 0 without a clamp). Each
output is taken from its stage's output register in a cycle in which the
stage's valid flag is set, with the antenna number that travels beside it:

.. list-table::
   :header-rows: 1
   :widths: 12 10 24 54

   * - Stage
     - Width
     - Full-scale codes
     - Registers (I, Q, antenna, valid)
   * - Shifter
     - 18
     - 131,071 and -131,072
     - ``shift_i``, ``shift_q``, ``shift_antenna``, ``shift_valid``
   * - CIC
     - 20
     - 524,287 and -524,288
     - ``out_i``, ``out_q``, ``out_antenna``, ``out_valid`` of ``u_cic``
   * - HB1
     - 20
     - 524,287 and -524,288
     - the same registers of ``u_hb1``
   * - HB2
     - 18
     - 131,071 and -131,072
     - the same registers of ``u_hb2``, ahead of channel 1's offset
       register

Every output of these stages counts, before the first occasion, during
capture, between occasions and after a drop. Every built channel counts,
whatever CTRL enables, because a channel that CTRL leaves off still shifts
and filters each sample with the word it took at the last occasion start
(phase 0 before the first).
With ``NCH = 2`` the two channels' events of one antenna are combined. With
``NCH = 1`` channel 1 does not exist.

In each cycle the events of all stages and channels are combined per antenna
into one register of eight bits in the core, which the core reset clears. In
the next cycle each antenna's pulse enters its own lane of the status
crossing. The core holds no sticky state for the flags, because nothing from
``pclk`` could clear it. While the core reset is asserted the four valid
flags are held clear, so the zeros of the flush set no flag, and after the
reset the filters start from zero.

The reference model of revision 1 gives every stage output with the frame
that completes it (``channel_trace`` in ``model/prach_model.py``) and the
full-scale events per antenna and stage (``overload_events``).

Levels that reach full scale
----------------------------

The shifter reaches full scale only with I and Q both near full scale (for
example I = Q = -32,768), since a sample of magnitude 32,767 gives at most
131,068. HB2 halves its 20-bit input, so a level near DC of 103,562 or more
at the shifter output (0.79 of its full scale) clamps it. In steady state the CIC stays within 331,776 and HB1 within
408,220, far from 524,287, so their flags are set only by the transients
below.

Transients after a break in the schedule
----------------------------------------

The CIC dumps on each frame whose decimation count is 23 modulo 24. After a
core reset the processed frame ``n`` (from 0) has the count ``n + 1`` modulo
96, and an accepted occasion start gives its frame the count 0. If the start
frame would otherwise have had a count that is not a multiple of 24, the
first dump of the new schedule comes 25 to 47 frames after the last one. The
first four CIC outputs after the start then take their comb differences over
unequal intervals, so the growth of the integrators no longer cancels, and
they can take any 20-bit value whatever the input level. HB1 outputs up to
``i = 6`` and HB2 outputs up to ``m = 23`` of the new schedule carry them on.
A beat that the input unit discards upsets the CIC of the antenna that loses
it in the same way. Capture never stores these outputs (``m0 >= 24``), but
the flags count them. With PRACH-like input at a quarter of full scale, 22 of
3,360 antenna starts off the schedule set a flag in the model's tests (at
HB1 or HB2), and none of 480 on it.

Starts a multiple of 24 frames apart keep the schedule. Every PRACH period
does, because 1 ms is 122,880 = 24 x 5,120 frames, so in steady operation
only the first occasion after a core reset can set a flag this way, besides
a discarded beat. Every output completed from frame ``r = 2,304`` of an
occasion on (HB2 output 24) depends only on samples from ``r = 0`` on. To
read flags that reflect the input alone, you clear OVERLOAD at least 2,400
frames (21,600 cycles) after such a start and read it later.


Configuration and status crossings
==================================

The APB slave runs on ``pclk`` and the rest of the block on ``clk``. Each
signal that crosses between them passes a two-flop synchronizer
(``prach_sync``), except the data bundles, which are held stable while their
qualifier passes one.

The configuration crosses as one held bundle with a four-phase handshake.
While ``cfg_valid`` is clear the core holds a request level, and the APB side
answers by sending its whole configuration. Later configuration writes are
sent the same way, and a write made while a transfer is in flight is sent
after it. The core takes each transfer into its pending configuration, which
becomes active at the next occasion start. The CFG_PENDING status bit is set
from the write, or from the core's request, until the core has taken the
transfer.

OCC_COUNT and DROP_COUNT are kept in the core, so that events nine cycles
apart are counted separately. A read sends a request to the core, which copies the count
into a held register and acknowledges. The APB read completes once the
acknowledge has crossed back.

The held register changes only when the core takes a new request, and never
while the APB half's synchronized acknowledge is set. A core reset clears the
core's acknowledge at once, so after the reset the core takes no request
until it has seen the request level low. The APB half drops its request when
it sees CORE_RESET and raises the next one only after its acknowledge has
fallen, so the register holds still for any timing of the reset against the
handshake.

The core's reset state is synchronized into ``pclk`` and shown as CORE_RESET.
While it is set, a counter read completes at once with PSLVERR. A counter read
already in flight when the core reset arrives completes with PSLVERR as soon
as CORE_RESET is seen, and the APB half of its handshake returns to idle. The
64-cycle minimum on ``rst_n`` lasts about 5.8 ``pclk`` periods, which is long
enough for the ``pclk`` side to see every core reset.

Sticky events (TAG_ERR, SHORT_FRAME, STRAY_OCC and OCC_DROP) are stretched
to 32 core cycles, about three ``pclk`` periods, so that the synchronizer
always samples them. They set their bits in the ``pclk`` domain, where
software clears them by writing one. Events of one kind closer than the
stretch merge into one, which a sticky bit allows. The live bits CFG_VALID and BUSY cross through synchronizers and
lag the core by a few ``pclk`` cycles.

The overload flags cross the same way in eight more lanes, one per antenna,
each with its own stretch counter and synchronizer, and set their sticky
bits on the ``pclk`` side as bits 3:0 do. Events of different antennas never
share a lane, so none is lost when several antennas reach full scale in one
cycle or in consecutive cycles. The interface specification gives the delay
from an event to its bit and the outcome when a clear meets an event.


Clocks, resets and test
=======================

Clocks
------

=======  ======  ==================  ==================  ===============================
Clock    Port    Period in func      Period in shift     Domain
=======  ======  ==================  ==================  ===============================
clk      clk     904.2 ps            10 ns               everything but the APB slave
pclk     pclk    10 ns               10 ns               APB slave and its crossing halves
=======  ======  ==================  ==================  ===============================

The two clocks are asynchronous. Functional use needs both clocks at these
periods; the cycle figures and the outcomes of the crossings are given for
them. Uncertainty is 27 ps for setup and 8 ps for hold in both modes. Setup is signed off at the slow corner and hold at the
slow and fast corners. The port budgets count from the mean clock arrival at
the port registers, as the integration notes explain.

The block has two sign-off modes. In ``func`` the scan enable is held at 0. In
``shift`` both clocks run at 100 MHz and ``scan_en`` is left free with its
4 ns input budget, so that its change between shift and capture is timed.

Resets
------

``rst_n`` and ``presetn`` are asynchronous and active low. Each enters its
domain through a two-flop synchronizer (``prach_reset_sync``). The kit's scan
flops have no asynchronous clear, so both resets act synchronously after
the synchronizer. The core reset is fanned out through one pipeline register per
region (control, buffers and FFT engine, output unit, each channel's front
end, input), which keeps it off one large net. The registers are chained in
that order, so the input leaves reset last and no beat enters before the
units behind it are running.

Only control state, valid flags, counters and accumulators have a reset term.
Delay lines have none. While the core reset is asserted every clock-gate
enable is forced on and the filter inputs are held at zero, so the delay lines
fill with zeros. ``rst_n`` must therefore stay low for at least 64 core cycles
with ``clk`` running, which covers the synchronizer, the fan-out register and
the longest delay line.

Each domain can be reset alone while the other keeps running:

===============================  ================================  ================================
Item                             ``rst_n`` alone                   ``presetn`` alone
===============================  ================================  ================================
Occasion in progress             dropped                           continues
``s_axis_tready``                low until released                unchanged
``m_axis_tvalid``                low until released                unchanged
Core configuration               invalid, requested again          kept
``cfg_valid``                    cleared                           kept
OCC_COUNT, DROP_COUNT            cleared                           kept
APB registers                    kept                              reset values
Sticky status bits               kept                              cleared
Transfer in flight               completes after release           kept if taken, not resent
===============================  ================================  ================================

The sticky status bits include OVERLOAD.

After ``rst_n`` alone the input waits for a tag-0 beat without flagging, and
``occ_start`` requests are dropped until the configuration has been sent
again. The interface specification gives how long that takes.
After ``presetn`` alone the APB registers show their reset values while the
core keeps the configuration it holds, and nothing is sent until the next
write or core request. You must therefore write the whole configuration again
after an APB reset, or the next core reset will fetch the reset values.

Scan and clock gating
---------------------

All flops are scan flops (``SDFHx1``) after the scan swap. Clock gates are
``ICGx1`` cells behind ``prach_clock_gate`` in the netlist, and their test
enable is ``scan_en``. The clock tree stage swaps each gate to the SLVT
``ICGx8DC`` (``ICGx5`` up to run cts-3) and moves it to the centre of its
registers, since the gate is a stage of the latest clock paths. The scan ports exist in the RTL with
``scan_out`` tied low. The flow stitches the chains after the clock tree,
one set per clock domain and without lockup latches: the flops of one leaf
are linked in sequence and the leaves are visited by location, so that
almost every link shares its clock up to the leaf. Chains 0 to 14 are on
``clk`` and chain 15 is on ``pclk``, and the synchronizers' first stages
stay off the chains.


Size and the number of channels
===============================

The plan estimated 25,500 flops and 50,500 synthesized cells for ``NCH = 1``,
plus about 10,000 hold buffers, clock buffers and repair cells once placed.
The first synthesis of both channel counts (run s3 in the run records) gave:

=====  =========  ========  ==========  ========  ==================
NCH    Cells      Flops     Inverters   Buffers   Area with macros
=====  =========  ========  ==========  ========  ==================
1      80,234     23,744    17,485      3,871     38,919 um^2
2      139,505    44,571    33,167      6,081     48,290 um^2
=====  =========  ========  ==========  ========  ==================

The kit's scan flop has only an inverted output, so most of the inverters
stand beside flops. The decimator's multipliers and per-antenna 37-bit adders
account for most of the rest of the excess over the estimate. The first
placement added 5% of repair buffers, and the clock tree, hold buffers and
timing repair are expected to add about 10,000 cells more, which gives about
98,000 placed cells at ``NCH = 1`` and 163,000 at ``NCH = 2``. ``NCH = 1`` comes
nearest the 50,000 placed cells of the requirements and is fixed as the
default. The INFO register reports it. ``NCH = 2`` stays a legal build, and
its bench run is part of every landing.

These counts predate the registers added since at the CIC integrators'
reads, at the comb's operands and at the capture input. The netlist that the
physical flow now builds (runs place-5, place-6 and cts-1) counts:

==========================================  =========  ==================
Stage                                       Cells      Area
==========================================  =========  ==================
Synthesis, ``NCH = 1`` (24,224 flops)       81,583     39,164 um^2
After placement and repair                  82,344     41,592 um^2 (53%)
After the clock tree and hold repair        102,763    44,071 um^2 (57%)
==========================================  =========  ==================

The placed count leaves out 9,498 tap cells. The step from placement to the
tree is 2,893 clock buffers, 15,256 hold buffers (most on the scan chains'
Q-to-SI links) and the scan enable tree. ``NCH = 1`` stays the nearest
build to the 50,000 placed cells of the requirements, though twice that
figure; the requirements' estimate cannot be met at full function with this
kit's scan flop and its inverted output.


RTL freeze
==========

The RTL is frozen at commit 556d8d1, its last change, from which the first
full pass to GDS (runs place-6 and cts-1 and the routing and sign-off runs
after them) was built. After the freeze an RTL change needs a reason from a
report, a review or a failing test, named in its commit.

Revision 1 (the overload flags) and the later fixes of the capture start,
the counter crossing and the stream reset changed the RTL with reasons from
failing tests. The block is implemented from synthesis of that RTL with the
same scripts and outline.

The outline that the 53% starting utilization gave for that netlist is
fixed with it: die 319.788 x 250.830 um, 80,212 um^2 (core 315.468 x
246.510 um inside a 2.16 um margin). The limits hold the die area to it from
here on.


Floorplan and clocking
======================

Outline
-------

The core area is the cell area plus 27,096 um^2 of macros (eight of
20.33 x 166.6 um) at a starting utilization of 53%, with every flop counted
as its scan twin (``SDFHx1``, 0.3645 um^2). The plan's estimate of 12,000 um^2
of cells gave about 308 x 240 um. The floorplan stage derives the outline from
the synthesized netlist at a fixed aspect of 1.28, and for the netlist of
place-6 it gave::

    cells   14,099.3 um^2 (24,224 flops counted as SDFHx1)
    core    (14,099.3 + 27,095.8) / 0.53 = 77,726.6 um^2  ->  315.468 x 246.510 um
    die     319.788 x 250.830 um (2.16 um margin), 80,212 um^2, aspect 1.275

The height of 246.5 um holds the macro strips (166.6 um) and leaves a south
band of 79.9 um. The width leaves a west region of 96.8 um beside the array.
This outline is the one fixed at the RTL freeze (see above).

Macro array
-----------

The eight strips stand upright in the north-east with their top edges on the
core's top edge. They form four mirrored pairs whose pins face a shared channel
of about 14 um. The pairs stand back to back and the array ends at the east
edge. A pair is 2 x 20.33 + 14 = 54.66 um wide, so the array is 218.6 um
wide.

The macro's pins are all on its left edge on M4. Read data occupies the lower
68 um, write data the middle, and address, enables and clock the top 26 um.
The read registers therefore sit at the south end of each channel, close to
the FFT engine, and the clock pins sit at the top, close to the clock pin.
Each channel holds its two macros' interface registers and the hold buffers
on their inputs, which need 50 ps of hold at all corners.

Only a typical timing view of the macro exists, so sign-off derates it by
10%, and timing figures through a macro are estimates.

Regions
-------

The west region is 314.4 - 218.6 = 95.8 um wide over the full height, about
23,500 um^2. It holds the input registers at the west pins, then the
shifters and the decimators in data-flow order from west to east. The
decimator's 22,200 flops alone fill 8,100 um^2 of it (41%), so the region
starts near 50% density. The floorplan check reports the density of each
region after placement. If the west region comes out well above that, the HB2
delay lines move into the south band. The decimator's writes reach the array
through a pipeline register at the array's west side.

The south band is 79.1 um tall under the array. It holds the FFT engine
under the array's centre, the output unit beside the south output pins, and
the APB slave and crossings at its west end.

Pins
----

=====================  ==========================================================
Edge                   Ports
=====================  ==========================================================
West                   ``s_axis_*``, ``occ_start``
South                  ``m_axis_*``, APB ports, ``pclk``, ``presetn``, ``scan_*``
East, north end        ``clk``, ``rst_n``
=====================  ==========================================================

Signals route on M1 to M7 and may cross the macros on M5 to M7.

Power grid
----------

Rails run on M1 and M2. Straps on M5 and M6 cover the core and reach the
macros' M4 supply pins. The main mesh is on M8 and M9, and the block's supply
pins are on M9. Static IR drop must stay within 3% of each rail with 2 mW in
each macro.

Clock tree
----------

The clock pin is at the north end of the east edge, and most loads lie to
the south and west. The clock runs west from the pin on one trunk, so
registers joined by logic share as much of the tree as the geometry allows:

* The pin drives the trunk's first BUFx16f at the top of the second channel
  from the east (x 236, y 245.6), and that buffer drives the distribution
  point at the top of the westmost channel (x 126), 110 um further west.
* The west region is halved at the median height of its sinks. One spine
  buffer stands at the centre of each half's sinks (x 40, y 144 and x 47,
  y 66), where the tree builder puts the root of that half's tree, so that
  no path runs down to the region's centre and back up. The south spine
  runs down the westmost channel into the south band and on toward the
  centre of the south sinks.
* A tap buffer at each channel top drives a BUFx8 beside each macro clock
  pin and a tree of the registers that stand in that channel. The read
  registers at the channel bottoms hang on the south band's tree, which
  also clocks the butterfly.
* The clock gates of each west half and of the south band leave the tree
  builder's nets. Gates within 40 um are grouped 4 to a BUFx16f, through
  one more level of feed buffers where a region has more than 8 groups,
  and a gate root beside the spine's last buffer drives them from that
  buffer's input. A gate is then two or three buffers below the spine,
  where the tree builder's root, level and cluster buffer made three or
  four, since a gated register lies three buffers below its gate and an
  ungated one a single leaf below the builder's tree. The tree builder
  clusters the flops without a gate 24 within 30 um. Below a gate there
  are at most two buffer levels, built by location: a BUFx16f branch
  drives up to 12 leaves and a BUFx12f leaf drives 16 or more flops. Every
  gate is an ICGx8DC, which drives a gate's 46 fF in 41 ps at SS against
  64 ps for the ICGx5.
* Clock nets that reach no register (trunk, spines, taps, gate feeds and
  the levels above the leaves) are routed on M6 and M7, since the global
  router gives the clock layer range to such nets; leaf nets take the
  signal range, M2 to M7. The trunk and spine nets also carry a rule of
  double spacing at minimum width. The kit's width table allows only
  0.032, 0.16 and 0.288 um and up on M6 and M7, so double width is not a
  legal wire there; a 0.16 um rule was tried first, and the global router
  then laid the trunk on M4 and M5 at minimum width. The plan's width is
  therefore not held, and its layers are.
* The port registers of each side hang on a subtree of their own under a
  BUFx16f, delayed to the mean arrival of ``clk``. Every clock buffer and
  clock gate is SLVT.
* Repair after the tree times clock wires as M6, the layer of the long
  clock nets: on the placement of signoff-5 this estimate puts the tree's
  pins between 313.1 and 358.6 ps against 323.5 to 364.4 ps on global
  routes, where the M5 estimate read 325.5 to 421.6 ps (run cts-4).
* Padding is chosen on global routes. Each round times the tree, puts delay
  buffers ahead of the highest inputs whose subtrees end early, and routes
  them again incrementally.

The first build split the clock at the pin into a west trunk and an east
branch. It reached 401.9 to 443.8 ps on placement parasitics (run cts-1) and
342.5 to 399.1 ps routed (run route-1), and paths between the branches shared
only the pin.

Insertion budget
~~~~~~~~~~~~~~~~

Every clock sink and macro clock pin must be reached within 350 ps of the
``clk`` port at the slow corner, with at most 80 ps of skew. The budget is
timed with OpenSTA on a model of the tree's paths (``scripts/clock_budget.tcl``
writes its netlist and parasitics and prints the stage table). Cell delays
come from the SS libraries (0.63 V, 100 C) with the real load and input
slew of each stage. Wires are distributed RC lines with the platform's layer
values:

=====  ===========  ==========  ===================================
Layer  R (ohm/um)   C (fF/um)   Used for
=====  ===========  ==========  ===================================
M4     20.3         0.189       tree levels below the spines
M5     19.3         0.172       tree levels below the spines
M6     5.9          0.176       trunk and spines, double width
M7     6.3          0.147       trunk and spines, double width
=====  ===========  ==========  ===================================

The double-width rule halves the single-width resistance (11.9 and
12.5 ohm/um). Its capacitance is taken as that of a single-width wire,
because the wider plate and the doubled spacing roughly cancel. The loads
are 2.34 fF for a BUFx16f or BUFx12f input, 2.13 fF for the ICGx5 clock pin,
0.46 fF for an SDFHx1 LVT clock pin (0.44 to 0.60 fF over SDFHx1 to x4, LVT
and RVT) and 25 fF for a macro clock pin. The port has the driving cell of
the constraints (BUFx8_ASAP7_75t_L). OpenSTA counts only the part of its
delay that the load adds (7 ps here), so the unloaded delay of about 19 ps
is not part of the latency that you will see in any clock report. Every
cell and net delay carries the 5% late derate.

The budget was derived before the tree was built, for the shape that the
plan drew: three trunk buffers, a double-width trunk and spines on M6 and
M7, one west tree with its root at the centre of the west sinks, and clock
gates clustered 16 within 80 um. The latest path is the one to a gated HB2
flop at the north-west corner of the west region.

===================  ======================  =========  ===========  ==========  ==========  ==========
Stage                Cell                    Load (fF)  Wire (um)    Delay (ps)  Total (ps)  Derated
                                                                                             (ps)
===================  ======================  =========  ===========  ==========  ==========  ==========
Port drive           BUFx8_ASAP7_75t_L       7.9        32, M6/M7    7.2         7.2         7.6
Trunk, channel 3     BUFx16f_ASAP7_75t_SL    27.0       109, M6      32.2        39.4        41.4
Trunk, channel 1     BUFx16f_ASAP7_75t_SL    14.7       55, M6       27.0        66.4        69.7
Distribution point   BUFx16f_ASAP7_75t_SL    34.0       80, M6       31.7        98.1        103.0
West spine, north    BUFx16f_ASAP7_75t_SL    28.0       61, M7       33.6        131.6       138.2
West spine, south    BUFx16f_ASAP7_75t_SL    12.6       60, M5       30.7        162.3       170.4
West tree root       BUFx16f_ASAP7_75t_SL    25.7       61, M5       33.0        195.3       205.1
Tree level 1         BUFx12f_ASAP7_75t_SL    13.4       22, M4       24.1        219.5       230.5
Tree level 2         BUFx12f_ASAP7_75t_SL    15.2       30, M4/M5    23.3        242.8       255.0
Gate cluster         BUFx12f_ASAP7_75t_SL    72.5       40, M4/M5    47.8        290.7       305.2
Clock gate           ICGx5_ASAP7_75t_SL      23.0       12, M4/M5    47.1        337.8       354.7
Branch               BUFx16f_ASAP7_75t_SL    26.2       8, M4/M5     31.5        369.3       387.7
Leaf to flop         BUFx12f_ASAP7_75t_SL    16.4       5, M4/M5     22.9        392.1       411.7
===================  ======================  =========  ===========  ==========  ==========  ==========

The load is the pin and wire capacitance of the stage's output net, the wire
is the route from the stage to the next one on the path, and the delay is
the cell's delay plus that wire's. The other subtrees share the trunk to the
distribution point:

==================================  =============  ==========  ==========
Path                                Stages         Total (ps)  Derated
                                                               (ps)
==================================  =============  ==========  ==========
West region, north-west gated flop  13             392.1       411.7
South band, east end                11             301.7       316.8
Channel tap, macro clock pin        6              154.6       162.3
Channel tap, write register         7              176.9       185.8
==================================  =============  ==========  ==========

The south path has three spine buffers (84.6, 84.6 and 57.6 um of wide
wire), the tree root at the centre of the south sinks and two tree levels
to a cluster of 24 flops. The tap figures are for the westmost channel, the
latest, whose tap hangs on the distribution point.

With this shape the west path is 62 ps over the 350 ps limit, and its
north-west flops set the latency that every other subtree must be padded
to. Skew of 80 ps or less then asks for at least 170 ps of padding ahead of
the macro clock pins and 15 ps ahead of the south band. Two stages of the
west path are the largest: the root at the centre of the west sinks puts
a buffer and 121 um of M5 (60 um south and 61 um back) on the way to the
north-west corner, and a cluster of 16 clock gates loads its buffer with
72 fF, so that it and the gate behind it take 100 ps.

The tree was built with both stages changed: each half of the west region
has its root where its spine ends, and the gates are clustered 4 within
40 um. Model runs of the budget script gave 368.3 ps for the first change
and 342.1 ps for both.

As built
~~~~~~~~

The tree as built does not meet the budget. On global-route parasitics
(run cts-2) the latest pin is reached at 468.9 ps, a gated HB2 flop in the
south band, and every pin lies within 40.3 ps of it. Each stage of that
path is given from one clock input to the next, derated, beside the
budget's stage of the same kind:

====================================  ==========  ==========
Stage                                 cts-2 (ps)  Budget (ps)
====================================  ==========  ==========
Port to the first trunk buffer        22.2        7.6
Trunk buffer to distribution point    43.7        28.3
Distribution point to south spine     68.7        33.3
South spine, second buffer            48.3        35.2
Spine to the south tree's root        37.9        32.2
Root to level 1                       29.3        34.7
Level 1 to the gate's cluster buffer  30.8        25.4
Cluster buffer to clock gate          24.8        50.2
Clock gate to branch                  70.0        49.5
Branch to leaf                        61.7        33.0
Leaf to flop                          31.5        24.0
Total                                 468.9       411.7
====================================  ==========  ==========

The spine stages take 48 to 69 ps, because the trunk and spines run at
minimum width on M4 and M5 instead of double width on M6 and M7, as the
tree's description explains. The gates of the HB2 delay lines stand in the
south band among flops spread over a wide area, so a gate and its branch
take 70 and 62 ps. Smaller gate clusters saved what the budget expected.
Routed, on extracted parasitics, the clock reaches its pins between 356.4
and 431.6 ps at SS (skew 75.2 ps), 283.9 and 339.3 ps at TT and 246.4 and
290.2 ps at FF (run signoff-2), so the insertion target is missed by
81.6 ps and the skew target is met at every corner. The closing build
(runs cts-3, route-3) differs only by four leaf buffers of the HB2 delay
lines: its routed 6_final is reached between 356.5 and 430.5 ps at SS
(skew 74.0 ps), and the clock moves of its ECO round (below) took that to
344.0 to 468.8 ps (skew 124.8 ps), missing both targets (run signoff-3).
With the rules that came after that run, the second closing build's final
database 6_eco2 is reached between 356.0 and 438.6 ps at SS (skew
82.5 ps, run signoff-4): one leaf that the first ECO round delayed (24
flops of the SRAM write data and the butterfly's sums, below
``clkbuf_leaf_11_clock_channel2_registers``) stands 8.1 ps past the
tree's latest arrival, since whole-leaf delays were not yet held to the
window that single-flop moves keep. With that rule both rounds ran again
on the same 6_final (run eco-7): its 6_eco2 is reached between 356.0 and
430.4 ps at SS (skew 74.4 ps) and between 242.1 and 301.1 ps at FF (skew
58.9 ps), so the skew target is met at every corner, and the latest
arrival is the tree's own (430.5 ps on 6_final), 80.4 ps over the
insertion target at SS. The closing ``make signoff`` from a clean
checkout of the same commit (run signoff-5) gave the same figures at SS,
283.8 to 344.5 ps at TT (skew 60.7 ps) and 242.7 to 301.4 ps at FF (skew
58.7 ps).

Trials on the tree stage (run cts-4) traced the insertion to three
causes on the latest path: the clock nets run on M4 and M5 at about
20 ohm/um, the ICGx5 takes 63 ps to drive its branches' long nets, and
each gate hangs three or four tree-builder buffers below its spine while
a gated register lies three more buffers below its gate. Giving the clock
nets that reach no register the layer range M6 to M7, the gates the
ICGx8DC, and the gates a root of their own beside each spine's last
buffer took the tree from 425.2 to 464.8 ps to 323.8 to 367.8 ps on
global routes at 4_cts. That layer range made the incremental global
route after repair fail with congestion (GRT-0116) where a full route of
the same database had none, and repair, which timed clock wires as M5,
read the new tree 57 ps late. Since commit 88ef618 the flow builds this
tree, repair times clock wires as M6, and each incremental global route
ends with congestion allowed and is followed by a full route that fails
on overflow (run cts-5: no overflow on any of the three full routes, and
-56.1 ps at SS after global-route repair against -70.4 ps with the
earlier tree). Routed and extracted, the closing build's 6_final
(signoff-6, timed by ``scripts/clock_report.tcl`` on the parasitics that
its first ECO round reads) is reached between 282.0 and 327.9 ps at SS
(skew 45.8 ps), 226.8 and 267.8 ps at TT (skew 41.0 ps) and 190.7 and
240.8 ps at FF (skew 50.1 ps), against 356.5 to 430.5 ps at SS for the
earlier tree: the insertion target is met with 22.1 ps to spare before
the ECO rounds. After both rounds, 6_eco2 is reached between 282.0 and
331.1 ps at SS (skew 49.1 ps), 226.8 and 267.8 ps at TT (skew 41.0 ps)
and 190.7 and 240.9 ps at FF (skew 50.2 ps), by ``make clock-report`` in
the same run. The latest pin there, a halfband product register, stands
3.2 ps past 6_final's latest arrival, although the rounds keep their
clock moves inside 6_final's window; which edit or rerouted wire moved
it was not traced.

Clock moves of the ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Padding balances the tree on global-route parasitics. Routed and
extracted, the spread at SS grows (40.3 ps on global routes, 75.2 ps on
extracted parasitics in signoff-2), and the paths that miss setup are those
whose launch is late and whose capture is early: the CIC's input register
on the register tree of the south-west half, 393 ps, into integrators on
gated leaves, 328 ps. The ECO round on the routed database
(``flow/scripts/eco.tcl``, ``flow/scripts/useful_skew.tcl``) moves clocks
for these paths on sign-off's extracted parasitics before it repairs
timing:

* a padding buffer above a leaf that launches a failing path is removed
  when every flop below it keeps 10 ps of setup margin after a 20 ps step;
* a leaf that captures failing paths gets a delay buffer when every flop on
  it keeps that margin on the paths it launches, and when its latest flop
  stays 5 ps inside the tree's window of arrivals after the step;
* after sizing, a flop that is left on a path under 30 ps is moved alone: a
  capturing flop gets a delay buffer of its own, a launching flop is taken
  off its leaf buffer onto the net that feeds it, each only when its own
  other paths keep 10 ps after the step. A clock gate is never skipped.
  The flops at both ends of such paths may also go to SLVT at the same
  footprint, and sizing then aims at 30 ps. The 30 ps cover what the round
  cannot see: it times each net that it changes without its wire, and that
  read 20 ps better than sign-off after sizing (run eco-2).

Port registers stay at the mean arrival that the port budgets count from:
no move may shift a flop below a ``clock_ports_*`` buffer or a flop whose
data, scan input or output reaches a port through buffers alone (389
flops, as many as sign-off counts). A single-flop move keeps the flop's
arrival inside the window that the tree had before the round, and a
launching flop joins the net above its leaf only within 15 um of that
net's driver. These three rules came after the closing build, whose round
delayed 162 of the port groups' flops and a chain's first flop to 59.9 ps
from the mean, widened the skew at SS from 74.0 to 124.8 ps, and put 11
advanced flops at up to 93.2 ps of clock slew at TT (runs eco-3,
signoff-3). In the second closing build they left every port register
within 24.2 ps of the mean at SS and two advanced flops at 72.3 and
68.4 ps of clock slew at TT (run eco-4); the second round below gives such
pins a buffer of their own, and sign-off then read 39.3 ps at worst (run
signoff-4).

Hold is not a condition of these moves: the hold repair that follows mends
the short paths that they take under the 8 ps hold margin, mostly scan
links, with one buffer each. Each move is a step of one SLVT ``BUFx4`` or
one buffer level, so it shifts an arrival by about 20 to 35 ps.

The round times every net that it changes without that net's wire, since
OpenROAD keeps no estimate beside read parasitics, so its hold figure at
the fast corner is optimistic where it moved clocks: the closing build's
round repaired hold to +8.0 ps on its own view, and sign-off read -6.7 ps
on four inputs (runs eco-3, signoff-3). A second round
(``flow/scripts/eco_hold.tcl``, stage ``6_eco2``) therefore starts from
the first round's routed result with that result's own extracted
parasitics, where every net has its wire. It moves no clock: it sizes for
setup where the slow corner is under 10 ps, repairs hold to a 10 ps
margin, and routes what changed, as the first round does. On the closing
build's first-round result its view read the slack that sign-off read
(+6.8 ps setup at SS, -6.7 ps hold at FF) before any edit. It first gives
every clock pin over 50 ps of slew at SS a buffer of one SLVT ``BUFx4``
of its own. In the second closing build it buffered two clock pins and
put in 210 hold buffers (run eco-5), and sign-off read +15.7 ps of setup
at SS and +9.7 ps of hold at FF, +13.7 ps at TT (run signoff-4). The
window rule for whole leaves came after that build, where one delayed
leaf stood 8.1 ps past the window; with it the first round delayed three
leaves instead of four and its own estimate read +24.9 ps of setup, and
the second round buffered the same two clock pins and put in 206 hold
buffers (run eco-7).

The second round's own routing also moves wires of nets that it never
edited, and a hold buffer that it places between a driver and a far load
shortens the driver's net for its other loads. On signoff-6's 6_eco2 the
buffer on ``u_input.beat_q[11]`` took that flop's net from 6.68 to
3.53 fF, and its path to ``u_input.in_q[11]`` read +4.6 ps of hold at FF in
sign-off against +11.8 ps in the round's view (run eco-8). Every hold
buffer of the second and third rounds is therefore placed beside the loads
that it delays, and a third round (``flow/scripts/eco_margin.tcl``, stage
``6_eco3``) extracts the second round's routed result, applies the second
round's rules to it with a 12 ps hold margin, and routes again. The
second and third rounds then give the flops of paths still under 30 ps
single-flop clock moves, and keep 5 ps of setup in their hold repair. A
fourth round (``flow/scripts/eco_launch.tcl``, stage ``6_eco4``) sizes
nothing: it gives the launching flops of paths under 10 ps an earlier
clock, within the skew limit, and repairs hold. The final database is
6_eco4.

Each round routes its edited, globally routed database in an OpenROAD
session of its own. A detailed route on a routed block can stop on a pin
without an access point (DRT-1231) on a net that the round never touched;
the round then destroys the wires of the nets on that cell and routes in a
new session, since a second route in the stopped session leaves violations
that it never clears (run eco-10). A round fails on any violation that the
router leaves.

Each round visits flops and leaves in the order of their names. Before,
the single-flop moves took their flops in the order of their memory
addresses, and five runs of the first round on one database moved four
different sets of flops (run eco-8).

The ``pclk`` tree is local to the APB slave.

Slices
------

The registers of the shifter multipliers, the decimator accumulators and the
butterfly are placed by a script before global placement:

==========================  =============================  ====================
Registers                   Instance names                 Region
==========================  =============================  ====================
Shifter products            ``*u_shifter*/product_*``      west region
CIC integrators             ``*u_cic*/integrator*``        west region
Halfband accumulators       ``*u_hb*/accumulator*``        west region
Butterfly pipeline          ``*u_butterfly*/stage*``       south band, centre
==========================  =============================  ====================

Each register is one column with one row per bit in ascending bit order.
Columns stand at least twice a flop's width (2.7 um) apart, so that the adders
and control logic between them find sites. The script fixes these cells, and
its report after routing shows each within 1 um of its site.

Threshold voltages
------------------

Cells are LVT by default. SLVT is used for the clock buffers and where timing
needs it, and must stay at or below 35% of all cells.
