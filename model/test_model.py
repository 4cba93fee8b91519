#!/usr/bin/env python3
"""Karst-SDE reference model checks"""

import argparse
import math
import sys
from pathlib import Path

import numpy as np

import sde_model as model

FFT_TOLERANCE = 32
failures = []


def check(name, condition, detail=""):
    status = "pass" if condition else "FAIL"
    print(f"  {status}  {name}" + (f"  ({detail})" if detail else ""), flush=True)
    if not condition:
        failures.append(name)


# Tables

def test_tables():
    print("tables", flush=True)
    h = model.HANN
    check("h[0] is 0 and h[32] is 32767", h[0] == 0 and h[32] == 32767)
    check("h[16] and h[48] round up to 16384", h[16] == 16384 and h[48] == 16384)
    check("Hann window is symmetric", all(h[n] == h[64 - n] for n in range(1, 64)))
    t = model.TWIDDLE
    check("quarter-turn twiddles are exact",
          [t[0], t[16], t[32], t[48]] == [(16384, 0), (0, -16384), (-16384, 0), (0, 16384)])
    check("T[64 - e] is the conjugate of T[e]",
          all(t[64 - e] == (t[e][0], -t[e][1]) for e in range(1, 64)))

    # Keep away from halves, where a library's last bit could flip the rounding.
    margins = []
    for n in range(64):
        if n % 16:
            margins.append(abs((32767 * 0.5 * (1 - math.cos(2 * math.pi * n / 64))) % 1 - 0.5))
            margins.append(abs((16384 * math.cos(2 * math.pi * n / 64)) % 1 - 0.5))
            margins.append(abs((16384 * math.sin(2 * math.pi * n / 64)) % 1 - 0.5))
    check("no rounded table entry lies near a half", min(margins) > 1e-6, f"margin {min(margins):.2e}")


# Window and FFT

def random_windows(rng, count):
    xr = model.apply_window(rng.integers(-32768, 32768, (count, 64)))
    xi = model.apply_window(rng.integers(-32768, 32768, (count, 64)))
    return xr, xi


def full_scale_tones():
    n = np.arange(64)
    rows = []
    for frequency in np.arange(-32, 32, 0.25):
        rows.append(np.exp(2j * np.pi * frequency * n / 64) * 32767)
    signal = np.array(rows)
    xr = model.apply_window(np.clip(np.round(signal.real), -32768, 32767).astype(np.int64))
    xi = model.apply_window(np.clip(np.round(signal.imag), -32768, 32767).astype(np.int64))
    return xr, xi


def fft_error(xr, xi):
    out_re, out_im = model.fft64(xr, xi)
    reference = np.fft.fft(xr + 1j * xi, axis=-1)
    return float(np.abs(out_re + 1j * out_im - reference).max())


def test_window():
    print("window", flush=True)
    x = np.array([-32768, 32767, -1, 1, 12345], dtype=np.int64)
    h = model.HANN[32]
    expected = [(value * h + 16384) >> 15 for value in x.tolist()]
    scaled = model.apply_window(np.tile(x[:, None], (1, 64)))[:, 32]
    check("centre tap scaling", scaled.tolist() == expected, f"{scaled.tolist()}")
    check("full-scale negative sample fits 16 bits", scaled[0] == -32767)


def test_fft(rng):
    print("FFT against numpy.fft.fft", flush=True)
    random_error = fft_error(*random_windows(rng, 4000))
    check("random full-scale windows", random_error <= FFT_TOLERANCE, f"max error {random_error:.1f}")
    tone_error = fft_error(*full_scale_tones())
    check("full-scale tones on quarter bins", tone_error <= FFT_TOLERANCE, f"max error {tone_error:.1f}")

    # Drive every bin with full-scale square waves. fft64 raises if a stage leaves its width.
    n = np.arange(64)
    rows = np.arange(64)[:, None] * n[None, :] * 2 * np.pi / 64
    squares_re = model.apply_window(np.where(np.cos(rows) >= 0, 32767, -32768))
    squares_im = model.apply_window(np.where(np.sin(rows) >= 0, 32767, -32768))
    try:
        peak = int(np.abs(model.fft64(squares_re, squares_im)[0]).max())
        check("full-scale square waves stay within the stage widths", True, f"largest part {peak}")
    except OverflowError as error:
        check("full-scale square waves stay within the stage widths", False, str(error))

    try:
        model.fft64(np.full((1, 64), 40000), np.zeros((1, 64), dtype=np.int64))
        check("a 17-bit input is refused", False)
    except OverflowError as error:
        check("a 17-bit input is refused", True, str(error))

    # exact bins
    xr, xi = random_windows(rng, 200)
    out_re, out_im = model.fft64(xr, xi)
    exact = True
    for k in (0, 16, 32, 48):
        rotated = [model.rotate(xr[:, n], xi[:, n], (n * k // 16) % 4) for n in range(64)]
        exact &= np.array_equal(out_re[:, k], sum(part[0] for part in rotated))
        exact &= np.array_equal(out_im[:, k], sum(part[1] for part in rotated))
    check("bins 0, 16, 32 and 48 are exact", exact)

    impulse = np.zeros((1, 64), dtype=np.int64)
    impulse[0, 32] = -32767
    out_re, out_im = model.fft64(impulse, np.zeros_like(impulse))
    signs = np.where(np.arange(64) % 2, 1, -1) * 32767
    check("impulse at n = 32", np.array_equal(out_re[0], signs) and not out_im.any())

    # Corrupt one twiddle and confirm that the comparison notices it.
    saved = model.TWIDDLE[5]
    model.TWIDDLE[5] = (saved[0] + 40, saved[1])
    try:
        bad_error = fft_error(*random_windows(rng, 4000))
    finally:
        model.TWIDDLE[5] = saved
    check("a wrong twiddle fails the comparison", bad_error > FFT_TOLERANCE, f"max error {bad_error:.1f}")


# Finder

def spectrum(values):
    result = [0] * 64
    for f, value in values.items():
        result[f % 64] = value
    return result


def test_finder():
    print("maximum-frequency finder", flush=True)
    floor = 1000
    cases = [
        ("largest |f| wins over larger power", {3: 10 ** 9, 9: 1001}, (9, False)),
        ("floor is strict", {3: 5000, 9: 1000}, (3, False)),
        ("equal |f|, larger power wins", {-7: 2000, 7: 1999}, (-7, False)),
        ("equal |f| and power, positive wins", {-7: 2000, 7: 2000}, (7, False)),
        ("bin -32 has the largest |f|", {-32: 1001, 31: 10 ** 12}, (-32, False)),
        ("DC alone gives f = 0 with flow", {0: 5000}, (0, False)),
        ("nothing above floor is no flow", {5: 1000, -5: 999}, (0, True)),
        ("48-bit power", {-31: (1 << 48) - 1, 30: (1 << 48) - 1}, (-31, False)),
    ]
    for name, values, expected in cases:
        got = model.max_frequency(spectrum(values), floor)
        check(name, got == expected, f"got {got}")

    # arrival order
    rng = np.random.default_rng(7)
    same = True
    for _ in range(200):
        values = rng.integers(0, 4, 64) * 1000
        forward = model.max_frequency(values, 1500)
        by_order = max(((abs(model.bin_frequency(k)), int(values[k]), model.bin_frequency(k) > 0), k)
                       for k in rng.permutation(64) if values[k] > 1500) if (values > 1500).any() else None
        expected = (model.bin_frequency(by_order[1]), False) if by_order else (0, True)
        same &= forward == expected
    check("result does not depend on bin order", same)


# Solver

def test_solver():
    print("solver", flush=True)

    def run(p, shift, frequencies):
        return model.solve(frequencies, model.Settings(0, shift, p))

    identity = [[1, 0, 0, 0], [0, 1, 0, 0]]
    check("shift 0 passes the product", run(identity, 0, [-3, 5, 0, 0]) == (-3, 5, False, 34))
    check("rounding adds half before the shift", run(identity, 1, [3, -3, 0, 0])[:2] == (2, -1))
    check("rounding at shift 8", run([[128, 0, 0, 0], [-128, 0, 0, 0]], 8, [1, 0, 0, 0])[:2] == (1, 0))
    full = [[32767] * 4, [-32768] * 4]
    check("both parts saturate", run(full, 0, [-32] * 4) == (-32768, 32767, True, 32768 ** 2 + 32767 ** 2))
    check("squared speed reaches 2^31", run([[32767] * 4] * 2, 0, [-32] * 4)[3] == 1 << 31)
    check("one part saturates", run([[1000, 0, 0, 0], [32767, 0, 0, 0]], 0, [31, 0, 0, 0])[:3] == (31000, 32767, True))
    check("32767 after rounding does not saturate",
          run([[32767, 0, 0, 0], [0] * 4], 1, [2, 0, 0, 0])[:3] == (32767, 0, False))
    check("32768 saturates", run([[16384, 0, 0, 0], [0] * 4], 0, [2, 0, 0, 0])[:3] == (32767, 0, True))
    check("-32768 does not saturate", run([[-16384, 0, 0, 0], [0] * 4], 0, [2, 0, 0, 0])[:3] == (-32768, 0, False))
    check("-32769 saturates", run([[-16384, -1, 0, 0], [0] * 4], 0, [2, 1, 0, 0])[:3] == (-32768, 0, True))


# Tracker

def test_tracker():
    print("tracker", flush=True)
    tracker = model.Tracker()
    steps = [
        ("first record of a region updates at speed 0", (5, 0, 0, [0] * 4), True),
        ("equal speed does not update", (5, 1, 0, [0] * 4), False),
        ("larger speed updates", (5, 2, 100, [0] * 4), True),
        ("no-flow blocks a larger speed", (5, 3, 500, [0, 0, 1, 0]), False),
        ("smaller speed does not update", (5, 4, 99, [0] * 4), False),
        ("other region starts invalid", (6, 9, 7, [0] * 4), True),
    ]
    for name, arguments, expected in steps:
        check(name, tracker.update(*arguments) == expected)
    check("stored word", tracker.word(5) == (1 << 38) | (2 << 32) | 100, f"{tracker.word(5):#x}")
    check("region never updated reads zero", tracker.word(7) == 0)


# Records, settings and the stream

def test_formats():
    print("record and register formats", flush=True)
    word = model.pack_record(-2, 3, 6143, 47, 2, [1, 0, 0, 1], True, True)
    expected = (0xFFFE) | (3 << 16) | (6143 << 32) | (47 << 45) | (2 << 51) | (0b1001 << 53) | (1 << 57) | (1 << 58)
    check("record fields", word == expected, f"{word:016x}")
    check("record round trip", model.unpack_record(word)["vx"] == -2 and model.unpack_record(word)["window"] == 47)
    settings = model.Settings(0xABCD_1234_5678, 7, [[-1, 2, -32768, 32767], [5, -6, 7, -8]])
    registers = settings.registers()
    check("register layout", registers[:4] == [0x12345678, 0xABCD, 7, 0x0002FFFF], str([hex(r) for r in registers]))
    again = model.Settings.from_registers(registers)
    check("register round trip", (again.floor, again.shift, again.p) == (settings.floor, settings.shift, settings.p))


def test_stream():
    print("stream parsing", flush=True)
    rng = np.random.default_rng(3)
    shape = (model.PIXELS, model.ANGLES, model.FRAMES)
    i_samples = rng.integers(-32768, 32768, shape)
    q_samples = rng.integers(-32768, 32768, shape)
    beats = model.block_beats(i_samples, q_samples, 42)
    back = model.unpack_block(beats)
    check("beat packing round trip", np.array_equal(back[0], i_samples) and np.array_equal(back[1], q_samples))
    line = beats[0].hex_line()
    check("beat line is 37 digits with tuser at bit 129", len(line) == 37 and int(line, 16) >> 129 == 42)

    def cut(block, length):
        block = [model.Beat(beat.data, False, beat.user) for beat in (block * 2)[:length]]
        block[-1].last = True
        return block

    out_of_range = [model.Beat(beat.data, beat.last, 6144) for beat in beats]
    stream = cut(beats, 1024) + cut(beats, 1023) + cut(beats, 1025) + out_of_range + cut(beats, 1) + cut(beats, 1024)
    results = model.Engine().run_stream(stream, model.Settings(0, 0, [[0] * 4] * 2))
    check("stream splits at tlast", [result.status for result in results]
          == ["good", "short", "long", "region range", "short", "good"])
    check("only good blocks give records", [len(result.records) for result in results] == [48, 0, 0, 0, 0, 48])


# Committed cases

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def test_cases(folder):
    print(f"committed cases in {folder}", flush=True)
    folders = sorted(path for path in folder.iterdir() if (path / "meta.hex").exists())
    check("cases present", len(folders) == 10, f"{len(folders)} found")
    for case in folders:
        beats = [model.Beat.from_hex(line) for line in (case / "stream.hex").read_text().split()]
        meta = read_hex(case / "meta.hex")
        for suffix in ("", "_b"):
            if not (case / f"settings{suffix}.hex").exists():
                continue
            settings = model.Settings.from_registers(read_hex(case / f"settings{suffix}.hex"))
            engine = model.Engine()
            results = engine.run_stream(beats, settings)
            records = [record for result in results for record in result.records]
            tracker = read_hex(case / f"tracker{suffix}.hex")
            words = [engine.tracker.word(line >> 39) for line in tracker]
            check(f"{case.name}{suffix} matches the model",
                  records == read_hex(case / f"expect{suffix}.hex")
                  and words == [line & ((1 << 39) - 1) for line in tracker]
                  and meta == [len(beats), len(records), len(tracker), len(results)])


def main():
    parser = argparse.ArgumentParser(description="Check the reference model.")
    parser.add_argument("--cases", type=Path, help="also check the committed cases in this folder")
    args = parser.parse_args()

    rng = np.random.default_rng(11)
    test_tables()
    test_window()
    test_fft(rng)
    test_finder()
    test_solver()
    test_tracker()
    test_formats()
    test_stream()
    if args.cases:
        test_cases(args.cases)

    if failures:
        print(f"FAILED: {len(failures)} checks: {', '.join(failures)}")
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
