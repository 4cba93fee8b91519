"""Karst-SDE reference model"""

import math

import numpy as np

PIXELS = 4
ANGLES = 4
FRAMES = 256
BLOCK_BEATS = PIXELS * FRAMES
WINDOWS = 48
WINDOW_STEP = 4
POINTS = 64
REGIONS = 6144
FLOOR_BITS = 48
SHIFT_MAX = 8

REGISTER_NAMES = ("FLOOR_LO", "FLOOR_HI", "SHIFT", "P_X01", "P_X23", "P_Z01", "P_Z23")


def exact_cos(e):
    # Return exact values at quarter turns, because the library's cos(pi/2) is
    # 6e-17 and would round h[16] down to 16383 instead of 16384.
    quarter = {0: 1.0, 16: 0.0, 32: -1.0, 48: 0.0}
    return quarter.get(e % POINTS, math.cos(2 * math.pi * e / POINTS))


def exact_sin(e):
    quarter = {0: 0.0, 16: 1.0, 32: 0.0, 48: -1.0}
    return quarter.get(e % POINTS, math.sin(2 * math.pi * e / POINTS))


def hann_table():
    return [math.floor(32767 * 0.5 * (1 - exact_cos(n)) + 0.5) for n in range(POINTS)]


def twiddle_table():
    return [(math.floor(16384 * exact_cos(e) + 0.5), math.floor(-16384 * exact_sin(e) + 0.5))
            for e in range(POINTS)]


HANN = hann_table()
TWIDDLE = twiddle_table()


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_width(name, values, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    values = np.asarray(values)
    if values.size and (values.min() < low or values.max() > high):
        raise OverflowError(f"{name} leaves {bits} bits: {values.min()} to {values.max()}")


# Settings bundle

class Settings:
    def __init__(self, floor, shift, p):
        if not 0 <= floor < 1 << FLOOR_BITS:
            raise ValueError(f"floor {floor} out of range")
        if not 0 <= shift <= SHIFT_MAX:
            raise ValueError(f"shift {shift} out of range")
        for row in p:
            for value in row:
                if not -32768 <= value <= 32767:
                    raise ValueError(f"P entry {value} out of range")
        self.floor = floor
        self.shift = shift
        self.p = [list(row) for row in p]

    def registers(self):
        def pair(low, high):
            return (low & 0xFFFF) | ((high & 0xFFFF) << 16)

        return [
            self.floor & 0xFFFFFFFF,
            self.floor >> 32,
            self.shift,
            pair(self.p[0][0], self.p[0][1]),
            pair(self.p[0][2], self.p[0][3]),
            pair(self.p[1][0], self.p[1][1]),
            pair(self.p[1][2], self.p[1][3]),
        ]

    @classmethod
    def from_registers(cls, words):
        floor_lo, floor_hi, shift, x01, x23, z01, z23 = words
        floor = (floor_lo & 0xFFFFFFFF) | ((floor_hi & 0xFFFF) << 32)

        def split(word):
            return [to_signed(word, 16), to_signed(word >> 16, 16)]

        return cls(floor, shift & 0xF, [split(x01) + split(x23), split(z01) + split(z23)])


# Window and FFT

def apply_window(x):
    h = np.array(HANN, dtype=np.int64)
    xw = (x * h + (1 << 14)) >> 15
    check_width("windowed sample", xw, 16)
    return xw


def rotate(re, im, power):
    # multiply by (-j)^power
    power %= 4
    if power == 0:
        return re, im
    if power == 1:
        return im, -re
    if power == 2:
        return -re, -im
    return -im, re


def twiddle(re, im, e):
    c, d = TWIDDLE[e]
    out_re = (re * c - im * d + (1 << 13)) >> 14
    out_im = (re * d + im * c + (1 << 13)) >> 14
    return out_re, out_im


def fft64(xr, xi):
    """Forward 64-point transform over the last axis, natural output order."""
    xr = np.asarray(xr, dtype=np.int64)
    xi = np.asarray(xi, dtype=np.int64)
    check_width("FFT input", xr, 16)
    check_width("FFT input", xi, 16)

    # step A and first twiddle product
    t1 = {}
    for k1 in range(4):
        for m in range(16):
            sum_re = 0
            sum_im = 0
            for q in range(4):
                re, im = rotate(xr[..., 16 * q + m], xi[..., 16 * q + m], q * k1)
                sum_re = sum_re + re
                sum_im = sum_im + im
            check_width("step A", sum_re, 18)
            check_width("step A", sum_im, 18)
            t1[k1, m] = twiddle(sum_re, sum_im, k1 * m)
            check_width("first twiddle", t1[k1, m][0], 19)
            check_width("first twiddle", t1[k1, m][1], 19)

    # step B and second twiddle product
    t2 = {}
    for k1 in range(4):
        for k2 in range(4):
            for s in range(4):
                sum_re = 0
                sum_im = 0
                for r in range(4):
                    re, im = rotate(*t1[k1, 4 * r + s], r * k2)
                    sum_re = sum_re + re
                    sum_im = sum_im + im
                check_width("step B", sum_re, 21)
                check_width("step B", sum_im, 21)
                t2[k1, k2, s] = twiddle(sum_re, sum_im, 4 * k2 * s)
                check_width("second twiddle", t2[k1, k2, s][0], 21)
                check_width("second twiddle", t2[k1, k2, s][1], 21)

    # step C
    out_re = np.zeros(xr.shape, dtype=np.int64)
    out_im = np.zeros(xr.shape, dtype=np.int64)
    for k1 in range(4):
        for k2 in range(4):
            for k3 in range(4):
                sum_re = 0
                sum_im = 0
                for s in range(4):
                    re, im = rotate(*t2[k1, k2, s], s * k3)
                    sum_re = sum_re + re
                    sum_im = sum_im + im
                out_re[..., k1 + 4 * k2 + 16 * k3] = sum_re
                out_im[..., k1 + 4 * k2 + 16 * k3] = sum_im
    check_width("FFT output", out_re, 22)
    check_width("FFT output", out_im, 22)
    return out_re, out_im


def power(re, im):
    return re * re + im * im


# Maximum frequency

def bin_frequency(k):
    return k if k < POINTS // 2 else k - POINTS


def max_frequency(spectrum, floor):
    """Return (f, no_flow) for one 64-bin summed spectrum."""
    best_key = None
    for k in range(POINTS):
        value = int(spectrum[k])
        if value > floor:
            f = bin_frequency(k)
            key = (abs(f), value, f > 0)
            if best_key is None or key > best_key:
                best_key = key
                best_f = f
    if best_key is None:
        return 0, True
    return best_f, False


# Solver

def saturate16(value):
    if value > 32767:
        return 32767, True
    if value < -32768:
        return -32768, True
    return value, False


def solve(frequencies, settings):
    """Return (vx, vz, saturated, squared_speed) for the four angles' f."""
    parts = []
    saturated = False
    for row in settings.p:
        u = sum(coefficient * f for coefficient, f in zip(row, frequencies))
        check_width("solver product", u, 24)
        s = settings.shift
        if s > 0:
            u = (u + (1 << (s - 1))) >> s
        v, clipped = saturate16(u)
        saturated = saturated or clipped
        parts.append(v)
    vx, vz = parts
    return vx, vz, saturated, vx * vx + vz * vz


# Tracker

class Tracker:
    def __init__(self):
        self.words = {}

    def word(self, region):
        return self.words.get(region, 0)

    def update(self, region, window, speed, no_flow_flags):
        word = self.word(region)
        valid = word >> 38 & 1
        stored = word & 0xFFFFFFFF
        if any(no_flow_flags):
            return False
        if valid and speed <= stored:
            return False
        self.words[region] = (1 << 38) | (window << 32) | speed
        return True


# Records

def pack_record(vx, vz, region, window, slice_index, no_flow_flags, saturated, peak):
    word = vx & 0xFFFF
    word |= (vz & 0xFFFF) << 16
    word |= region << 32
    word |= window << 45
    word |= slice_index << 51
    for angle, flag in enumerate(no_flow_flags):
        word |= int(flag) << (53 + angle)
    word |= int(saturated) << 57
    word |= int(peak) << 58
    return word


def unpack_record(word):
    return {
        "vx": to_signed(word, 16),
        "vz": to_signed(word >> 16, 16),
        "region": word >> 32 & 0x1FFF,
        "window": word >> 45 & 0x3F,
        "slice": word >> 51 & 0x3,
        "no_flow": [word >> (53 + angle) & 1 for angle in range(ANGLES)],
        "saturated": word >> 57 & 1,
        "peak": word >> 58 & 1,
    }


# Input stream

class Beat:
    __slots__ = ("data", "last", "user")

    def __init__(self, data, last, user):
        self.data = data
        self.last = last
        self.user = user

    def hex_line(self):
        return f"{(self.user << 129) | (int(self.last) << 128) | self.data:037x}"

    @classmethod
    def from_hex(cls, line):
        value = int(line, 16)
        return cls(value & ((1 << 128) - 1), value >> 128 & 1, value >> 129 & 0xFFFF)


def pack_beat_data(i_samples, q_samples):
    data = 0
    for angle in range(ANGLES):
        lane = ((int(i_samples[angle]) & 0xFFFF) << 16) | (int(q_samples[angle]) & 0xFFFF)
        data |= lane << (32 * angle)
    return data


def block_beats(i_samples, q_samples, region):
    """Return 1,024 beats for arrays indexed [pixel, angle, frame]."""
    beats = []
    for pixel in range(PIXELS):
        for frame in range(FRAMES):
            data = pack_beat_data(i_samples[pixel, :, frame], q_samples[pixel, :, frame])
            beats.append(Beat(data, False, region))
    beats[-1].last = True
    return beats


def split_blocks(beats):
    """Cut the stream at every tlast; a trailing open block is dropped."""
    blocks = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat.last:
            blocks.append(current)
            current = []
    return blocks


def unpack_block(beats):
    """Return I and Q as int64 arrays indexed [pixel, angle, frame]."""
    i_samples = np.zeros((PIXELS, ANGLES, FRAMES), dtype=np.int64)
    q_samples = np.zeros((PIXELS, ANGLES, FRAMES), dtype=np.int64)
    for index, beat in enumerate(beats):
        pixel, frame = divmod(index, FRAMES)
        for angle in range(ANGLES):
            lane = beat.data >> (32 * angle)
            i_samples[pixel, angle, frame] = to_signed(lane >> 16, 16)
            q_samples[pixel, angle, frame] = to_signed(lane, 16)
    return i_samples, q_samples


# Engine

class BlockResult:
    def __init__(self, region, status):
        self.region = region
        self.status = status
        self.records = []
        self.finder = None
        self.spectra = None
        self.first_window = None
        self.speeds = []


def block_spectra(i_samples, q_samples):
    """Return (summed power [angle, window, bin], per-pixel FFT of window 0)."""
    frames = np.arange(WINDOWS)[:, None] * WINDOW_STEP + np.arange(POINTS)[None, :]
    xr = apply_window(i_samples[:, :, frames])
    xi = apply_window(q_samples[:, :, frames])
    out_re, out_im = fft64(xr, xi)
    pixel_power = power(out_re, out_im)
    check_width("pixel power", pixel_power, 45)
    summed = pixel_power.sum(axis=0)
    check_width("summed power", summed, 49)
    first_window = (out_re[:, :, 0, :], out_im[:, :, 0, :])
    return summed, first_window


class Engine:
    def __init__(self):
        self.tracker = Tracker()

    def run_block(self, beats, settings):
        region = beats[0].user & 0x1FFF
        if region >= REGIONS:
            return BlockResult(region, "region range")
        if len(beats) < BLOCK_BEATS:
            return BlockResult(region, "short")
        if len(beats) > BLOCK_BEATS:
            return BlockResult(region, "long")

        result = BlockResult(region, "good")
        spectra, result.first_window = block_spectra(*unpack_block(beats))
        result.spectra = spectra
        result.finder = [[max_frequency(spectra[angle, window], settings.floor)
                          for window in range(WINDOWS)] for angle in range(ANGLES)]

        for window in range(WINDOWS):
            frequencies = [result.finder[angle][window][0] for angle in range(ANGLES)]
            no_flow = [result.finder[angle][window][1] for angle in range(ANGLES)]
            vx, vz, saturated, speed = solve(frequencies, settings)
            peak = self.tracker.update(region, window, speed, no_flow)
            result.records.append(pack_record(vx, vz, region, window, 0, no_flow, saturated, peak))
            result.speeds.append(speed)
        return result

    def run_stream(self, beats, settings):
        return [self.run_block(block, settings) for block in split_blocks(beats)]
