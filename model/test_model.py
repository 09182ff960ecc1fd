#!/usr/bin/env python3
# Reference model tests

import functools
import math
import os
import sys
import unittest
import unittest.mock

import numpy as np

import filter_design
import gen_cases
import prach_model as model

TOLERANCE = 3


# Shared runs

@functools.lru_cache(maxsize=None)
def workload_transform():
    return model.transform("workload")


@functools.lru_cache(maxsize=None)
def fullscale_transform():
    return model.transform("fullscale")


@functools.lru_cache(maxsize=None)
def fullscale_shifted():
    r = np.arange(model.occasion_frames(1248))
    i, q = np.stack([model.stimulus("fullscale", antenna, r) for antenna in range(model.ANTENNAS)], axis=1)
    return model.shift_stream(i, q, 20000)[0]


@functools.lru_cache(maxsize=None)
def overload_case():
    return model.overload_case_events()


def float_capture(i, q, word, seq_offset, lead):
    """Captured samples of an ideal linear decimator whose window leads the sequence by lead."""
    shifted_i, shifted_q = model.shift_stream(i, q, word)
    impulse = filter_design.chain_impulse(model.HB1_TAPS, model.HB2_TAPS) / 2.0 ** 52
    output = np.convolve(shifted_i + 1j * shifted_q, impulse)
    return output[seq_offset + 96 * np.arange(model.FFT_LENGTH) - lead + model.DELAY]


def bit_reversed(samples):
    image = np.empty_like(samples)
    image[..., model.BITREVERSE] = samples
    return image


def wrap(x, bits):
    return np.mod(x + (1 << (bits - 1)), 1 << bits) - (1 << (bits - 1))


# Checks, each returning (passed, figure)

def check_cordic(sincos):
    p = np.arange(model.PHASE_MODULUS)
    cos, sin = sincos(p)
    angle = 2 * np.pi * p / model.PHASE_MODULUS
    error = max(np.abs(cos - 131071 * np.cos(angle)).max(), np.abs(sin - 131071 * np.sin(angle)).max())
    return error <= 2, "largest error %.2f LSB over all %d phases" % (error, len(p))


def check_phase(accumulate):
    r = np.arange(model.SEQUENCE_LENGTH + 1)
    passed = True
    final = []
    for word in model.CASES["workload"]["words"]:
        phases = accumulate(word, len(r))
        passed &= np.array_equal(phases, model.phase(word, r)) and phases[-1] == phases[0]
        final.append("%d" % phases[-1])
    return passed, "phase after %d frames %s" % (model.SEQUENCE_LENGTH, ", ".join(final))


def check_response(h1, h2):
    droop = filter_design.passband_droop(h1, h2)
    rejection, frequency = filter_design.worst_alias(h1, h2)
    figure = "droop %.2f dB, alias rejection %.1f dB at %.3f MHz" % (droop, rejection, frequency / 1e6)
    return droop <= 1 and rejection >= 60, figure


def check_delay(h1, h2):
    impulse = filter_design.chain_impulse(h1, h2)
    centroid = (np.arange(len(impulse)) * impulse).sum() / impulse.sum()

    # Pass an impulse timed for output 40 through the integer chain
    x = np.zeros(model.output_frame(60), np.int64)
    x[model.output_time(40)] = 100000
    y = model.halfband(model.halfband(model.cic(x), h1, 17, 20), h2, 18, 18)

    passed = centroid == model.DELAY and impulse.argmax() == model.DELAY and y.argmax() == 40
    return passed, "centroid %.1f, peak %d, integer chain peak at output %d" % (
        centroid, impulse.argmax(), y.argmax())


def check_history(first_output):
    rng = np.random.default_rng(7)
    x = rng.integers(-(1 << 17), 1 << 17, (model.ANTENNAS, model.output_frame(40) + 1))
    state = {
        "integrators": rng.integers(0, model.CIC_MODULUS, (model.ANTENNAS, 4)),
        "combs": rng.integers(0, model.CIC_MODULUS, (model.ANTENNAS, 4)),
        "hb1": rng.integers(-(1 << 19), 1 << 19, (model.ANTENNAS, 10)),
        "hb2": rng.integers(-(1 << 19), 1 << 19, (model.ANTENNAS, 42)),
    }
    clean = model.decimate(x)
    random = model.decimate(x, state)
    differ = np.nonzero((clean != random).any(axis=0))[0]
    passed = np.array_equal(clean[:, first_output:], random[:, first_output:])
    return passed, "outputs %s changed by the history, compared from %d on" % (
        "%d to %d" % (differ.min(), differ.max()) if differ.size else "none", first_output)


def check_fft_tone(placement, bins=(1, 5, 100, 419, 511, 1000)):
    s = np.arange(model.FFT_LENGTH)
    worst = 0
    peaks = []
    for b in bins:
        angle = 2 * np.pi * b * s / model.FFT_LENGTH
        real = np.floor(100000 * np.cos(angle) + 0.5).astype(np.int64)
        imag = np.floor(100000 * np.sin(angle) + 0.5).astype(np.int64)
        x_real, x_imag = model.fft1024(placement(real), placement(imag))
        peaks.append(int(np.hypot(x_real, x_imag).argmax()))
        reference = np.fft.fft(real + 1j * imag) / model.FFT_LENGTH
        worst = max(worst, np.abs(x_real - reference.real).max(), np.abs(x_imag - reference.imag).max())
    passed = peaks == list(bins) and worst <= TOLERANCE
    return passed, "peaks at %s, largest error %.2f LSB" % (peaks, worst)


def check_bin_order(spectra):
    expected = [sc for _, sc, _, _ in model.CASES["workload"]["antennas"][:5]]
    peaks = [int(np.hypot(spectra[0, a, :, 0], spectra[0, a, :, 1]).argmax()) for a in range(5)]
    return peaks == expected, "tones at %s peak at %s" % (expected, peaks)


def check_burst(lead):
    seq_offset = 1248
    word = 20000
    r = np.arange(model.occasion_frames(seq_offset))

    # Gate a subcarrier 300 tone to the sequence window
    cos, sin = model.tone(300, word, r)
    inside = (r >= seq_offset) & (r < seq_offset + model.SEQUENCE_LENGTH)
    i = np.where(inside, (8000 * cos) >> 14, 0)
    q = np.where(inside, (8000 * sin) >> 14, 0)

    y_i, y_q = model.front_end(i, q, word)
    x_real, x_imag = model.fft1024(model.capture(y_i, seq_offset), model.capture(y_q, seq_offset))
    expected = np.fft.fft(float_capture(i, q, word, seq_offset, lead)) / model.FFT_LENGTH
    error = max(np.abs(x_real - expected.real).max(), np.abs(x_imag - expected.imag).max())
    peak = int(np.hypot(x_real, x_imag).argmax())
    passed = error <= TOLERANCE and peak == model.BIN_ORDER[300]
    return passed, "peak in bin %d, largest error %.2f LSB" % (peak, error)


def check_prefix(lead):
    seq_offset = 1248
    word = 20000
    r = np.arange(model.occasion_frames(seq_offset))
    first = model.first_capture(seq_offset)

    # Undo the workload's prefix rotation on antenna 5
    rotated_i, rotated_q = model.stimulus("workload", 5, r)
    plain_i = np.where(r < seq_offset, rotated_q, rotated_i)
    plain_q = np.where(r < seq_offset, -rotated_i, rotated_q)

    rotated = model.front_end(rotated_i, rotated_q, word)
    plain = model.front_end(plain_i, plain_q, word)
    change = [(a - b)[first:first + model.FFT_LENGTH] for a, b in zip(rotated, plain)]
    expected = (float_capture(rotated_i, rotated_q, word, seq_offset, lead)
                - float_capture(plain_i, plain_q, word, seq_offset, lead))
    error = max(np.abs(change[0] - expected.real).max(), np.abs(change[1] - expected.imag).max())
    changed = np.nonzero(change[0] | change[1])[0]
    passed = error <= TOLERANCE and changed.max() <= 12
    return passed, "stored samples %d to %d changed, largest error %.2f LSB" % (
        changed.min(), changed.max(), error)


def check_saturation(stages):
    passed = True
    clamped = 0
    figures = []
    for values, unclamped, bits in stages:
        limit = 1 << (bits - 1)
        over = int(((unclamped >= limit) | (unclamped < -limit)).sum())
        passed &= np.array_equal(values, np.clip(unclamped, -limit, limit - 1))
        clamped += over
        figures.append("%d of %d clamped at %d bits" % (over, unclamped.size, bits))
    return passed and clamped > 0, ", ".join(figures)


def check_expected(spectra):
    passed = True
    figures = []
    for case, values in spectra.items():
        with open(os.path.join(model.CASE_DIRECTORY, "%s_expected.hex" % case)) as handle:
            lines = [line.strip() for line in handle if not line.startswith("//")]
        flat = values.reshape(-1, 2)
        generated = ["%08x" % word for word in gen_cases.pack(flat[:, 0], flat[:, 1])]
        mismatches = sum(a != b for a, b in zip(lines, generated)) + abs(len(lines) - len(generated))
        passed &= mismatches == 0
        figures.append("%s %d of %d lines differ" % (case, mismatches, len(lines)))
    return passed, ", ".join(figures)


def check_trace(trace):
    rng = np.random.default_rng(11)
    word = 20000
    frames = model.output_frame(40) + 1
    i = rng.integers(-(1 << 15), 1 << 15, (model.ANTENNAS, 1001 + frames))
    q = rng.integers(-(1 << 15), 1 << 15, (model.ANTENNAS, 1001 + frames))

    # Restart on frame 0 and compare with the occasion model
    clean = trace(i[:, :frames], q[:, :frames], [0], [word])
    shifted_i, shifted_q = model.shift_stream(i[:, :frames], q[:, :frames], word)
    v = model.cic(shifted_i)
    u = model.hb1(v)
    same = (np.array_equal(clean["shifter"].i, shifted_i) and np.array_equal(clean["cic"].i, v)
            and np.array_equal(clean["hb1"].i, u) and np.array_equal(clean["hb2"].i, model.hb2(u))
            and np.array_equal(clean["hb2"].q, model.decimate(shifted_q)))

    # Run from the reset without a restart
    free = trace(i[:, :frames], q[:, :frames])
    first_dump = int(free["cic"].frames[0]) if free["cic"].frames.size else -1
    first_output = int(free["hb2"].frames[0]) if free["hb2"].frames.size else -1

    # Restart off the schedule and compare the settled outputs
    late = trace(i, q, [1001], [word])
    after = late["hb2"].frames >= 1001
    settled = model.decimate(model.shift_stream(i[:, 1001:], q[:, 1001:], word)[0])
    differ = np.nonzero((late["hb2"].i[:, after] != settled).any(axis=0))[0]
    passed = (same and first_dump == 22 and first_output == 94
              and np.array_equal(late["hb2"].i[:, after][:, 24:], settled[:, 24:]) and differ.max() == 23)
    return passed, "restart on frame 0 %s, first dump %d and first output %d after the reset, outputs up to %d changed by a start on frame 1001" % (
        "matches" if same else "differs", first_dump, first_output, differ.max())


def check_overload(events):
    passed = True
    figures = []
    for antenna, intended in enumerate(model.OVERLOAD_CASE["stages"]):
        reached = [stage for stage, frames in zip(model.STAGES, events[0][antenna]) if len(frames)]
        passed &= set(reached) == intended
        if reached:
            figures.append("%d: %s" % (antenna, ", ".join("%s from %d" % (stage, frames[0]) for stage, frames in
                                                          zip(model.STAGES, events[0][antenna]) if len(frames))))
    words = gen_cases.checkpoint_words(events, model.OVERLOAD_CASE["checkpoints"])
    passed &= words == [0x0F, 0x13, 0x03, 0x13]
    return passed, "%s; checkpoints %s" % ("; ".join(figures), " ".join("%02x" % word for word in words))


def check_tone_flags(case):
    r = np.arange(model.occasion_frames(1248))
    i, q = np.stack([model.stimulus(case, antenna, r) for antenna in range(model.ANTENNAS)], axis=1)
    trace = model.channel_trace(i, q, [0], [model.CASES[case]["words"][0]])
    events = model.overload_events(i, q, [0], [model.CASES[case]["words"][:1]])
    reached = [{stage for stage, frames in zip(model.STAGES, per_stage) if np.any(frames >= model.SETTLED_FRAME)}
               for per_stage in events[0]]

    # Bound the CIC and HB1 away from full scale in steady state
    peaks = []
    for stage in ("cic", "hb1"):
        settled = trace[stage].frames >= model.SETTLED_FRAME
        peaks.append(max(np.abs(trace[stage].i[:, settled]).max(), np.abs(trace[stage].q[:, settled]).max()))
    expected = [{"shifter", "hb2"}, {"shifter"}, {"shifter"}, {"shifter", "hb2"}, {"shifter", "hb2"}, set(), set(), set()]
    passed = reached == expected and peaks[0] <= 331776 and peaks[1] <= 408220
    return passed, "antennas reach %s, CIC peak %d, HB1 peak %d" % (
        " ".join("%d:%s" % (a, "+".join(s for s in model.STAGES if s in stages)) for a, stages in enumerate(reached) if stages) or "nothing",
        peaks[0], peaks[1])


def check_transients(off_schedule, on_schedule):
    table_i, table_q = model.prach_table()
    rows = 30 * model.ANTENNAS
    flagged = {}
    peaks = {}
    for start in list(off_schedule) + list(on_schedule):
        frames = start + model.SETTLED_FRAME
        index = np.mod(409 * np.arange(rows)[:, None] + np.arange(frames)[None, :], model.SEQUENCE_LENGTH)
        trace = model.channel_trace(table_i[index], table_q[index], [start], [20000])
        overloads = model.stage_overloads(trace)
        after = [overloads[stage][:, trace[stage].frames >= start].any(axis=1) for stage in model.STAGES]
        flagged[start] = int(np.any(after, axis=0).sum())
        late = trace["cic"].frames >= start
        peaks[start] = max(np.abs(trace["cic"].i[:, late]).max(), np.abs(trace["cic"].q[:, late]).max())
    off = sum(flagged[start] for start in off_schedule)
    on = sum(flagged[start] for start in on_schedule)
    passed = off > 0 and on == 0 and max(peaks[start] for start in on_schedule) <= 331776
    return passed, "%d of %d antenna starts off the schedule set a flag, %d of %d on it (CIC peak %d off, %d on)" % (
        off, rows * len(off_schedule), on, rows * len(on_schedule),
        max(peaks[start] for start in off_schedule), max(peaks[start] for start in on_schedule))


def check_overload_files(generated):
    passed = True
    figures = []
    for name, words in generated.items():
        with open(os.path.join(model.CASE_DIRECTORY, name)) as handle:
            lines = [line.strip() for line in handle if not line.startswith("//")]
        written = ["%08x" % word for word in words]
        mismatches = sum(a != b for a, b in zip(lines, written)) + abs(len(lines) - len(written))
        passed &= mismatches == 0
        figures.append("%s %d of %d lines differ" % (name, mismatches, len(lines)))
    return passed, ", ".join(figures)


# Inputs the checks must reject

def wrong_gain_sincos(p):
    cos, sin = model.sincos(p)
    return cos * 131080 // 131071, sin * 131080 // 131071


def float_phases(word, count):
    steps = np.full(count, word / model.PHASE_MODULUS, dtype=np.float32)
    turns = np.mod(np.cumsum(steps, dtype=np.float32) - steps[0], 1)
    return np.mod(np.floor(turns * model.PHASE_MODULUS + 0.5).astype(np.int64), model.PHASE_MODULUS)


def reset_count_trace(i, q, restarts=(), words=()):
    """The trace with frame n counted as n, not n + 1, after the reset."""
    counts = model.decimation_counts
    with unittest.mock.patch.object(model, "decimation_counts",
                                    lambda frames, starts=(): np.mod(counts(frames, starts) - (np.arange(frames) < min(starts, default=frames)), 96)):
        return model.channel_trace(i, q, restarts, words)


def positive_full_scale(values, bits):
    return np.asarray(values) == (1 << (bits - 1)) - 1


def integer_phases(word, count):
    phases = []
    accumulator = 0
    for _ in range(count):
        phases.append(accumulator)
        accumulator += word
        if accumulator >= model.PHASE_MODULUS:
            accumulator -= model.PHASE_MODULUS
    return np.array(phases)


def shifting_capture(y, seq_offset, present):
    """Capture by the first 1,024 present outputs from m0 on, for the bad-input test of the capture rule."""
    first = model.first_capture(seq_offset)
    stored = []
    for row, mark in zip(y, present):
        taken = np.nonzero(mark[first:])[0][:model.FFT_LENGTH] + first
        stored.append(row[taken])
    return bit_reversed(np.stack(stored))


def check_capture_rule(capture):
    y = np.arange(1, 2 * 1200 + 1).reshape(2, 1200)
    first = model.first_capture(1632)

    # Every output present gives the plain window
    plain = capture(y, 1632, np.ones(y.shape, bool))
    window = np.array_equal(plain, bit_reversed(y[:, first:first + model.FFT_LENGTH]))

    # Lack m0 and m0 + 1023 on antenna 0, m0 + 5 and outputs outside the window on antenna 1
    present = np.ones(y.shape, bool)
    present[0, [first, first + 1023]] = False
    present[1, first + 5] = False
    present[1, :first] = False
    present[1, first + 1025:] = False
    lossy = capture(y, 1632, present)
    samples = y[:, first:first + model.FFT_LENGTH].copy()
    samples[0, [0, 1023]] = 0
    samples[1, 5] = 0
    kept = np.array_equal(lossy, bit_reversed(samples))
    return window and kept, "full window %s, lacking outputs %s" % (
        "plain" if window else "differs", "leave zeros in their own places" if kept else "stored wrongly")


def check_lost_range(case):
    """Outputs that antenna 7 lacks in a case with a lost range, and their independence of earlier input."""
    seq_offset = case["seq_offset"]
    first, last = case["lost_frames"]
    frames = model.occasion_frames(seq_offset)
    i, q = model.loss_stimulus(frames, seq_offset)
    lost = [(r, 7) for r in range(first, min(last, frames - 1) + 1)]
    _, _, present = model.schedule_outputs(i, q, 0, 20000, lost)
    antennas, lacking = np.nonzero(~present)
    m = np.arange(present.shape[1])
    expected = m[(model.output_frame(m) >= first) & (model.output_frame(m) <= last)]
    located = set(antennas.tolist()) == {7} and np.array_equal(lacking, expected)

    # Put noise ahead of the start, off the CIC schedule
    rng = np.random.default_rng(3)
    lead_i = rng.integers(-9000, 9001, (model.ANTENNAS, 4321))
    lead_q = rng.integers(-9000, 9001, (model.ANTENNAS, 4321))
    alone = np.array_equal(model.range_occasion(case), model.range_occasion(case, lead_i, lead_q))
    window = lacking[(lacking >= model.first_capture(seq_offset))] - model.first_capture(seq_offset)
    return located and alone, "antenna 7 lacks outputs %d to %d (stored samples %d to %d), spectra %s by earlier input" % (
        lacking.min(), lacking.max(), window.min(), min(window.max(), model.FFT_LENGTH - 1),
        "unchanged" if alone else "changed")


def check_schedule(outputs):
    rng = np.random.default_rng(5)
    restart = 4361
    frames = restart + model.output_frame(60) + 1
    i = rng.integers(-9000, 9001, (model.ANTENNAS, frames))
    q = rng.integers(-9000, 9001, (model.ANTENNAS, frames))

    # Match the trace on the new schedule and drop the outputs of the reset schedule
    trace = model.channel_trace(i, q, [restart], [20000])
    own = trace["hb2"].frames >= restart
    y_i, _, present = outputs(i, q, restart, 20000)
    same = present.all() and np.array_equal(y_i[:, :own.sum()], trace["hb2"].i[:, own])
    late = int(trace["hb2"].frames[~own][-1])

    # Lose the frame of output 28 on antenna 7
    lost_frame = restart + model.output_frame(28)
    lossy_i, _, lossy_present = outputs(i, q, restart, 20000, [(lost_frame, 7)])
    missing = [int(m) for m in np.nonzero(~lossy_present[:, :60].astype(bool))[1]]
    others = np.array_equal(lossy_i[:7], y_i[:7]) and np.array_equal(lossy_i[7, :28], y_i[7, :28])
    changed = not np.array_equal(lossy_i[7, 29:60], y_i[7, 29:60])
    passed = same and missing == [28] and others and changed
    return passed, "new schedule %s, last reset-schedule output on frame %d left out, antenna 7 lacks outputs %s" % (
        "matches the trace" if same else "differs", late, missing)


def unwrapped_dumps(x, count):
    """CIC dumps from exact integers that never wrap, for the bad-input test of the lost dump."""
    value = np.asarray(x).astype(object)
    for _ in range(model.CIC_ORDER):
        value = np.cumsum(value)
    value = value[np.mod(count, model.CIC_RATIO) == model.CIC_RATIO - 1]
    for _ in range(model.CIC_ORDER):
        value = value - np.concatenate([[0], value[:-1]])
    rounded = np.array([(int(v) + (1 << 16)) >> 17 for v in value])
    return None, model.saturate(rounded, 20)


def check_lost_dump(dumps):
    rng = np.random.default_rng(9)
    frames = model.output_frame(30) + 1
    x = rng.integers(-(1 << 17), 1 << 17, frames)
    count = model.decimation_counts(frames, [0])
    keep = np.ones(frames, bool)
    keep[model.output_frame(28)] = False
    kept = np.nonzero(keep)[0]

    # Step the CIC sample by sample over the kept frames
    state = model.CicState()
    reference = []
    for n in kept:
        output = model.cic_step(state, int(x[n]), count[n] % model.CIC_RATIO == model.CIC_RATIO - 1)
        if output is not None:
            reference.append(output)
    _, values = dumps(x[kept], count[kept])
    differ = [k for k, (a, b) in enumerate(zip(values.tolist(), reference)) if a != b]
    passed = len(values) == len(reference) == 4 * 31 - 1 and not differ
    return passed, "%d dumps, the one after the lost frame %d, %s" % (
        len(reference), reference[4 * 28 + 3], "every dump equals the 37-bit steps" if not differ else
        "dumps %s differ from the 37-bit steps" % differ[:4])


def check_loss_history(outputs):
    rng = np.random.default_rng(7)
    lead = 37
    frames = lead + model.output_frame(60) + 1
    i = rng.integers(-9000, 9001, (model.ANTENNAS, frames))
    q = rng.integers(-9000, 9001, (model.ANTENNAS, frames))
    lost = model.output_frame(28)

    # Zeros before the restart give the outputs of a restart on frame 0
    quiet_i = i.copy()
    quiet_q = q.copy()
    quiet_i[:, :lead] = 0
    quiet_q[:, :lead] = 0
    quiet, _, _ = outputs(quiet_i, quiet_q, lead, 20000, [(lead + lost, 7)])
    first, _, _ = outputs(i[:, lead:], q[:, lead:], 0, 20000, [(lost, 7)])
    same = np.array_equal(quiet, first)

    # Earlier input reaches antenna 7 through the dump after its lost beat
    noisy, _, _ = outputs(i, q, lead, 20000, [(lead + lost, 7)])
    settled = np.array_equal(noisy[:7, 24:], first[:7, 24:]) and np.array_equal(noisy[7, 24:28], first[7, 24:28])
    reached = np.nonzero(noisy[7, 29:60] != first[7, 29:60])[0] + 29
    passed = same and settled and len(reached) > 0
    return passed, "zeros before the restart %s, earlier input changes antenna 7 outputs %s only" % (
        "match a restart on frame 0" if same else "differ from a restart on frame 0",
        "%d to %d" % (reached[0], reached[-1]) if len(reached) else "none")


class ModelTest(unittest.TestCase):
    def report(self, name, result):
        passed, figure = result
        print("%-14s %s: %s" % (name, "pass" if passed else "FAIL", figure), flush=True)
        self.assertTrue(passed, figure)

    def test_01_cordic(self):
        angles = [math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 12582912 + 0.5) for i in range(18)]
        self.assertEqual(angles, model.CORDIC_ANGLES)
        self.report("cordic", check_cordic(model.sincos))

    def test_02_phase(self):
        self.report("phase", check_phase(integer_phases))

    def test_03_response(self):
        self.report("response", check_response(model.HB1_TAPS, model.HB2_TAPS))

    def test_04_delay(self):
        self.report("group delay", check_delay(model.HB1_TAPS, model.HB2_TAPS))

    def test_05_least_offset(self):
        self.assertEqual(model.MINIMUM_OFFSET, model.DECIMATION * (24 - 11))
        self.report("least offset", check_history(24))

    def test_06_fft_tone(self):
        self.report("fft tone", check_fft_tone(bit_reversed))

    def test_07_bin_order(self):
        self.report("bin order", check_bin_order(model.spectrum(*workload_transform())))

    def test_08_burst(self):
        self.report("tone burst", check_burst(23))

    def test_09_prefix(self):
        self.report("prefix", check_prefix(23))

    def test_10_saturation(self):
        shifted_i = fullscale_shifted()

        # Compare the wrapping CIC with an exact convolution that never wraps
        exact = np.stack([np.convolve(x, filter_design.cic_impulse())[23:len(x):24] for x in shifted_i])
        v = model.round_half_up(exact, 17)
        self.assertTrue(np.array_equal(v, model.cic(shifted_i)), "CIC output differs from convolution")

        # Clamp the decimator output and the output rounding
        y_unclamped = model.halfband(model.hb1(v), model.HB2_TAPS, 18, 64)
        real, _ = fullscale_transform()
        out_unclamped = model.round_half_up(real[..., model.BIN_ORDER], 2)
        stages = [(model.hb2(model.hb1(v)), y_unclamped, 18),
                  (model.spectrum(*fullscale_transform())[..., 0], out_unclamped, 16)]
        self.report("saturation", check_saturation(stages))

    def test_11_case_files(self):
        self.assertTrue(np.array_equal(np.stack(model.make_prach_table()), np.stack(model.prach_table())),
                        "prach_table.hex differs from a fresh table")
        self.assertTrue(np.array_equal(model.make_cos_table(), model.cos_table()),
                        "cos_table.hex differs from a fresh table")
        spectra = {"workload": model.spectrum(*workload_transform()),
                   "fullscale": model.spectrum(*fullscale_transform())}
        self.report("case files", check_expected(spectra))

    def test_12_trace(self):
        self.report("trace", check_trace(model.channel_trace))

    def test_13_overload(self):
        self.report("overload", check_overload(overload_case()))

    def test_14_tone_flags(self):
        self.report("tone flags", check_tone_flags("fullscale"))

    def test_15_overload_files(self):
        table_i, table_q = model.overload_stimulus()
        generated = {"overload_table.hex": gen_cases.pack(table_i.T.reshape(-1), table_q.T.reshape(-1)),
                     "overload_expected.hex": gen_cases.overload_case_words()}
        for case in model.CASES:
            generated["%s_overload.hex" % case] = gen_cases.occasion_overload_words(case)
        self.report("overload files", check_overload_files(generated))

    def test_16_transients(self):
        self.report("transients", check_transients(range(2000, 2014), (2015, 2039)))

    def test_18_capture_rule(self):
        self.report("capture rule", check_capture_rule(model.capture))

    def test_19_schedule(self):
        self.report("schedule", check_schedule(model.schedule_outputs))

    def test_20_lost_dump(self):
        self.report("lost dump", check_lost_dump(model.cic_dumps))

    def test_21_loss_history(self):
        self.report("loss history", check_loss_history(model.schedule_outputs))

    def test_22_gap(self):
        self.report("gap", check_lost_range(model.GAP_CASE))

    def test_23_dead(self):
        self.report("dead", check_lost_range(model.DEAD_CASE))

    def test_24_loss_files(self):
        spectra = {"loss": model.loss_occasion(), "gap": model.gap_occasion(), "dead": model.dead_occasion()}
        self.report("loss files", check_expected(spectra))

    def test_17_bad_inputs(self):
        real, imag = workload_transform()
        wrong_order = model.spectrum(real, imag, order=np.arange(model.SUBCARRIERS))
        u = model.hb1(model.cic(fullscale_shifted()))
        y_unclamped = model.halfband(u, model.HB2_TAPS, 18, 64)
        bad = [
            ("cordic", check_cordic(wrong_gain_sincos)),
            ("phase", check_phase(float_phases)),
            ("response", check_response(model.HB1_TAPS, model.HB1_TAPS)),
            ("group delay", check_delay(model.HB1_TAPS, model.HB2_TAPS[2:])),
            ("least offset", check_history(23)),
            ("fft tone", check_fft_tone(lambda x: x)),
            ("bin order", check_bin_order(wrong_order)),
            ("tone burst", check_burst(0)),
            ("prefix", check_prefix(0)),
            ("saturation", check_saturation([(wrap(y_unclamped, 18), y_unclamped, 18)])),
            ("case files", check_expected({"workload": wrong_order})),
            ("trace", check_trace(reset_count_trace)),
            ("overload", check_overload(model.overload_case_events(detector=positive_full_scale))),
            ("tone flags", check_tone_flags("workload")),
            ("overload files", check_overload_files({"overload_expected.hex": gen_cases.overload_case_words()[::-1]})),
            ("transients", check_transients((2039,), (2015,))),
            ("capture rule", check_capture_rule(lambda y, offset, present: model.capture(y, offset))),
            ("capture rule", check_capture_rule(shifting_capture)),
            ("schedule", check_schedule(lambda i, q, restart, word, lost=():
                                        model.schedule_outputs(i, q, restart, word))),
            ("lost dump", check_lost_dump(unwrapped_dumps)),
            ("loss history", check_loss_history(lambda i, q, restart, word, lost:
                                                model.schedule_outputs(i[:, restart:], q[:, restart:], 0, word,
                                                                       [(frame - restart, antenna) for frame, antenna in lost]))),
            ("gap", check_lost_range(dict(model.GAP_CASE, lost_frames=(63485, 82683)))),
            ("dead", check_lost_range(dict(model.DEAD_CASE, lost_frames=(49990, 99000)))),
            ("loss files", check_expected({"gap": model.dead_occasion()})),
        ]
        missed = [name for name, (passed, _) in bad if passed]
        print("%-14s %s: %d of %d checks reject their bad input%s" % (
            "bad inputs", "FAIL" if missed else "pass", len(bad) - len(missed), len(bad),
            ", missed: " + ", ".join(missed) if missed else ""), flush=True)
        self.assertEqual(missed, [])


def main():
    suite = unittest.defaultTestLoader.loadTestsFromTestCase(ModelTest)
    result = unittest.TextTestRunner(stream=sys.stdout, verbosity=0).run(suite)
    failed = len(result.failures) + len(result.errors)
    print("%d passed, %d failed" % (result.testsRun - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
