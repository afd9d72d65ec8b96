#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import dpd_model as dpd

SEED = 7411
CYCLES = 1536
SHIFTS = ((24, 20, 19), (23, 21, 20))
FRAME_CYCLES = (48, 530, 1013, 1400)
FULL_SCALE_START = 1180
FULL_SCALE = (32767, -32768, -32767, 0, 1, -1, 23170, -23170)


# SETUP
def gain_table(antenna):
    rise = (0.6, 0.9)[antenna]
    power = (1.5, 2.0)[antenna]
    return [round(16384 * (1.0 + rise * (entry / 31) ** power)) for entry in range(dpd.GAIN_ENTRIES)]


def coefficients(rng, branch, a, b, taps):
    tap0_i = 1024 + round(90 * math.cos(0.4 * a + 0.3 * b + branch) + 5 * (a - b)) + int(rng.integers(-30, 31))
    tap0_q = round(120 * math.sin(0.35 * a - 0.25 * b + branch)) + int(rng.integers(-30, 31))
    tap1_i = int(rng.integers(-90, 91))
    tap1_q = int(rng.integers(-90, 91))
    values = [(tap0_i, tap0_q), (tap1_i, tap1_q)]
    for _ in range(2, taps):
        values.append((int(rng.integers(-40, 41)), int(rng.integers(-40, 41))))
    return values[:taps]


# A few nodes on the far rows and columns take the extreme coefficients, so
# that full-scale samples drive the tap sum into saturation.
EXTREME_NODES = {
    (0, 15, 15): [(2047, 0), (0, 0)],
    (1, 15, 15): [(1024, -2048), (300, 0)],
    (2, 14, 15): [(1200, 400), (-2048, 2047)],
    (3, 15, 15): [(-2048, -2048), (2047, -2048), (-2048, 2047)],
}


def setup_writes(rng, taps):
    writes = []
    for antenna in range(2):
        gain_shift, carrier_shift, peaking_shift = SHIFTS[antenna]
        writes.append((dpd.REG_SHIFT[antenna], gain_shift | carrier_shift << 8 | peaking_shift << 16))
    for antenna in range(2):
        for entry, gain in enumerate(gain_table(antenna)):
            writes.append((dpd.REG_GAIN[antenna] + 4 * entry, gain))

    for branch in range(4):
        for a in range(dpd.GRID):
            for b in range(dpd.GRID):
                values = coefficients(rng, branch, a, b, taps)
                if (branch, a, b) in EXTREME_NODES:
                    extreme = EXTREME_NODES[(branch, a, b)]
                    values = (extreme + [(0, 0)] * taps)[:taps]
                for tap, (real, imag) in enumerate(values):
                    data = dpd.to_unsigned(real, 12) | dpd.to_unsigned(imag, 12) << 12
                    writes.append((dpd.REG_TAB_DATA[tap], data))
                writes.append((dpd.REG_TAB_WRITE, branch << 8 | a << 4 | b))

    writes.append((dpd.REG_COMMIT, 3))
    writes.append((dpd.REG_LANE_EN, 0xF))
    return writes


# INPUT STREAM
def envelope(cycles):
    level = np.empty(cycles)
    ramp = 420
    level[:ramp] = np.linspace(500, 26000, ramp)
    levels = (9000, 15000, 4000, 21000, 12000, 7000, 18000, 10000, 14000, 6000, 16000, 11000)
    for segment, start in enumerate(range(ramp, cycles, 96)):
        level[start:start + 96] = levels[segment % len(levels)]
    return level


def antenna_stream(rng, cycles):
    white = rng.standard_normal((cycles, 2))
    smooth = np.empty_like(white)
    state = np.zeros(2)
    for t in range(cycles):
        state = 0.55 * state + white[t]
        smooth[t] = state
    smooth /= np.sqrt(np.mean(smooth ** 2))
    samples = np.round(smooth * envelope(cycles)[:, None] * 0.7)
    samples = np.clip(samples, -32768, 32767).astype(np.int64)

    for t in range(len(FULL_SCALE) ** 2):
        samples[FULL_SCALE_START + t] = (FULL_SCALE[t % len(FULL_SCALE)], FULL_SCALE[t // len(FULL_SCALE)])
    return samples


def valid_pattern(rng, cycles):
    valid = np.ones(cycles, dtype=np.int64)
    t = 5
    while t < cycles:
        if rng.random() < 0.05:
            gap = int(rng.integers(1, 6))
            valid[t:t + gap] = 0
            t += gap
        t += 1
    valid[:4] = 1
    return valid


def input_stream(rng):
    streams = [antenna_stream(rng, CYCLES) for _ in range(2)]
    valids = [valid_pattern(rng, CYCLES) for _ in range(2)]
    junk = rng.integers(0, 1 << 32, size=(CYCLES, 2))
    frame = np.zeros(CYCLES, dtype=np.int64)
    for t in FRAME_CYCLES:
        frame[t] = 1
        valids[0][t] = valids[1][t] = 1

    words = []
    for t in range(CYCLES):
        tdata = []
        for antenna in range(2):
            if valids[antenna][t]:
                i, q = streams[antenna][t]
                tdata.append(dpd.to_unsigned(int(i), 16) | dpd.to_unsigned(int(q), 16) << 16)
            else:
                tdata.append(int(junk[t, antenna]))
        words.append(dpd.input_word(tdata[0], tdata[1], valids[0][t], valids[1][t], frame[t]))
    return words


# FILES
def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*X\n" % (digits, word))


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_setup(path):
    writes = []
    for word in read_hex(path):
        if word >> 32 == dpd.SETUP_END:
            break
        writes.append((word >> 32, word & 0xFFFFFFFF))
    return writes


def generate(directory, taps=dpd.TAPS):
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(SEED)
    writes = setup_writes(rng, taps)
    words = input_stream(rng)
    expected = dpd.lane_outputs(writes, words, taps=taps)

    setup = [address << 32 | data for address, data in writes] + [dpd.SETUP_END << 32]
    write_hex(directory / "setup.hex", setup, 16)
    write_hex(directory / "input.hex", words, 18)
    write_hex(directory / "expected.hex", expected, 33)


def expect(setup_path, input_path, output_path, taps=dpd.TAPS):
    expected = dpd.lane_outputs(read_setup(setup_path), read_hex(input_path), taps=taps)
    write_hex(output_path, expected, 33)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases/vectors")
    parser.add_argument("--expect", nargs=3, metavar=("SETUP", "INPUT", "EXPECTED"))
    parser.add_argument("--taps", type=int, default=dpd.TAPS, choices=(1, 2, 3))
    args = parser.parse_args()
    if args.expect:
        expect(*args.expect, args.taps)
    else:
        generate(args.out, args.taps)


if __name__ == "__main__":
    main()
