#!/usr/bin/env python3
# Front end unit test vectors

import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import prach_model as model  # noqa: E402

PHASE_TURN = model.PHASE_MODULUS


def hex_of(value, bits):
    return format(int(value) & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def pack(fields):
    word = 0
    for value, bits in fields:
        word = (word << bits) | (int(value) & ((1 << bits) - 1))
    return word


def write_words(path, words, bits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(hex_of(word, bits) + "\n")


# Build a beat schedule of frames, eight beats each, with gaps
def frame_cycles(rng, frames, gap_chance, beats=None, tight_from=None):
    schedule = []
    for frame in range(frames):
        if tight_from is not None and frame >= tight_from:
            gap_chance = 0.0
        cycles = [(frame, 0)]
        for antenna in range(1, beats[frame] if beats else 8):
            while rng.random() < gap_chance:
                cycles.append(None)
            cycles.append((frame, antenna))
        while len(cycles) < 9 or rng.random() < gap_chance:
            cycles.append(None)
        schedule.extend(cycles)
    return schedule


def sincos_vectors(build):
    print("sincos: every phase")
    cosines, sines = model.sincos(np.arange(PHASE_TURN))
    words = [pack([(p, 18), (cosines[p], 18), (sines[p], 18)]) for p in range(PHASE_TURN)]
    write_words(build / "sincos.hex", words, 54)
    return len(words)


def shifter_vectors(build, rng):
    frames = 3000
    print("shifter: %d frames with gaps, restarts and extreme samples" % frames)
    restarts = {40: 1, 700: 196607, 1400: 98304, 2100: 0, 2500: rng.randrange(PHASE_TURN)}
    restarts[300] = rng.randrange(PHASE_TURN)
    schedule = frame_cycles(rng, frames, 0.08)

    stimulus = []
    expected = []
    word = 0
    frame_index = 0
    for entry in schedule:
        if entry is None:
            stimulus.append(pack([(0, 1), (0, 1), (0, 1), (0, 3), (0, 16), (0, 16), (rng.randrange(1 << 18), 18)]))
            continue
        frame, antenna = entry
        restart = frame in restarts
        if antenna == 0:
            if restart:
                word = restarts[frame]
                frame_index = 0
            else:
                frame_index += 1
        choice = rng.random()
        if choice < 0.05:
            i, q = -32768, -32768
        elif choice < 0.10:
            i, q = rng.choice([-32768, 32767]), rng.choice([-32768, 32767])
        else:
            i, q = rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)
        start = antenna == 0
        freq = word if restart and start else rng.randrange(PHASE_TURN)
        stimulus.append(pack([(1, 1), (start, 1), (restart and start, 1), (antenna, 3), (i, 16), (q, 16), (freq, 18)]))
        cosine, sine = model.sincos((frame_index * word) % PHASE_TURN)
        shifted_i, shifted_q = model.shift(i, q, cosine, sine)
        expected.append(pack([(start, 1), (restart and start, 1), (antenna, 3), (shifted_i, 18), (shifted_q, 18)]))
    write_words(build / "shifter_in.hex", stimulus, 56)
    write_words(build / "shifter_out.hex", expected, 41)
    return len(stimulus), len(expected)


def decimator_vectors(build, rng):
    frames = 6000
    restarts = [150, 3300]
    print("decimator: %d frames for 8 antennas, restarts at frames %s" % (frames, restarts))
    samples = np.zeros((8, frames), dtype=np.int64)
    samples_q = np.zeros((8, frames), dtype=np.int64)
    for antenna in range(8):
        for frame in range(frames):
            choice = rng.random()
            if choice < 0.02:
                samples[antenna, frame] = -131072
                samples_q[antenna, frame] = -131072
            elif choice < 0.04:
                samples[antenna, frame] = 131071
                samples_q[antenna, frame] = -131072
            else:
                samples[antenna, frame] = rng.randrange(-131072, 131072)
                samples_q[antenna, frame] = rng.randrange(-131072, 131072)
    # Hold one antenna at full scale for a while so that the halfbands saturate
    samples[3, 1500:3000] = 131071
    samples_q[3, 1500:3000] = -131072

    # Cut some frames short before the first restart, as a tag error does
    beats = [8] * frames
    for frame in range(40, 140):
        if rng.random() < 0.15:
            beats[frame] = rng.randrange(1, 8)
    print("decimator: %d frames cut short" % sum(1 for count in beats if count < 8))

    # Replay the frame and block counters of the decimator
    outputs = []
    count = 0
    block = 0
    segment_start = None
    results = {}
    bounds = restarts + [frames]
    for frame in range(frames):
        if frame in restarts:
            count = 0
            block = 0
            segment_start = frame
            end = bounds[bounds.index(frame) + 1]
            y_i = model.decimate(samples[:, frame:end])
            y_q = model.decimate(samples_q[:, frame:end])
            results[frame] = (y_i, y_q)
        else:
            if count == 95:
                count = 0
                block = min(block + 1, 4095)
            else:
                count += 1
        if count == 95:
            for antenna in range(beats[frame]):
                check = segment_start is not None and block >= 24
                value_i = value_q = 0
                if check:
                    y_i, y_q = results[segment_start]
                    value_i = y_i[antenna, block]
                    value_q = y_q[antenna, block]
                outputs.append(pack([(check, 1), (antenna, 3), (block, 12), (value_i, 18), (value_q, 18)]))

    # Send the last segment without gaps, the tightest job timing
    schedule = frame_cycles(rng, frames, 0.05, beats, restarts[-1])
    stimulus = []
    for entry in schedule:
        if entry is None:
            stimulus.append(0)
            continue
        frame, antenna = entry
        start = antenna == 0
        restart = start and frame in restarts
        stimulus.append(pack([(1, 1), (start, 1), (restart, 1), (antenna, 3),
                              (samples[antenna, frame], 18), (samples_q[antenna, frame], 18)]))
    write_words(build / "decimator_in.hex", stimulus, 42)
    write_words(build / "decimator_out.hex", outputs, 52)
    checked = sum(1 for word in outputs if word >> 51)
    extremes = sum(1 for word in outputs if word >> 51 and ((word >> 18) & 0x3ffff) in (0x1ffff, 0x20000))
    print("decimator: %d checked outputs at the I limits" % extremes)
    return len(stimulus), len(outputs), checked


def main():
    build = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "front" / "vectors"
    build.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20240611)
    count = sincos_vectors(build)
    print("sincos: %d phases" % count)
    cycles, beats = shifter_vectors(build, rng)
    print("shifter: %d cycles, %d beats" % (cycles, beats))
    cycles, outputs, checked = decimator_vectors(build, rng)
    print("decimator: %d cycles, %d outputs, %d checked" % (cycles, outputs, checked))
    with open(build / "sizes.vh", "w") as handle:
        handle.write("// Generated by tests/unit/front/front_vectors.py\n")
        handle.write("localparam SHIFTER_CYCLES = %d;\n" % cycles_of(build / "shifter_in.hex"))
        handle.write("localparam SHIFTER_BEATS = %d;\n" % cycles_of(build / "shifter_out.hex"))
        handle.write("localparam DECIMATOR_CYCLES = %d;\n" % cycles)
        handle.write("localparam DECIMATOR_OUTPUTS = %d;\n" % outputs)


def cycles_of(path):
    with open(path) as handle:
        return sum(1 for _ in handle)


if __name__ == "__main__":
    main()
