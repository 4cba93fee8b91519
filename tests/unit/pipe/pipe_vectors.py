#!/usr/bin/env python3
"""Pipe unit test vectors and expected spectra."""

import argparse
import math
import os
import random

import numpy as np

POINTS = 64
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767

# Frame kinds in the frame file
IDLE = 0
STREAM = 1
STREAM_RESET = 2


def quarter_cos(n):
    # Take the quarter turns exactly. Rounding cos(pi/2) in floating point
    # would turn h[16] into 16383, off the half-way point of the formula.
    if n % 16 == 0:
        return (1, 0, -1, 0)[(n // 16) % 4]
    return math.cos(2 * math.pi * n / POINTS)


def quarter_sin(n):
    if n % 16 == 0:
        return (0, 1, 0, -1)[(n // 16) % 4]
    return math.sin(2 * math.pi * n / POINTS)


HANN = [math.floor(32767 * 0.5 * (1 - quarter_cos(n)) + 0.5) for n in range(POINTS)]
TWIDDLE = [(math.floor(16384 * quarter_cos(e) + 0.5), math.floor(-16384 * quarter_sin(e) + 0.5))
           for e in range(POINTS)]

# Signed part widths that the datapath holds at each point
PART_BITS = {
    "window": 16,
    "step A half": 17,
    "step A": 18,
    "twiddle 1": 19,
    "step B half": 20,
    "step B": 21,
    "twiddle 2": 21,
    "step C half": 22,
    "output": 22,
}


class RangeTracker:
    def __init__(self):
        self.largest = {name: 0 for name in PART_BITS}

    def note(self, name, value):
        for part in value:
            limit = 1 << (PART_BITS[name] - 1)
            if not -limit <= part < limit:
                raise ValueError(f"{name} part {part} does not fit {PART_BITS[name]} bits")
            self.largest[name] = max(self.largest[name], abs(part))


def add(u, v):
    return (u[0] + v[0], u[1] + v[1])


def minus_j_power(value, power):
    a, b = value
    return ((a, b), (b, -a), (-a, -b), (-b, a))[power % 4]


def twiddle(value, exponent):
    a, b = value
    c, d = TWIDDLE[exponent]
    return ((a * c - b * d + (1 << 13)) >> 14, (a * d + b * c + (1 << 13)) >> 14)


def radix4(values, tracker, half_name):
    """Radix-4 sums of four values, checked at the radix-2 half step."""
    out = []
    for k in range(4):
        k_low = k & 1
        k_high = k >> 1
        halves = []
        for q0 in range(2):
            half = add(values[q0], minus_j_power(values[q0 + 2], 2 * k_low))
            tracker.note(half_name, half)
            halves.append(minus_j_power(half, q0 * k_low))
        total = add(halves[0], minus_j_power(halves[1], 2 * k_high))
        # The two radix-2 butterflies give the same sum as the radix-4 formula
        direct = (0, 0)
        for q in range(4):
            direct = add(direct, minus_j_power(values[q], q * k))
        assert total == direct
        out.append(total)
    return out


def fft(samples, tracker):
    """Three radix-4 DIF steps with twiddle products after the first two."""
    t1 = [[None] * 16 for _ in range(4)]
    for m in range(16):
        y1 = radix4([samples[16 * q + m] for q in range(4)], tracker, "step A half")
        for k1 in range(4):
            tracker.note("step A", y1[k1])
            t1[k1][m] = twiddle(y1[k1], k1 * m)
            tracker.note("twiddle 1", t1[k1][m])

    t2 = [[[None] * 4 for _ in range(4)] for _ in range(4)]
    for k1 in range(4):
        for s in range(4):
            y2 = radix4([t1[k1][4 * r + s] for r in range(4)], tracker, "step B half")
            for k2 in range(4):
                tracker.note("step B", y2[k2])
                t2[k1][k2][s] = twiddle(y2[k2], 4 * k2 * s)
                tracker.note("twiddle 2", t2[k1][k2][s])

    spectrum = [None] * POINTS
    for k1 in range(4):
        for k2 in range(4):
            x = radix4([t2[k1][k2][s] for s in range(4)], tracker, "step C half")
            for k3 in range(4):
                tracker.note("output", x[k3])
                spectrum[k1 + 4 * k2 + 16 * k3] = x[k3]
    return spectrum


def window(samples, tracker):
    out = []
    for n, (i, q) in enumerate(samples):
        value = ((i * HANN[n] + (1 << 14)) >> 15, (q * HANN[n] + (1 << 14)) >> 15)
        tracker.note("window", value)
        out.append(value)
    return out


def power_spectrum(samples, tracker):
    return [i * i + q * q for i, q in fft(window(samples, tracker), tracker)]


def bit_reverse(value):
    return int(f"{value:06b}"[::-1], 2)


def worst_case_bounds():
    """Largest part at each step over all inputs, from the float transform."""
    gain = {}
    basis = np.eye(POINTS, dtype=complex)
    weight = np.array([TWIDDLE[e][0] + 1j * TWIDDLE[e][1] for e in range(POINTS)]) / 16384

    x = basis.reshape(POINTS, 4, 16)
    y1 = np.einsum("iqm,qk->ikm", x, (-1j) ** np.outer(range(4), range(4)))
    gain["step A"] = y1.reshape(POINTS, -1)
    t1 = y1 * weight[np.outer(range(4), range(16))][None]
    gain["twiddle 1"] = t1.reshape(POINTS, -1)
    t1 = t1.reshape(POINTS, 4, 4, 4)
    y2 = np.einsum("ikrs,rj->ikjs", t1, (-1j) ** np.outer(range(4), range(4)))
    gain["step B"] = y2.reshape(POINTS, -1)
    t2 = y2 * weight[4 * np.outer(range(4), range(4))][None, None]
    gain["twiddle 2"] = t2.reshape(POINTS, -1)
    out = np.einsum("ikjs,sl->ikjl", t2, (-1j) ** np.outer(range(4), range(4)))
    gain["output"] = out.reshape(POINTS, -1)

    # A windowed part is at most h[n]. Rounding adds well under 64.
    scale = np.array(HANN, dtype=float)[:, None]
    bounds = {}
    for name, g in gain.items():
        real = (scale * (np.abs(g.real) + np.abs(g.imag))).sum(axis=0)
        bounds[name] = int(real.max()) + 64
    return bounds


def tone(bin_number, amplitude, phase):
    return [(round(amplitude * math.cos(2 * math.pi * bin_number * n / POINTS + phase)),
             round(amplitude * math.sin(2 * math.pi * bin_number * n / POINTS + phase)))
            for n in range(POINTS)]


def full_scale(level):
    return SAMPLE_MAX if level >= 0 else SAMPLE_MIN


def matched(bin_number, phase):
    """Full-scale square-wave samples that drive one bin's real part to its largest."""
    samples = []
    for n in range(POINTS):
        angle = 2 * math.pi * bin_number * n / POINTS + phase
        samples.append((full_scale(math.cos(angle)), full_scale(math.sin(angle))))
    return samples


def make_stream(rng, kind):
    if kind == "random":
        return [(rng.randint(SAMPLE_MIN, SAMPLE_MAX), rng.randint(SAMPLE_MIN, SAMPLE_MAX)) for _ in range(POINTS)]
    if kind == "small":
        return [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(POINTS)]
    if kind == "tone":
        return tone(rng.randrange(POINTS), SAMPLE_MAX, rng.uniform(0, 2 * math.pi))
    if kind == "matched":
        return matched(rng.randrange(POINTS), rng.choice([0.0, math.pi / 4, rng.uniform(0, 2 * math.pi)]))
    if kind == "dc":
        level = rng.choice([SAMPLE_MAX, SAMPLE_MIN])
        return [(level, rng.choice([SAMPLE_MAX, SAMPLE_MIN]))] * POINTS
    if kind == "impulse":
        samples = [(0, 0)] * POINTS
        samples[rng.randrange(POINTS)] = (SAMPLE_MIN, SAMPLE_MAX)
        return samples
    raise ValueError(kind)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--windows", type=int, default=14, help="windows of two angles each")
    parser.add_argument("--reset-window", type=int, default=6,
                        help="window whose second angle is cut by a reset in its pixel 3 stream")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    tracker = RangeTracker()
    os.makedirs(args.out, exist_ok=True)

    print("pipe vectors: worst-case part per step over all inputs")
    for name, bound in worst_case_bounds().items():
        print(f"  {name:10s} {bound:8d}  limit {1 << (PART_BITS[name] - 1)}")

    kinds = ["random", "random", "tone", "matched", "small", "dc", "impulse"]
    frames = []
    samples = []
    expected = []
    gap_frames = 0

    def add_idle(count):
        for _ in range(count):
            frames.append(IDLE << 30)
            samples.extend((rng.getrandbits(16), rng.getrandbits(16)) for _ in range(POINTS))

    region = rng.randrange(6144)
    gen = 0
    for window_number in range(args.windows):
        if window_number % 5 == 0:
            region = rng.randrange(6144)
            gen ^= 1
        window_tag = window_number % 48
        angles = (0, 1) if window_number % 2 == 0 else (2, 3)
        for angle in angles:
            cut = window_number == args.reset_window and angle == angles[1]
            total = [0] * POINTS
            for pixel in range(4):
                gap = rng.choice([0, 0, 0, 0, 1, 2, 5])
                add_idle(gap)
                gap_frames += gap
                stream = make_stream(rng, rng.choice(kinds))
                kind = STREAM
                reset_sample = 0
                if cut and pixel == 3:
                    kind = STREAM_RESET
                    reset_sample = rng.randrange(1, POINTS)
                tag = (gen << 23) | (region << 10) | (window_tag << 4) | (angle << 2) | pixel
                frames.append((kind << 30) | (reset_sample << 24) | tag)
                samples.extend(stream)
                for k, p in enumerate(power_spectrum(stream, tracker)):
                    total[k] += p

            # A reset in pixel 3 loses the whole spectrum
            if not cut:
                for slot in range(POINTS):
                    k = bit_reverse(slot)
                    expected.append((total[k], gen, region, window_tag, angle, k))
        print(f"pipe vectors: window {window_number} done, {len(expected) // POINTS} spectra expected")

    # Let the pipe drain and its clock stop
    add_idle(6)

    with open(os.path.join(args.out, "frames.hex"), "w") as f:
        for word in frames:
            f.write(f"{word:08x}\n")
    with open(os.path.join(args.out, "samples.hex"), "w") as f:
        for i, q in samples:
            f.write(f"{i & 0xffff:04x}{q & 0xffff:04x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        for power, gen_bit, region_number, window_tag, angle, k in expected:
            word = (power << 28) | (gen_bit << 27) | (region_number << 14) | (window_tag << 8) | (angle << 6) | k
            f.write(f"{word:019x}\n")
    with open(os.path.join(args.out, "counts.hex"), "w") as f:
        f.write(f"{len(frames):08x}\n{len(expected):08x}\n")

    print("pipe vectors: largest part seen per step")
    for name, value in tracker.largest.items():
        print(f"  {name:11s} {value:8d}  limit {1 << (PART_BITS[name] - 1)}")
    print(f"pipe vectors: {len(frames)} frames ({gap_frames} idle gaps), {len(expected)} bins expected")


if __name__ == "__main__":
    main()
