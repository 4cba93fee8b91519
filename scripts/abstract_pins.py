#!/usr/bin/env python3
"""Pin edges and openings of a block abstract"""

import argparse
import re
import sys
from fnmatch import fnmatchcase
from pathlib import Path

EDGES = ("west", "east", "south", "north")
RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
EPSILON = 1e-6


class AbstractError(Exception):
    pass


def read_abstract(lines):
    """Return the size, the pins and the obstruction of the one macro in a LEF."""
    size = None
    pins = {}
    obstruction = []
    obstruction_at = None
    pin = None
    layer = None
    section = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words or words[0] == "#":
            continue
        keyword = words[0]
        if section is None:
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                section = "pin"
            elif keyword == "OBS":
                obstruction_at = number
                section = "obs"
            continue
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            match = RECT.match(line)
            if not match or layer is None:
                raise AbstractError(f"line {number + 1}: cannot read {line.strip()!r}")
            rect = tuple(float(value) for value in match.groups())
            (pin["rects"] if section == "pin" else obstruction).append((layer, rect))
        elif section == "pin" and keyword == "USE":
            pin["use"] = words[1]
        elif section == "pin" and keyword in ("DIRECTION", "SHAPE", "PORT"):
            pass
        elif keyword == "END" and section == "pin" and len(words) == 1:
            layer = None
        elif keyword == "END" and section == "pin" and words[1] == pin["name"]:
            pins[pin["name"]] = pin
            section = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
        else:
            raise AbstractError(f"line {number + 1}: unexpected {line.strip()!r}")
    if size is None or not pins or obstruction_at is None:
        raise AbstractError("no macro with a size, pins and an obstruction")
    return size, pins, obstruction, obstruction_at


def read_pitches(tech_lef):
    pitches = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "PITCH" and layer:
            pitches[layer] = float(words[1])
    return pitches


def touches(rect, edge, size):
    x0, y0, x1, y1 = rect
    width, height = size
    return {"west": x0 <= EPSILON, "east": x1 >= width - EPSILON,
            "south": y0 <= EPSILON, "north": y1 >= height - EPSILON}[edge]


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def subtract(rect, window):
    """Return the parts of a rectangle outside a window."""
    if not overlaps(rect, window):
        return [rect]
    x0, y0, x1, y1 = rect
    ix0, iy0, ix1, iy1 = max(x0, window[0]), max(y0, window[1]), min(x1, window[2]), min(y1, window[3])
    parts = []
    if ix0 > x0:
        parts.append((x0, y0, ix0, y1))
    if ix1 < x1:
        parts.append((ix1, y0, x1, y1))
    if iy0 > y0:
        parts.append((ix0, y0, ix1, iy0))
    if iy1 < y1:
        parts.append((ix0, iy1, ix1, y1))
    return parts


def check_pins(pins, size, rules, supply_layer):
    """Hold every pin to its edge and layers, and every supply pin to the supply layer."""
    faults = []
    counts = {}
    for name, pin in sorted(pins.items()):
        if not pin["rects"]:
            faults.append(f"{name} has no shape")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({layer for layer, _ in pin["rects"]})
            if layers != [supply_layer]:
                faults.append(f"supply pin {name} has shapes on {', '.join(layers)}, not {supply_layer} alone")
            counts[("supply", supply_layer)] = counts.get(("supply", supply_layer), 0) + len(pin["rects"])
            continue
        rule = next(((edge, layers) for pattern, edge, layers in rules if fnmatchcase(name, pattern)), None)
        if rule is None:
            faults.append(f"{name} matches no edge rule")
            continue
        edge, layers = rule
        for layer, rect in pin["rects"]:
            if layer not in layers:
                faults.append(f"{name} has a shape on {layer}, not on {'/'.join(layers)}")
            elif not touches(rect, edge, size):
                faults.append(f"{name} has a shape off the {edge} edge at {rect}")
        counts[(edge, pin["rects"][0][0])] = counts.get((edge, pin["rects"][0][0]), 0) + 1
    return faults, counts


def check_clearance(pins, obstruction, spacings):
    """Find pin shapes that an obstruction of their own layer covers or comes too near."""
    faults = []
    by_layer = {}
    for layer, rect in obstruction:
        by_layer.setdefault(layer, []).append(rect)
    for name, pin in sorted(pins.items()):
        for layer, rect in pin["rects"]:
            near = grow(rect, spacings.get(layer, 0.0))
            if any(overlaps(near, other) for other in by_layer.get(layer, [])):
                faults.append(f"the {layer} obstruction covers or nears {name}")
                break
    return faults


def open_windows(pins, obstruction, pitches, size):
    """Cut a window of one pitch round every pin shape out of the obstruction of its layer."""
    windows = {}
    for pin in pins.values():
        for layer, rect in pin["rects"]:
            pitch = pitches[layer]
            window = list(grow(rect, pitch))
            # Reach past the die edge, which the obstruction overhangs.
            for edge, side, outward in (("west", 0, -1.0), ("east", 2, 1.0), ("south", 1, -1.0), ("north", 3, 1.0)):
                if touches(rect, edge, size):
                    window[side] += outward
            windows.setdefault(layer, []).append(tuple(window))
    opened = []
    for layer, rect in obstruction:
        parts = [rect]
        for window in windows.get(layer, []):
            parts = [piece for part in parts for piece in subtract(part, window)]
        opened.extend((layer, part) for part in parts)
    return opened, sum(len(layer_windows) for layer_windows in windows.values())


def write_obstruction(lines, at, obstruction):
    """Replace the macro's obstruction section with the given shapes, layer by layer."""
    end = next(number for number in range(at, len(lines)) if lines[number].split() == ["END"])
    order = []
    for layer, _ in obstruction:
        if layer not in order:
            order.append(layer)
    section = ["  OBS"]
    for layer in order:
        section.append(f"    LAYER {layer} ;")
        section.extend(f"     RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"
                       for name, (x0, y0, x1, y1) in obstruction if name == layer)
    section.append("  END")
    return lines[:at] + section + lines[end + 1:]


def parse_rule(text):
    pattern, _, place = text.partition("=")
    edge, _, layers = place.partition(":")
    if edge not in EDGES or not layers:
        raise argparse.ArgumentTypeError(f"{text!r} is not PATTERN=EDGE:LAYER[,LAYER]")
    return pattern, edge, layers.split(",")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=Path)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--edge", type=parse_rule, action="append", required=True,
                        help="PATTERN=EDGE:LAYER[,LAYER] for signal pins, first match first")
    parser.add_argument("--check-only", action="store_true", help="check the abstract as it stands")
    args = parser.parse_args()

    try:
        lines = args.lef.read_text().splitlines()
        size, pins, obstruction, at = read_abstract(lines)
        pitches = read_pitches(args.tech_lef)
        layers = {layer for pin in pins.values() for layer, _ in pin["rects"]}
        missing = sorted(layer for layer in layers if layer not in pitches)
        if missing:
            raise AbstractError(f"no pitch for {', '.join(missing)} in {args.tech_lef}")
    except (OSError, ValueError, IndexError, AbstractError) as error:
        print(f"abstract_pins: FAIL, {args.lef}: {error}")
        return 1

    print(f"abstract_pins: {args.lef}, {len(pins)} pins, {size[0]:g} x {size[1]:g} um")
    faults, counts = check_pins(pins, size, args.edge, args.supply_layer)
    for (edge, layer), count in sorted(counts.items()):
        print(f"  {edge:6s} {layer:4s} {count:5d}")

    if not args.check_only and not faults:
        before = len(obstruction)
        obstruction, windows = open_windows(pins, obstruction, pitches, size)
        lines = write_obstruction(lines, at, obstruction)
        print(f"abstract_pins: {windows} windows opened, obstruction from {before} to {len(obstruction)} shapes")

    # Keep the obstruction half a pitch from every pin, which is the wire spacing on these layers.
    faults += check_clearance(pins, obstruction, {layer: pitch / 2 for layer, pitch in pitches.items()})
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"abstract_pins: FAIL, {len(faults)} faults in {args.lef}")
        return 1
    if not args.check_only:
        args.lef.write_text("\n".join(lines) + "\n")
    print(f"abstract_pins: PASS, every pin on its edge and layer and clear of the obstruction")
    return 0


if __name__ == "__main__":
    sys.exit(main())
