#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py : test inputs and expected results for the testbench
# ==============================================================================

import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import titlis_model as model

HEADER = "// Written by tests/cases/gen_cases.py, do not edit"
SEED = 0x7173
POINTS = 40
ROTATIONS = 32
ROTATION_SAMPLES = 4
NOISE_FRAMES = 64


# ------------------------------------------------------------------------------
# Random numbers
# ------------------------------------------------------------------------------

class Generator:
    """64-bit linear congruential generator, independent of the Python version."""

    def __init__(self, seed):
        self.state = seed

    def next(self):
        self.state = (self.state * 6364136223846793005 + 1442695040888963407) % (1 << 64)
        return self.state >> 32

    def integer(self, low, high):
        return low + self.next() % (high - low + 1)


# ------------------------------------------------------------------------------
# Monitor frames
# ------------------------------------------------------------------------------

def tone(amplitude, frequency_bin, index, phase=0.0):
    return amplitude * math.cos(2 * math.pi * frequency_bin * index / 128 + phase)


def monitor_frames():
    random = Generator(SEED)
    frames = []

    frames.append(("cosine at bin 10, amplitude 100",
                   [model.round_away(tone(100, 10, i)) for i in range(128)]))

    frames.append(("tones at bins 3 and 41, DC offset 5",
                   [model.round_away(tone(60, 3, i) + tone(50, 41, i, -math.pi / 2) + 5)
                    for i in range(128)]))

    frames.append(("pseudo-random full-range samples",
                   [random.integer(-128, 127) for i in range(128)]))

    # A constant -128 is the only 8-bit frame whose power reaches 2^24.
    frames.append(("full-scale negative level, saturates P[0]",
                   [-128] * 128))

    frames.append(("all zeros",
                   [0] * 128))

    frames.append(("impulse of 127 at sample 0",
                   [127] + [0] * 127))

    return frames


# Half the frames are uniform over the full range, and half take every
# sample near one of the two rails, which drives the widest partial sums.
def noise_frames():
    random = Generator(SEED + 2)
    frames = []
    for index in range(NOISE_FRAMES):
        if index % 2 == 0:
            samples = [random.integer(-128, 127) for i in range(128)]
        else:
            samples = []
            for i in range(128):
                magnitude = random.integer(112, 128)
                samples.append(-magnitude if random.integer(0, 1) else min(magnitude, 127))
        frames.append(samples)
    return frames


def rotate(samples, count):
    return samples[count:] + samples[:count]


# ------------------------------------------------------------------------------
# Tap points
# ------------------------------------------------------------------------------

def dither_limits():
    values = [model.dither_value(amp, 1, slot) for amp in (0, 2047) for slot in range(16)]
    return min(values), max(values)


def tap_points():
    random = Generator(SEED + 1)
    low, high = dither_limits()
    points = []

    # zeros and extremes
    points.append((0, 0, 0, 0, 0, 0))
    for v3 in (-2048, 2047):
        for v4 in (-2048, 2047):
            for v5 in (-2048, 2047):
                points.append((v3, v4, v5, 0, 0, 0))
    points.append((0, 0, 0, low, low, low))
    points.append((0, 0, 0, high, high, high))
    points.append((2047, 2047, 2047, high, high, high))
    points.append((-2048, -2048, -2048, low, low, low))
    points.append((2047, -2048, 2047, low, high, low))
    points.append((-2048, 2047, -2048, high, low, high))

    # small values
    while len(points) < 24:
        small = [random.integer(-4, 4) for _ in range(6)]
        points.append(tuple(small))

    # random values
    while len(points) < POINTS:
        integrators = [random.integer(-2048, 2047) for _ in range(3)]
        dithers = [random.integer(low, high) for _ in range(3)]
        points.append(tuple(integrators + dithers))

    return points


def tap_record(point, ntaps):
    v3, v4, v5, d3, d4, d5 = point
    base = model.tap_sequence(v3, v4, v5, ntaps)
    dithered, cross = model.dither_set(base, d3, d4, d5)
    return list(point) + base[0] + [base[3]] + dithered + [cross]


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def hex_word(value, digits):
    return "%0*x" % (digits, value & ((1 << (4 * digits)) - 1))


def write_lines(folder, name, lines):
    with open(os.path.join(folder, name), "w", newline="\n") as handle:
        handle.write(HEADER + "\n")
        for line in lines:
            handle.write(line + "\n")


def frames_file(frames):
    lines = ["// 6 frames of 128 samples x[0..127], 8-bit two's complement"]
    for letter, (title, samples) in zip("abcdef", frames):
        lines.append("// frame %s: %s" % (letter, title))
        lines.extend(hex_word(sample, 2) for sample in samples)
    return lines


def powers_file(frames):
    lines = ["// 6 frames of 64 bin powers P[0..63], 24-bit unsigned"]
    for letter, (title, samples) in zip("abcdef", frames):
        lines.append("// frame %s: %s" % (letter, title))
        lines.extend(hex_word(power, 6) for power in model.fft_power(samples))
    return lines


def rotated_powers_file(frames):
    lines = ["// 6 frames, 32 rotations of 4 samples each, 64 bin powers P[0..63]"]
    for letter, (title, samples) in zip("abcdef", frames):
        for rotation in range(ROTATIONS):
            lines.append("// frame %s, first sample %d" % (letter, ROTATION_SAMPLES * rotation))
            powers = model.fft_power(rotate(samples, ROTATION_SAMPLES * rotation))
            lines.extend(hex_word(power, 6) for power in powers)
    return lines


def noise_frames_file(frames):
    lines = ["// %d frames of 128 samples x[0..127], 8-bit two's complement" % len(frames)]
    for index, samples in enumerate(frames):
        lines.append("// frame %d" % index)
        lines.extend(hex_word(sample, 2) for sample in samples)
    return lines


def noise_powers_file(frames):
    lines = ["// %d frames of 64 bin powers P[0..63], 24-bit unsigned" % len(frames)]
    for index, samples in enumerate(frames):
        lines.append("// frame %d" % index)
        lines.extend(hex_word(power, 6) for power in model.fft_power(samples))
    return lines


def taps_file(points, ntaps):
    lines = ["// points: v3 v4 v5 d3 d4 d5, h[0..%d] x, h'[0..%d] x'" % (ntaps - 1, ntaps - 1)]
    lines.append(hex_word(len(points), 3))
    for index, point in enumerate(points):
        lines.append("// point %d" % index)
        lines.extend(hex_word(value, 3) for value in tap_record(point, ntaps))
    return lines


def generate(folder):
    frames = monitor_frames()
    write_lines(folder, "fft_frames.mem", frames_file(frames))
    write_lines(folder, "fft_powers.mem", powers_file(frames))
    write_lines(folder, "fft_powers_rotated.mem", rotated_powers_file(frames))

    noise = noise_frames()
    write_lines(folder, "fft_noise_frames.mem", noise_frames_file(noise))
    write_lines(folder, "fft_noise_powers.mem", noise_powers_file(noise))

    points = tap_points()
    for ntaps in (4, 5, 6):
        write_lines(folder, "taps_n%d.mem" % ntaps, taps_file(points, ntaps))


if __name__ == "__main__":
    generate(sys.argv[1] if len(sys.argv) > 1 else HERE)
