# PRACH reference model

import os

import numpy as np

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")

ANTENNAS = 8
CHANNELS = 2
PHASE_MODULUS = 196608
SEQUENCE_LENGTH = 98304
FFT_LENGTH = 1024
SUBCARRIERS = 839
DECIMATION = 96
DELAY = 1174
MINIMUM_OFFSET = 1248

CORDIC_ANGLES = [1572864, 928516, 490602, 249037, 125002, 62562, 31289, 15645, 7823,
                 3911, 1956, 978, 489, 244, 122, 61, 31, 15]
CORDIC_START = 79593 * 16

CIC_ORDER = 4
CIC_RATIO = 24
CIC_MODULUS = 1 << 37

HB1_TAPS = [1235, 0, -7550, 0, 39083, 65536, 39083, 0, -7550, 0, 1235]
HB2_TAPS = [78, 0, -179, 0, 370, 0, -678, 0, 1151, 0, -1855, 0, 2899, 0, -4506, 0, 7246, 0,
            -13223, 0, 41465, 65536, 41465, 0, -13223, 0, 7246, 0, -4506, 0, 2899, 0, -1855, 0,
            1151, 0, -678, 0, 370, 0, -179, 0, 78]


# Rounding and saturation

def round_half_up(x, bits):
    return (x + (1 << (bits - 1))) >> bits


def saturate(x, bits):
    return np.clip(x, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def plain(x):
    if np.ndim(x) == 0:
        return int(x)
    return x


def bitreverse(value, bits=10):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREVERSE = np.array([bitreverse(s) for s in range(FFT_LENGTH)])


# Frequency shifter

def phase(word, r):
    return np.mod(np.asarray(r, dtype=np.int64) * word, PHASE_MODULUS)


def sincos(p):
    p = np.asarray(p, dtype=np.int64)
    quadrant = p // 49152
    z = (p - 49152 * quadrant) * 64
    x = np.full(p.shape, CORDIC_START, dtype=np.int64)
    y = np.zeros(p.shape, dtype=np.int64)

    # Rotate toward z = 0
    for i, angle in enumerate(CORDIC_ANGLES):
        up = z >= 0
        x, y, z = (np.where(up, x - (y >> i), x + (y >> i)),
                   np.where(up, y + (x >> i), y - (x >> i)),
                   np.where(up, z - angle, z + angle))

    # Round off the guard bits
    c0 = np.clip(round_half_up(x, 4), -131071, 131071)
    s0 = np.clip(round_half_up(y, 4), -131071, 131071)

    # Map back to the quadrant
    cos = np.choose(quadrant, [c0, -s0, -c0, s0])
    sin = np.choose(quadrant, [s0, c0, -s0, -c0])
    return plain(cos), plain(sin)


_sincos_table = None


def sincos_table():
    global _sincos_table
    if _sincos_table is None:
        _sincos_table = sincos(np.arange(PHASE_MODULUS))
    return _sincos_table


def shift(i, q, cos, sin):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    shifted_i = saturate(round_half_up(i * cos + q * sin, 15), 18)
    shifted_q = saturate(round_half_up(q * cos - i * sin, 15), 18)
    return plain(shifted_i), plain(shifted_q)


def shift_stream(i, q, word):
    cos_table, sin_table = sincos_table()
    p = phase(word, np.arange(np.shape(i)[-1]))
    return shift(i, q, cos_table[p], sin_table[p])


# CIC decimator

def signed37(x):
    return np.mod(x + (1 << 36), CIC_MODULUS) - (1 << 36)


class CicState:
    def __init__(self):
        self.integrators = [0] * CIC_ORDER
        self.combs = [0] * CIC_ORDER


def cic_step(state, x, dump):
    """Take one sample and return the output when dump is set (frame r mod 24 == 23)."""
    value = x
    for n in range(CIC_ORDER):
        state.integrators[n] = (state.integrators[n] + value) % CIC_MODULUS
        value = state.integrators[n]
    if not dump:
        return None
    for n in range(CIC_ORDER):
        value, state.combs[n] = (value - state.combs[n]) % CIC_MODULUS, value
    return int(saturate(round_half_up(signed37(value), 17), 20))


def cic(x, integrators=None, combs=None):
    x = np.asarray(x, dtype=np.int64)
    shape = x.shape[:-1] + (CIC_ORDER,)
    integrators = np.zeros(shape, np.int64) if integrators is None else np.asarray(integrators, np.int64)
    combs = np.zeros(shape, np.int64) if combs is None else np.asarray(combs, np.int64)

    # Integrate every frame, wrapping at 37 bits
    value = x
    for n in range(CIC_ORDER):
        value = np.mod(np.cumsum(value, axis=-1) + integrators[..., n:n + 1], CIC_MODULUS)

    # Dump at frames 24j + 23 and comb
    value = value[..., CIC_RATIO - 1::CIC_RATIO]
    for n in range(CIC_ORDER):
        previous = np.concatenate([combs[..., n:n + 1], value[..., :-1]], axis=-1)
        value = np.mod(value - previous, CIC_MODULUS)
    return saturate(round_half_up(signed37(value), 17), 20)


# Halfband decimators

def halfband(x, taps, shift_bits, bits, history=None):
    """Output i sums taps[t] * x[2i + 1 - t], with history holding the inputs before x[0]."""
    x = np.asarray(x, dtype=np.int64)
    length = len(taps)
    if history is None:
        history = np.zeros(x.shape[:-1] + (length - 1,), np.int64)
    line = np.concatenate([np.asarray(history, dtype=np.int64), x], axis=-1)
    count = x.shape[-1] // 2

    # Sum the nonzero taps exactly
    total = np.zeros(x.shape[:-1] + (count,), np.int64)
    for t, tap in enumerate(taps):
        if tap:
            total += tap * line[..., length - t::2][..., :count]
    return saturate(round_half_up(total, shift_bits), bits)


def hb1(v, history=None):
    return halfband(v, HB1_TAPS, 17, 20, history)


def hb2(u, history=None):
    return halfband(u, HB2_TAPS, 18, 18, history)


# Full decimator and its output timing
#
# Frames r count from the restart (r = 0 on the accepted occ_start frame).
#   CIC output j   is produced at frame r = 24j + 23
#   HB1 output i   is produced with j = 2i + 1, at frame r = 48i + 47
#   HB2 output m   is produced with i = 2m + 1, at frame r = 96m + 95
# Output m represents input sample 96m + 95 - 1174 (46 + 5 * 24 + 21 * 48 = 1174).

def output_frame(m):
    return DECIMATION * m + DECIMATION - 1


def output_time(m):
    return output_frame(m) - DELAY


def decimate(x, state=None):
    """Outputs y[m] for inputs x of frames r = 0, 1, ... after a restart, from an optional earlier state."""
    state = state or {}
    v = cic(x, state.get("integrators"), state.get("combs"))
    u = hb1(v, state.get("hb1"))
    return hb2(u, state.get("hb2"))


# Front end from a core reset
#
# Frames n count the processed frames after a core reset (n = 0 on the first
# one). The decimation count of frame n is n + 1 modulo 96 until the first
# restart, and r modulo 96 after a restart on frame n - r. Each frame whose
# count is 23 modulo 24 dumps the CIC. Counts 47 and 95 mark the odd HB1
# inputs and count 95 the odd HB2 inputs. The shifter uses phase 0 until the
# first restart, because its word and phase are cleared by the reset.

STAGES = ("shifter", "cic", "hb1", "hb2")
STAGE_BITS = {"shifter": 18, "cic": 20, "hb1": 20, "hb2": 18}


class StageOutput:
    """Outputs [antenna, k] of one stage and the frame n that completes each output k."""

    def __init__(self, frames, i, q):
        self.frames = frames
        self.i = i
        self.q = q


def decimation_counts(frames, restarts=()):
    count = np.mod(np.arange(frames) + 1, DECIMATION)
    for start in sorted(restarts):
        count[start:] = np.mod(np.arange(frames - start), DECIMATION)
    return count


def frame_phases(frames, restarts=(), words=()):
    """Shifter phase of every frame, with words[k] taken at restarts[k]."""
    phases = np.zeros(frames, np.int64)
    ordered = sorted(zip(restarts, words))
    for k, (start, word) in enumerate(ordered):
        end = ordered[k + 1][0] if k + 1 < len(ordered) else frames
        phases[start:end] = phase(word, np.arange(end - start))
    return phases


def cic_dumps(x, count):
    """CIC outputs at every dump frame, with the comb delays cleared by the reset."""
    value = np.asarray(x, dtype=np.int64)
    for _ in range(CIC_ORDER):
        value = np.mod(np.cumsum(value, axis=-1), CIC_MODULUS)
    dumps = np.nonzero(np.mod(count, CIC_RATIO) == CIC_RATIO - 1)[0]
    value = value[..., dumps]
    for _ in range(CIC_ORDER):
        previous = np.concatenate([np.zeros(value.shape[:-1] + (1,), np.int64), value[..., :-1]], axis=-1)
        value = np.mod(value - previous, CIC_MODULUS)
    return dumps, saturate(round_half_up(signed37(value), 17), 20)


def halfband_lines(x, odd, taps, shift_bits, bits):
    """Serial halfband whose odd and even delay lines are filled by the input's tag.

    Every odd input completes one output from the odd line and the tail of
    the even line. Both lines start from the zeros of the reset flush.
    """
    x = np.asarray(x, dtype=np.int64)
    odd = np.asarray(odd, dtype=bool)
    odd_taps = taps[0::2]
    centre = len(taps) // 2
    even_length = (centre + 1) // 2
    odd_samples = x[..., odd]
    even_samples = x[..., ~odd]
    lead = x.shape[:-1]

    # Index the even tail seen by each odd input
    evens_before = np.cumsum(~odd)[odd]
    tail = evens_before - even_length
    padded_even = np.concatenate([np.zeros(lead + (even_length,), np.int64), even_samples], axis=-1)
    total = taps[centre] * padded_even[..., tail + even_length]

    # Add the odd line, newest sample on tap 0
    count = odd_samples.shape[-1]
    padded_odd = np.concatenate([np.zeros(lead + (len(odd_taps) - 1,), np.int64), odd_samples], axis=-1)
    for t, tap in enumerate(odd_taps):
        total += tap * padded_odd[..., len(odd_taps) - 1 - t:len(odd_taps) - 1 - t + count]
    return saturate(round_half_up(total, shift_bits), bits)


def channel_trace(i, q, restarts=(), words=()):
    """Every stage output of one channel for inputs [antenna, n] of frames n = 0, 1, ... after a core reset."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    frames = i.shape[-1]
    count = decimation_counts(frames, restarts)

    # Shift every frame
    cos_table, sin_table = sincos_table()
    p = frame_phases(frames, restarts, words)
    shifted_i, shifted_q = shift(i, q, cos_table[p], sin_table[p])
    trace = {"shifter": StageOutput(np.arange(frames), shifted_i, shifted_q)}

    # Dump the CIC and tag each output for the halfbands
    dumps, v_i = cic_dumps(shifted_i, count)
    _, v_q = cic_dumps(shifted_q, count)
    hb1_odd = np.isin(count[dumps], (47, 95))
    trace["cic"] = StageOutput(dumps, v_i, v_q)

    # Run each halfband on its odd inputs
    hb1_frames = dumps[hb1_odd]
    hb2_odd = count[hb1_frames] == 95
    u_i = halfband_lines(v_i, hb1_odd, HB1_TAPS, 17, 20)
    u_q = halfband_lines(v_q, hb1_odd, HB1_TAPS, 17, 20)
    trace["hb1"] = StageOutput(hb1_frames, u_i, u_q)
    y_i = halfband_lines(u_i, hb2_odd, HB2_TAPS, 18, 18)
    y_q = halfband_lines(u_q, hb2_odd, HB2_TAPS, 18, 18)
    trace["hb2"] = StageOutput(hb1_frames[hb2_odd], y_i, y_q)
    return trace


# Overload flags
#
# A stage output counts when its I or Q is exactly the most positive or most
# negative code of the stage's width, whether clamped or rounded there.

def full_scale(values, bits):
    values = np.asarray(values)
    return (values == (1 << (bits - 1)) - 1) | (values == -(1 << (bits - 1)))


def stage_overloads(trace, detector=full_scale):
    """Boolean [antenna, k] per stage, true where output k stands at full scale."""
    return {stage: detector(trace[stage].i, STAGE_BITS[stage]) | detector(trace[stage].q, STAGE_BITS[stage])
            for stage in STAGES}


def overload_events(i, q, restarts=(), words=(), channels=1, detector=full_scale):
    """Frames n of every full-scale output, as events[channel][antenna][stage index].

    words[k] holds the word of each channel taken at restarts[k]. Every
    built channel counts, whatever CTRL enables.
    """
    events = []
    for channel in range(channels):
        trace = channel_trace(i, q, restarts, [w[channel] for w in words])
        overloads = stage_overloads(trace, detector)
        events.append([[trace[stage].frames[overloads[stage][antenna]] for stage in STAGES]
                       for antenna in range(np.shape(i)[0])])
    return events


def overload_word(events, first=0, last=None):
    """OVERLOAD (STATUS bits 23:16) from the outputs completed in frames first to last."""
    word = 0
    for per_channel in events:
        for antenna, per_stage in enumerate(per_channel):
            for frames in per_stage:
                inside = frames >= first
                if last is not None:
                    inside &= frames <= last
                if np.any(inside):
                    word |= 1 << antenna
    return word


def first_overloads(events, first=0):
    """First full-scale frame from frame first on, [channel, antenna, stage], or -1 for none."""
    result = np.full((len(events), len(events[0]), len(STAGES)), -1, np.int64)
    for channel, per_channel in enumerate(events):
        for antenna, per_stage in enumerate(per_channel):
            for stage, frames in enumerate(per_stage):
                later = frames[frames >= first]
                if len(later):
                    result[channel, antenna, stage] = later[0]
    return result


# Capture and FFT

def first_capture(seq_offset):
    return seq_offset // DECIMATION + 11


def capture(y, seq_offset, present=None):
    """Buffer image with stored sample s at address bitrev10(s).

    y[..., m] is output m of the occasion's schedule, and present marks the
    outputs that each antenna produced. Stored sample s is y[..., m0 + s], or
    zero where the antenna lacks that output, so a lacking output leaves its
    own place at zero and moves no other sample.
    """
    first = first_capture(seq_offset)
    y = np.asarray(y)
    if y.shape[-1] < first + FFT_LENGTH:
        raise ValueError("outputs up to %d, the window ends at m = %d" % (y.shape[-1] - 1, first + FFT_LENGTH - 1))
    samples = y[..., first:first + FFT_LENGTH]
    if present is not None:
        present = np.broadcast_to(np.asarray(present, dtype=bool), y.shape)
        samples = np.where(present[..., first:first + FFT_LENGTH], samples, 0)
    image = np.empty_like(samples)
    image[..., BITREVERSE] = samples
    return image


def twiddle(k):
    angle = 2 * np.pi * np.asarray(k) / FFT_LENGTH
    real = saturate(np.floor(np.cos(angle) * 131072 + 0.5).astype(np.int64), 18)
    imag = saturate(np.floor(-np.sin(angle) * 131072 + 0.5).astype(np.int64), 18)
    return plain(real), plain(imag)


TWIDDLE_REAL, TWIDDLE_IMAG = twiddle(np.arange(FFT_LENGTH // 2))


def butterfly(a, b, w):
    (ar, ai), (br, bi), (wr, wi) = a, b, w
    tr = br * wr - bi * wi
    ti = br * wi + bi * wr
    upper = (saturate(round_half_up(ar * 131072 + tr, 18), 18),
             saturate(round_half_up(ai * 131072 + ti, 18), 18))
    lower = (saturate(round_half_up(ar * 131072 - tr, 18), 18),
             saturate(round_half_up(ai * 131072 - ti, 18), 18))
    return tuple(map(plain, upper)), tuple(map(plain, lower))


def fft1024(real, imag):
    """In-place radix-2 DIT over a buffer image, giving bins in natural order."""
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    lead = real.shape[:-1]

    # Run stages 0..9, pairing (i, i + half)
    for stage in range(10):
        half = 1 << stage
        shape = lead + (FFT_LENGTH // (2 * half), 2, half)
        real = real.reshape(shape)
        imag = imag.reshape(shape)
        k = np.arange(half) * (512 // half)
        w = (TWIDDLE_REAL[k], TWIDDLE_IMAG[k])
        upper, lower = butterfly((real[..., 0, :], imag[..., 0, :]),
                                 (real[..., 1, :], imag[..., 1, :]), w)
        real = np.stack([upper[0], lower[0]], axis=-2).reshape(lead + (FFT_LENGTH,))
        imag = np.stack([upper[1], lower[1]], axis=-2).reshape(lead + (FFT_LENGTH,))
    return real, imag


# Output

BIN_ORDER = (np.arange(SUBCARRIERS) + 605) % FFT_LENGTH


def spectrum(real, imag, order=BIN_ORDER):
    """Output samples [..., k, (I, Q)] for subcarriers k = 0..838."""
    real = saturate(round_half_up(np.asarray(real)[..., order], 2), 16)
    imag = saturate(round_half_up(np.asarray(imag)[..., order], 2), 16)
    return np.stack([real, imag], axis=-1)


# Stimulus tables

def zadoff_chu(root):
    n = np.arange(SUBCARRIERS, dtype=np.int64)
    turns = np.mod(root * n * (n + 1), 2 * SUBCARRIERS) / (2 * SUBCARRIERS)
    return np.exp(-2j * np.pi * turns)


def make_prach_table(roots=(129, 710), words=(20000, 176000)):
    grid = np.zeros(SEQUENCE_LENGTH, complex)

    # Place each preamble's spectrum around its carrier, 1.25 kHz per bin
    for root, word in zip(roots, words):
        bins = np.mod(word // 2 + np.arange(SUBCARRIERS) - 419, SEQUENCE_LENGTH)
        grid[bins] += np.fft.fft(zadoff_chu(root))

    # Synthesize and scale to a peak of 8191
    signal = np.fft.ifft(grid)
    peak = max(np.abs(signal.real).max(), np.abs(signal.imag).max())
    signal *= 8191 / peak
    i = np.clip(np.floor(signal.real + 0.5), -8191, 8191).astype(np.int64)
    q = np.clip(np.floor(signal.imag + 0.5), -8191, 8191).astype(np.int64)
    return i, q


def make_cos_table():
    f = np.arange(49153)
    return np.floor(np.cos(2 * np.pi * f / PHASE_MODULUS) * 16384 + 0.5).astype(np.int64)


def read_hex(name, bits):
    with open(os.path.join(CASE_DIRECTORY, name)) as handle:
        words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    words = np.array(words, dtype=np.int64)
    low = np.mod(words, 1 << bits)
    high = words >> bits
    sign = 1 << (bits - 1)
    return (low ^ sign) - sign, (high ^ sign) - sign


_tables = {}


def prach_table():
    """The committed table, so that the model and the testbench read the same samples."""
    if "prach" not in _tables:
        _tables["prach"] = read_hex("prach_table.hex", 16)
    return _tables["prach"]


def cos_table():
    if "cos" not in _tables:
        _tables["cos"] = read_hex("cos_table.hex", 16)[0]
    return _tables["cos"]


# Stimulus cases

CASES = {
    "workload": {
        "seq_offset": 1248, "words": (20000, 176000), "cp_rotate": 1,
        "antennas": [(0, 0, 2048, 0), (0, 418, 2048, 0), (0, 419, 2048, 0), (0, 420, 2048, 0),
                     (0, 838, 2048, 0), (0, -1, 0, 0), (0, -1, 0, 1), (0, -1, 0, 2)],
    },
    "fullscale": {
        "seq_offset": 1248, "words": (20000, 176000), "cp_rotate": 0,
        "antennas": [(2, 419, 0, 0), (1, -1, 0, 0), (3, -1, 0, 0), (2, 0, 0, 0),
                     (2, 838, 0, 0), (0, -1, 0, 0), (0, -1, 0, 0), (0, -1, 0, 0)],
    },
}


def tone(subcarrier, word, r):
    """Q1.14 cosine and sine of a subcarrier of the channel at carrier word."""
    f = np.mod((word + 2 * (subcarrier - 419)) * r, PHASE_MODULUS)
    quadrant = f // 49152
    g = np.mod(f, 49152)
    table = cos_table()
    near = table[g]
    far = table[49152 - g]
    cos = np.choose(quadrant, [near, -far, -near, far])
    sin = np.choose(quadrant, [far, near, -far, -near])
    return cos, sin


def stimulus(case, antenna, r):
    """Input (I, Q) of an antenna at frames r counted from the occasion start, for a case name or its settings."""
    config = CASES[case] if isinstance(case, str) else case
    mode, subcarrier, amplitude, shift_bits = config["antennas"][antenna]
    word = config["words"][0]
    r = np.asarray(r, dtype=np.int64)

    # Fixed patterns
    if mode == 1:
        return np.full(r.shape, -32768), np.full(r.shape, -32768)
    if mode == 3:
        even = np.mod(r, 2) == 0
        return np.where(even, 32767, -32768), np.where(even, -32768, 32767)
    if mode == 2:
        cos, sin = tone(subcarrier, word, r)
        return saturate((32767 * cos) >> 14, 16), saturate((32767 * sin) >> 14, 16)

    # Read the preamble table
    table_i, table_q = prach_table()
    index = np.mod(r - config["seq_offset"] + 4096 * antenna, SEQUENCE_LENGTH)
    zi = table_i[index] >> shift_bits
    zq = table_q[index] >> shift_bits

    # Rotate the cyclic prefix
    if config["cp_rotate"]:
        prefix = r < config["seq_offset"]
        zi, zq = np.where(prefix, -zq, zi), np.where(prefix, zi, zq)

    # Add the tone
    if subcarrier >= 0:
        cos, sin = tone(subcarrier, word, r)
        zi = zi + ((amplitude * cos) >> 14)
        zq = zq + ((amplitude * sin) >> 14)
    return saturate(zi, 16), saturate(zq, 16)


# Occasion

def occasion_frames(seq_offset):
    """Frames from the restart through the frame of the last captured output."""
    return output_frame(first_capture(seq_offset) + FFT_LENGTH - 1) + 1


def front_end(i, q, word):
    """Decimator outputs (I, Q) of one channel for input frames r = 0, 1, ..."""
    shifted_i, shifted_q = shift_stream(i, q, word)
    return decimate(shifted_i), decimate(shifted_q)


def transform(case):
    """FFT outputs [channel, antenna, bin] (real, imag) of an occasion."""
    config = CASES[case]
    r = np.arange(occasion_frames(config["seq_offset"]))

    # Build the input of every antenna
    inputs = [stimulus(case, antenna, r) for antenna in range(ANTENNAS)]
    i = np.stack([pair[0] for pair in inputs])
    q = np.stack([pair[1] for pair in inputs])

    # Shift, decimate, capture and transform each channel
    real = np.zeros((CHANNELS, ANTENNAS, FFT_LENGTH), np.int64)
    imag = np.zeros((CHANNELS, ANTENNAS, FFT_LENGTH), np.int64)
    for channel, word in enumerate(config["words"]):
        y_i, y_q = front_end(i, q, word)
        image_i = capture(y_i, config["seq_offset"])
        image_q = capture(y_q, config["seq_offset"])
        real[channel], imag[channel] = fft1024(image_i, image_q)
    return real, imag


def occasion(case):
    """Output samples spectra[channel][antenna][k] = (I, Q)."""
    return spectrum(*transform(case))


# Overload flags of an occasion
#
# Every output completed from frame 2,304 of an occasion on (HB2 output 24)
# depends only on the occasion's own samples, whatever came before its start.

SETTLED_FRAME = output_frame(23) + 1


def occasion_overloads(case, channels=1, extra=0):
    """Full-scale events [channel][antenna][stage] at frames r of an occasion and extra frames after it, from a clean start."""
    config = CASES[case]
    r = np.arange(occasion_frames(config["seq_offset"]) + extra)
    inputs = [stimulus(case, antenna, r) for antenna in range(ANTENNAS)]
    i = np.stack([pair[0] for pair in inputs])
    q = np.stack([pair[1] for pair in inputs])
    return overload_events(i, q, [0], [config["words"][:channels]], channels)


# Overload case
#
# Frames n count from the first processed frame after a core reset, and every
# frame carries all eight beats. The occasion starts on frame 1030, off the
# CIC's schedule, and every channel uses word 0. Antenna 0 overloads the
# shifter on even frames, antenna 1 the shifter and HB2, antennas 2 and 3 the
# CIC and HB1 in the transient after the start, and antenna 4 HB2 in two
# bursts. Antennas 5 to 7 never overload. Each checkpoint reads OVERLOAD as
# its frame starts and then clears it.

OVERLOAD_CASE = {
    "frames": 8900, "restart": 1030, "word": 0, "checkpoints": (3450, 5800, 6300, 8800),
    "stages": ({"shifter"}, {"shifter", "hb2"}, {"cic"}, {"hb1"}, {"hb2"}, set(), set(), set()),
}


def overload_stimulus():
    """Input I and Q [antenna, n] of the overload case."""
    frames = OVERLOAD_CASE["frames"]
    n = np.arange(frames)
    i = np.zeros((ANTENNAS, frames), np.int64)
    q = np.zeros((ANTENNAS, frames), np.int64)

    # Alternate the most negative and the most positive pair
    i[0] = np.where(n % 2 == 0, -32768, 32767)
    q[0] = i[0]

    # Hold the most negative pair
    i[1] = -32768
    q[1] = -32768

    # Set levels whose restart transient reaches full scale
    # The CIC level starts on frame 960, a multiple of 96, so that its
    # transient is the one of a level held from the reset and a start 70
    # frames later.
    i[2, 960:] = -6524
    i[3] = -17817

    # Drive HB2 past full scale in two bursts
    for first, last in ((3500, 4100), (6400, 7000)):
        i[4, first:last] = 30000

    # Keep the last three below full scale
    table_i, table_q = prach_table()
    i[5] = table_i[n]
    q[5] = table_q[n]
    i[6] = 20000
    q[6] = 5000
    return i, q


def overload_case_events(channels=1, detector=full_scale):
    i, q = overload_stimulus()
    words = [(OVERLOAD_CASE["word"],) * channels]
    return overload_events(i, q, [OVERLOAD_CASE["restart"]], words, channels, detector)


# Decimator outputs of a schedule
#
# Every HB2 output belongs to the schedule that was running on the frame that
# completes it. An output of the schedule that restarts on frame n0 has index
# m = (n - n0 - 95) / 96. Outputs of earlier schedules are never stored, even
# when they leave the decimator after the restart.

def antenna_outputs(i, q, count, phases, keep):
    """HB2 outputs (frames, I, Q) of one antenna, for its samples of the frames where keep is set.

    A frame that the antenna loses leaves its filter state as it was, while
    the decimation count and the shifter phase move on.
    """
    kept = np.nonzero(keep)[0]
    cos_table, sin_table = sincos_table()
    shifted_i, shifted_q = shift(np.asarray(i)[kept], np.asarray(q)[kept], cos_table[phases[kept]], sin_table[phases[kept]])
    kept_count = count[kept]

    # Decimate the kept samples by their own tags
    dumps, v_i = cic_dumps(shifted_i, kept_count)
    _, v_q = cic_dumps(shifted_q, kept_count)
    hb1_odd = np.isin(kept_count[dumps], (47, 95))
    hb1_frames = kept[dumps][hb1_odd]
    hb2_odd = count[hb1_frames] == 95
    u_i = halfband_lines(v_i, hb1_odd, HB1_TAPS, 17, 20)
    u_q = halfband_lines(v_q, hb1_odd, HB1_TAPS, 17, 20)
    y_i = halfband_lines(u_i, hb2_odd, HB2_TAPS, 18, 18)
    y_q = halfband_lines(u_q, hb2_odd, HB2_TAPS, 18, 18)
    return hb1_frames[hb2_odd], y_i, y_q


def schedule_outputs(i, q, restart, word, lost=()):
    """Outputs y[antenna, m] (I, Q) of the schedule restarting on frame restart, and the outputs present.

    i and q are [antenna, n] for frames n = 0, 1, ... after a core reset, and
    lost lists (frame, antenna) pairs whose beat is discarded.
    """
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    antennas, frames = i.shape
    count = decimation_counts(frames, [restart])
    phases = frame_phases(frames, [restart], [word])
    length = (frames - restart) // DECIMATION
    y_i = np.zeros((antennas, length), np.int64)
    y_q = np.zeros((antennas, length), np.int64)
    present = np.zeros((antennas, length), bool)
    for antenna in range(antennas):
        keep = np.ones(frames, bool)
        for frame, lost_antenna in lost:
            if lost_antenna == antenna:
                keep[frame] = False
        output_frames, out_i, out_q = antenna_outputs(i[antenna], q[antenna], count, phases, keep)
        own = output_frames >= restart
        m = (output_frames[own] - restart - (DECIMATION - 1)) // DECIMATION
        y_i[antenna, m] = out_i[own]
        y_q[antenna, m] = out_q[own]
        present[antenna, m] = True
    return y_i, y_q, present


def schedule_spectra(i, q, restart, words, seq_offset, lost=()):
    """Output samples [channel, antenna, k, (I, Q)] of an occasion accepted on frame restart."""
    spectra = []
    for word in words:
        y_i, y_q, present = schedule_outputs(i, q, restart, word, lost)
        real, imag = fft1024(capture(y_i, seq_offset, present), capture(y_q, seq_offset, present))
        spectra.append(spectrum(real, imag))
    return np.stack(spectra)


# Noise stimulus
#
# Each beat is a hash of its frame n and antenna, so the testbench computes
# the same samples without a table. I and Q are uniform in -9,000 to 9,000.

NOISE_LEVEL = 9000


def noise_hash(value):
    mask = (1 << 32) - 1
    x = np.asarray(value, dtype=np.uint64) & mask
    x = (x * 0x9E3779B9) & mask
    x ^= x >> np.uint64(16)
    x = (x * 0x85EBCA6B) & mask
    x ^= x >> np.uint64(13)
    x = (x * 0xC2B2AE35) & mask
    x ^= x >> np.uint64(16)
    return x


def noise_stimulus(frames):
    """Input I and Q [antenna, n] of the noise source for frames n = 0, 1, ... after a core reset."""
    n = np.arange(frames, dtype=np.uint64)
    index = 8 * n[None, :] + np.arange(ANTENNAS, dtype=np.uint64)[:, None] + np.uint64(1)
    x = noise_hash(index)
    span = 2 * NOISE_LEVEL + 1
    i = (x & np.uint64(0xFFFF)).astype(np.int64) % span - NOISE_LEVEL
    q = (x >> np.uint64(16)).astype(np.int64) % span - NOISE_LEVEL
    return i, q


# Occasion on a new schedule
#
# The noise source runs from the core reset. The occasion is accepted on
# frame 4,361, 43 frames after frame 4,318 completes HB2 output 44 of the
# schedule that the reset started, and m0 is 44 too.

SCHEDULE_CASE = {"seq_offset": 3168, "restart": 4361, "words": (20000, 176000)}


def schedule_occasion():
    case = SCHEDULE_CASE
    frames = case["restart"] + occasion_frames(case["seq_offset"])
    i, q = noise_stimulus(frames)
    return schedule_spectra(i, q, case["restart"], case["words"], case["seq_offset"])


# Occasion with a lost beat at output m0
#
# The workload stimulus with SEQ_OFFSET 1,632 (m0 = 28) from an occasion
# start on frame r = 0. On frame 2,783, which completes output 28, the
# eighth beat carries tag 1, so antenna 7 loses that frame, stores zero at
# s = 0 and outputs 29 to 1,051 at s = 1 to 1,023. The input is zero before
# the occasion start, so the filter state there equals that of frame 0 after
# a core reset. This matters because the comb over the 48-frame interval
# after the lost beat carries the integrators' whole history.

LOSS_CASE = {"seq_offset": 1632, "lost": ((output_frame(28), 7),)}


def loss_stimulus(frames, seq_offset=LOSS_CASE["seq_offset"]):
    config = dict(CASES["workload"], seq_offset=seq_offset)
    r = np.arange(frames)
    inputs = [stimulus(config, antenna, r) for antenna in range(ANTENNAS)]
    return np.stack([pair[0] for pair in inputs]), np.stack([pair[1] for pair in inputs])


def loss_occasion():
    case = LOSS_CASE
    frames = occasion_frames(case["seq_offset"])
    i, q = loss_stimulus(frames)
    return schedule_spectra(i, q, 0, CASES["workload"]["words"], case["seq_offset"], case["lost"])


# Occasions whose antenna 7 loses a long run of frames
#
# Both use the workload stimulus from an occasion start on frame r = 0, and
# antenna 7 loses every frame from the first to the last of the range. In
# the gap case (m0 = 25) it lacks outputs 661 to 860, stored samples 636 to
# 835. In the dead case (m0 = 27) the loss lasts 22,400 frames past the last
# sequence sample, so antenna 7 lacks every output from 520 on and stores
# zeros from s = 493. Both runs start and end on the same count modulo 24,
# so every CIC interval of antenna 7 spans 24 kept frames and its outputs do
# not depend on the input before the occasion start.

GAP_CASE = {"seq_offset": 1344, "lost_frames": (63484, 82683)}
DEAD_CASE = {"seq_offset": 1536, "lost_frames": (49990, 1536 + SEQUENCE_LENGTH - 1 + 22400)}


def range_occasion(case, lead_i=None, lead_q=None):
    """Output samples of a case with a lost range, after optional input frames ahead of the start."""
    seq_offset = case["seq_offset"]
    frames = occasion_frames(seq_offset)
    i, q = loss_stimulus(frames, seq_offset)
    lead = 0
    if lead_i is not None:
        lead = lead_i.shape[-1]
        i = np.concatenate([lead_i, i], axis=-1)
        q = np.concatenate([lead_q, q], axis=-1)
    first, last = case["lost_frames"]
    lost = [(lead + r, 7) for r in range(first, min(last, frames - 1) + 1)]
    return schedule_spectra(i, q, lead, CASES["workload"]["words"], seq_offset, lost)


def gap_occasion():
    return range_occasion(GAP_CASE)


def dead_occasion():
    return range_occasion(DEAD_CASE)
