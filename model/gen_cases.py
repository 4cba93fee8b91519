#!/usr/bin/env python3
"""Karst-SDE test case generator"""

import argparse
import math
import sys
import time
from pathlib import Path

import numpy as np

import sde_model as model

ANGLES_DEG = (-20.0, -7.0, 7.0, 20.0)


# Signal synthesis

def doppler_matrix():
    """Bins of Doppler shift per angle for one bin-unit of vx and vz."""
    return np.array([[math.sin(math.radians(a)), 1 + math.cos(math.radians(a))]
                     for a in ANGLES_DEG])


def solver_settings(floor, shift, scale):
    """Return settings whose P is the scaled pseudo-inverse of the Doppler matrix."""
    inverse = np.linalg.pinv(doppler_matrix())
    p = np.round(inverse * scale * (1 << shift)).astype(int).tolist()
    return model.Settings(floor, shift, p)


def quantize(samples):
    return np.clip(np.round(samples), -32768, 32767).astype(np.int64)


def tone(rng, frequency, amplitude, sigma, real=False):
    """Return (I, Q) of a tone whose frequency (bins) and amplitude vary by frame."""
    frequency = np.broadcast_to(np.asarray(frequency, dtype=float), (model.FRAMES,))
    amplitude = np.broadcast_to(np.asarray(amplitude, dtype=float), (model.FRAMES,))
    phase = rng.uniform(0, 2 * math.pi) + 2 * math.pi / model.POINTS * np.cumsum(frequency)
    signal = amplitude * np.exp(1j * phase)
    if real:
        return quantize(signal.real + rng.normal(0, sigma, model.FRAMES)), np.zeros(model.FRAMES, np.int64)
    noise = rng.normal(0, sigma, model.FRAMES) + 1j * rng.normal(0, sigma, model.FRAMES)
    signal = signal + noise
    return quantize(signal.real), quantize(signal.imag)


def empty_block():
    shape = (model.PIXELS, model.ANGLES, model.FRAMES)
    return np.zeros(shape, np.int64), np.zeros(shape, np.int64)


def pulsatile(base, swing, cycles, phase):
    frames = np.arange(model.FRAMES)
    return base + swing * np.sin(2 * math.pi * cycles * frames / model.FRAMES + phase)


def flow_block(rng, velocity_x, velocity_z, amplitude, sigma):
    """Return (I, Q) for one region whose pixels move at about (vx, vz) bins."""
    matrix = doppler_matrix()
    i_samples, q_samples = empty_block()
    for pixel in range(model.PIXELS):
        factor = 1 + rng.normal(0, 0.04)
        for angle in range(model.ANGLES):
            frequency = factor * (matrix[angle, 0] * velocity_x + matrix[angle, 1] * velocity_z)
            level = amplitude[angle] if np.ndim(amplitude) else amplitude
            level = level * rng.uniform(0.8, 1.2)
            i_samples[pixel, angle], q_samples[pixel, angle] = tone(rng, frequency, level, sigma)
    return i_samples, q_samples


def random_flow_block(rng):
    velocity_x = pulsatile(rng.uniform(-12, 12), rng.uniform(0, 4), rng.integers(1, 4), rng.uniform(0, 6))
    velocity_z = pulsatile(rng.uniform(-8, 8), rng.uniform(0, 2), rng.integers(1, 4), rng.uniform(0, 6))
    amplitude = rng.uniform(2500, 7000, model.ANGLES)
    return flow_block(rng, velocity_x, velocity_z, amplitude, rng.uniform(50, 200))


# Case container

class Case:
    def __init__(self, name, settings, settings_b=None):
        self.name = name
        self.settings = settings
        self.settings_b = settings_b
        self.beats = []
        self.blocks = 0

    def add_block(self, region, samples, beats=model.BLOCK_BEATS):
        """Append one block; a long one repeats its first frames after the 1,024th beat."""
        full = model.block_beats(samples[0], samples[1], region)
        full = full + full[:max(beats - len(full), 0)]
        block = [model.Beat(beat.data, False, region) for beat in full[:beats]]
        block[-1].last = True
        self.beats.extend(block)
        self.blocks += 1


# Case definitions

def case_basic():
    rng = np.random.default_rng(101)
    case = Case("basic", solver_settings(floor=0x1_4000_0000, shift=5, scale=256))
    velocities = ((6.0, 3.0), (-9.0, 5.0), (11.0, -6.0), (-3.0, -7.5))
    for region, (vx, vz) in zip((12, 2060, 4108, 6143), velocities):
        case.add_block(region, flow_block(rng, vx, vz, 5000, 100))
    return case


def case_workload():
    rng = np.random.default_rng(202)
    case = Case("workload", solver_settings(floor=0x1_4000_0000, shift=5, scale=256))
    regions = (0, 6143, 1000, 2047, 2048, 4095, 4096, 1000,
               3071, 5000, 0, 123, 2048, 6000, 1000, 77)
    for region in regions:
        case.add_block(region, random_flow_block(rng))
    return case


def case_settings():
    rng = np.random.default_rng(303)
    bundle_a = solver_settings(floor=0x1_4000_0000, shift=5, scale=256)
    bundle_b = solver_settings(floor=0x0_6000_0000, shift=3, scale=-100)
    case = Case("settings", bundle_a, bundle_b)
    for region in (40, 41, 2100, 2101, 4200, 4201, 6100, 6101):
        case.add_block(region, random_flow_block(rng))
    return case


def case_saturation():
    rng = np.random.default_rng(404)
    p = [[32767, 32767, 32767, 32767], [32767, -32768, 32767, 32767]]
    amplitude = 12000
    # Set the floor to half a tone's peak power. The Hann neighbours of the
    # tone reach a quarter, so a tone at bin 31 is not read as -32.
    peak = model.PIXELS * (amplitude * sum(model.HANN) / 32768) ** 2
    case = Case("saturation", model.Settings(int(peak * 0.5), 0, p))
    plans = (
        (-32, -32, -32, -32),
        (31, 31, 31, 31),
        (-32, -32, 31, 31),
        (31, -32, 31, -32),
    )
    for index, plan in enumerate(plans):
        i_samples, q_samples = empty_block()
        for pixel in range(model.PIXELS):
            for angle in range(model.ANGLES):
                level = np.full(model.FRAMES, float(amplitude))
                frequency = np.full(model.FRAMES, float(plan[angle]))
                if index == 3:
                    # fade angles 0 and 3 so that one part leaves saturation, then every angle
                    frames = np.arange(model.FRAMES)
                    stop = {0: 110, 3: 150}.get(angle, 215)
                    level = level * np.clip((stop - frames) / 16, 0, 1)
                i_samples[pixel, angle], q_samples[pixel, angle] = tone(rng, frequency, level, 30)
        case.add_block(300 + index, (i_samples, q_samples))
    return case


def case_malformed():
    rng = np.random.default_rng(505)
    case = Case("malformed", solver_settings(floor=0x1_4000_0000, shift=5, scale=256))
    strong = flow_block(rng, 14.0, 9.0, 9000, 50)
    case.add_block(100, random_flow_block(rng))
    case.add_block(101, strong, beats=600)
    case.add_block(102, random_flow_block(rng))
    case.add_block(102, strong, beats=1100)
    case.add_block(6200, strong)
    case.add_block(104, random_flow_block(rng))
    case.add_block(101, strong, beats=1)
    return case


def case_same_region():
    rng = np.random.default_rng(606)
    case = Case("same_region", solver_settings(floor=0x1_4000_0000, shift=5, scale=256))
    frames = np.arange(model.FRAMES)
    # rise then fall
    rise_fall = 3 + 7 * np.sin(math.pi * frames / model.FRAMES)
    # start below the first peak, end above it
    late_rise = 2 + 14 * (frames / model.FRAMES) ** 2
    # stay below the stored peak
    low = pulsatile(4.0, 1.5, 2, 0.0)
    plans = ((7, rise_fall, 0.8), (7, late_rise, 0.8), (9, rise_fall, 0.6), (7, low, 0.8))
    for region, speed, ratio in plans:
        case.add_block(region, flow_block(rng, speed, ratio * speed * 0.5, 5000, 80))
    return case


def floor_on_bin(blocks, nominal):
    """Return a floor equal to a summed power that would win under >= floor.

    The finder compares strictly, so at this floor that window's bin is
    dropped and its result differs from the one at floor - 1.
    """
    best = None
    for samples in blocks:
        spectra, _ = model.block_spectra(*samples)
        for spectrum in spectra.reshape(-1, model.POINTS):
            for k in range(model.POINTS):
                value = int(spectrum[k])
                if not nominal // 2 <= value <= nominal * 2:
                    continue
                winner, _ = model.max_frequency(spectrum, value - 1)
                if winner == model.bin_frequency(k) and (best is None or abs(value - nominal) < abs(best - nominal)):
                    best = value
    return best


def case_noflow():
    rng = np.random.default_rng(707)
    frames = np.arange(model.FRAMES)
    fade_out = np.clip((160 - frames) / 48, 0, 1)
    fade_in = np.clip((frames - 72) / 24, 0, 1)
    gap = np.clip(np.abs(frames - 128) / 40 - 0.6, 0, 1)
    pulse = np.clip(-np.sin(2 * math.pi * 2 * frames / model.FRAMES) * 1.5, 0, 1)
    plans = (
        # DC clutter alone at first, then flow on every angle, angle 3 fading out
        (20, (fade_in, fade_in, fade_in, fade_in * fade_out), 1800),
        # angle 1 starts late, then every angle drops out in the middle
        (21, (gap, gap * fade_in, gap, gap), 0),
        # angles 0 and 2 pulse, 1 and 3 steady
        (22, (pulse, 1, pulse, 1), 0),
        # weak flow near the floor on angles 0 and 2
        (20, (0.25 + 0.15 * np.sin(frames / 9), 0.5, 0.3 + 0.2 * np.sin(frames / 13), 0.6 * fade_out), 0),
    )
    matrix = doppler_matrix()
    velocity_x = pulsatile(-10.0, 3.0, 1, 0.5)
    velocity_z = pulsatile(6.0, 1.0, 2, 1.0)
    blocks = []
    for region, envelopes, clutter in plans:
        i_samples, q_samples = empty_block()
        for pixel in range(model.PIXELS):
            for angle in range(model.ANGLES):
                frequency = matrix[angle, 0] * velocity_x + matrix[angle, 1] * velocity_z
                i_part, q_part = tone(rng, frequency, 6000 * np.asarray(envelopes[angle]), 60)
                i_samples[pixel, angle] = quantize(i_part + clutter)
                q_samples[pixel, angle] = q_part
        blocks.append((region, (i_samples, q_samples)))

    floor = floor_on_bin([samples for _, samples in blocks], 0x1_4000_0000)
    case = Case("noflow", solver_settings(floor=floor, shift=5, scale=256))
    for region, samples in blocks:
        case.add_block(region, samples)
    return case


def case_ties():
    rng = np.random.default_rng(808)
    case = Case("ties", model.Settings(0x8000_0000, 4, [[900, -700, 500, -300], [200, 400, 600, 800]]))
    frames = np.arange(model.FRAMES)

    # Sweep real tones so that the top bin crosses multiples of 4, where the
    # transform of real data gives bins +k and -k exactly equal power.
    for region in (50, 51):
        i_samples, q_samples = empty_block()
        for pixel in range(model.PIXELS):
            for angle in range(model.ANGLES):
                frequency = 5 + 6 * angle + 4 * frames / model.FRAMES + region - 50
                i_samples[pixel, angle], q_samples[pixel, angle] = tone(rng, frequency, 9000, 40, real=True)
        case.add_block(region, (i_samples, q_samples))

    # Place alternating impulses every 16 frames, so that the spectrum repeats
    # every 4 bins and the top pair is +31 and -31 or +30 and -30. Windows 0,
    # 4, 8 and so on see them only where every twiddle is exact.
    levels = (np.full(16, 30000.0), np.full(16, 16000.0),
              np.linspace(8000, 32000, 16), 16000 + 14000 * (np.arange(16) % 2))
    for region in (52, 53):
        i_samples, q_samples = empty_block()
        for pixel in range(model.PIXELS):
            for angle in range(model.ANGLES):
                signs = (-1.0) ** np.arange(16)
                values = signs * levels[angle] * rng.uniform(0.95, 1.0) + rng.normal(0, 300, 16)
                i_samples[pixel, angle, ::16] = quantize(values)
        case.add_block(region, (i_samples, q_samples))
    return case


def floor_near_decisions(blocks, margin):
    """Return the floor at which the most finder decisions change when it moves by margin.

    The candidates are percentiles of all summed powers. Returns (floor, decisions moved, decisions).
    """
    spectra = np.concatenate([model.block_spectra(*samples)[0].reshape(-1, model.POINTS) for samples in blocks])
    best = None
    for floor in sorted({int(np.percentile(spectra, q)) for q in range(5, 100, 5)}):
        moved = 0
        for spectrum in spectra:
            decisions = {model.max_frequency(spectrum, int(floor * scale)) for scale in (1 - margin, 1, 1 + margin)}
            moved += len(decisions) > 1
        if best is None or moved > best[1]:
            best = (floor, moved, len(spectra))
    return best


def case_weak_flow():
    rng = np.random.default_rng(909)
    frames = np.arange(model.FRAMES)
    matrix = doppler_matrix()
    blocks = []
    for region in (30, 2090, 4150, 6120):
        velocity_x = pulsatile(rng.uniform(-12, 12), rng.uniform(0, 4), rng.integers(1, 4), rng.uniform(0, 6))
        velocity_z = pulsatile(rng.uniform(-8, 8), rng.uniform(0, 2), rng.integers(1, 4), rng.uniform(0, 6))
        i_samples, q_samples = empty_block()
        for pixel in range(model.PIXELS):
            for angle in range(model.ANGLES):
                frequency = matrix[angle, 0] * velocity_x + matrix[angle, 1] * velocity_z
                i_part, q_part = tone(rng, frequency, 3 * rng.uniform(0.8, 1.2), 0.7)
                # wall clutter near DC, whose slow motion swings its phase by 0.3 rad
                level = 8000 * rng.uniform(0.7, 1.0)
                phase = rng.uniform(0, 2 * math.pi) + 0.3 * np.sin(2 * math.pi * frames / model.FRAMES + rng.uniform(0, 6))
                i_samples[pixel, angle] = quantize(i_part + level * np.cos(phase))
                q_samples[pixel, angle] = quantize(q_part + level * np.sin(phase))
        blocks.append((region, (i_samples, q_samples)))

    # Put the floor among the noise bins, where a decision can move with the
    # last bit of one windowed sample. The clutter keeps the samples large, so
    # that their window products fall at every distance from a rounding step,
    # which samples of a few LSB never do.
    floor, moved, decisions = floor_near_decisions([samples for _, samples in blocks], 0.02)
    print(f"  floor {floor}: {moved} of {decisions} decisions change when it moves by 2%", flush=True)
    case = Case("weak_flow", solver_settings(floor=floor, shift=5, scale=256))
    for region, samples in blocks:
        case.add_block(region, samples)
    return case


def case_shift_clamp():
    # Solve at shift 8, the value that a SHIFT write above 8 leaves.
    rng = np.random.default_rng(1101)
    case = Case("shift_clamp", solver_settings(floor=0x1_4000_0000, shift=8, scale=64))
    velocities = ((7.0, 2.5), (-10.0, 4.0), (4.5, -6.5), (-2.0, -3.0))
    for region, (vx, vz) in zip((33, 2081, 4129, 6142), velocities):
        case.add_block(region, flow_block(rng, vx, vz, 5000, 100))
    return case


CASES = {
    "basic": case_basic,
    "workload": case_workload,
    "settings": case_settings,
    "saturation": case_saturation,
    "malformed": case_malformed,
    "same_region": case_same_region,
    "noflow": case_noflow,
    "ties": case_ties,
    "weak_flow": case_weak_flow,
    "shift_clamp": case_shift_clamp,
}


# Output files

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def run_model(case, settings):
    engine = model.Engine()
    results = engine.run_stream(case.beats, settings)
    records = [record for result in results for record in result.records]
    regions = sorted({result.region for result in results if result.region < model.REGIONS})
    tracker = [f"{(region << 39) | engine.tracker.word(region):013x}" for region in regions]
    return results, records, tracker


def dump_debug(folder, results, settings):
    folder.mkdir(parents=True, exist_ok=True)
    for index, result in enumerate(results):
        lines = [f"block {index} region {result.region} {result.status}"]
        if result.status == "good":
            lines.append(f"floor {settings.floor} shift {settings.shift} p {settings.p}")
            lines.append("")
            lines.append("finder: window, then f and no-flow for angles 0 to 3")
            for window in range(model.WINDOWS):
                fields = [f"{result.finder[angle][window][0]:4d} {int(result.finder[angle][window][1])}"
                          for angle in range(model.ANGLES)]
                lines.append(f"{window:2d}  " + "   ".join(fields))
            re, im = result.first_window
            for angle in range(model.ANGLES):
                lines.append("")
                lines.append(f"window 0 angle {angle}: bin, X re and im for pixels 0 to 3, summed power")
                for k in range(model.POINTS):
                    pixels = " ".join(f"{re[pixel, angle, k]:8d} {im[pixel, angle, k]:8d}"
                                      for pixel in range(model.PIXELS))
                    lines.append(f"{k:2d}  {pixels}  {result.spectra[angle, 0, k]:15d}")
        write_lines(folder / f"block{index:02d}.txt", lines)


def finder_coverage(spectrum, floor, f):
    """Classify one finder decision: pair tie, pair by power, floor edge or plain."""
    if floor > 0 and model.max_frequency(spectrum, floor - 1)[0] != f:
        return "floor edge"
    if 0 < abs(f) < model.POINTS // 2:
        low, high = int(spectrum[-abs(f) % model.POINTS]), int(spectrum[abs(f)])
        if low > floor and high > floor:
            return "pair tie" if low == high else "pair by power"
    return "plain"


def summarize(results, records, settings):
    counts = dict.fromkeys(("no-flow", "pair tie", "pair by power", "floor edge",
                            "saturated", "one part saturated", "peak",
                            "equal speed", "no-flow skip"), 0)
    frequencies = []
    stored = {}
    for result in results:
        if result.status != "good":
            continue
        for angle in range(model.ANGLES):
            for window in range(model.WINDOWS):
                f, no_flow = result.finder[angle][window]
                frequencies.append(f)
                counts["no-flow"] += no_flow
                kind = finder_coverage(result.spectra[angle, window], settings.floor, f)
                if kind != "plain":
                    counts[kind] += 1
        for word, speed in zip(result.records, result.speeds):
            fields = model.unpack_record(word)
            parts = [value in (-32768, 32767) for value in (fields["vx"], fields["vz"])]
            counts["saturated"] += fields["saturated"]
            counts["one part saturated"] += fields["saturated"] and parts[0] != parts[1]
            counts["peak"] += fields["peak"]
            previous = stored.get(result.region)
            if any(fields["no_flow"]):
                counts["no-flow skip"] += previous is None or speed > previous
            elif previous == speed:
                counts["equal speed"] += 1
            if fields["peak"]:
                stored[result.region] = speed
    listing = ", ".join(f"{value} {name}" for name, value in counts.items())
    return (f"{len(records)} records, f from {min(frequencies, default=0)} to "
            f"{max(frequencies, default=0)}\n    {listing}")


def write_case(case, out_root, dump_root):
    folder = out_root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "stream.hex", [beat.hex_line() for beat in case.beats])

    bundles = [("", case.settings)]
    if case.settings_b:
        bundles.append(("_b", case.settings_b))
    for suffix, settings in bundles:
        results, records, tracker = run_model(case, settings)
        write_lines(folder / f"settings{suffix}.hex", [f"{word:08x}" for word in settings.registers()])
        write_lines(folder / f"expect{suffix}.hex", [f"{word:016x}" for word in records])
        write_lines(folder / f"tracker{suffix}.hex", tracker)
        if dump_root:
            dump_debug(dump_root / f"{case.name}{suffix}", results, settings)
        print(f"  {case.name}{suffix}: {summarize(results, records, settings)}", flush=True)

    meta = [len(case.beats), len(records), len(tracker), case.blocks]
    write_lines(folder / "meta.hex", [f"{value:08x}" for value in meta])
    return sum(path.stat().st_size for path in folder.iterdir())


def main():
    parser = argparse.ArgumentParser(description="Write the test cases from the reference model.")
    parser.add_argument("--out", type=Path, default=Path("tests/cases"))
    parser.add_argument("--dump", type=Path, help="folder for the per-block debug listings")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    for name in args.cases:
        if name not in CASES:
            sys.exit(f"unknown case {name}")

    start = time.time()
    for name in args.cases:
        case_start = time.time()
        print(f"case {name}", flush=True)
        size = write_case(CASES[name](), args.out, args.dump)
        print(f"  {size / 1024:.0f} KiB in {time.time() - case_start:.1f} s", flush=True)
    print(f"done: {len(args.cases)} cases in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
