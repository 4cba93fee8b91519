#!/usr/bin/env python3
"""Pin map of the routed top"""

import argparse
import re
import sys
import tomllib
from pathlib import Path

from bump_points import groups
from doc_block import list_table, replace_block

EDGES = ("west", "east", "north", "south")


def fail(message):
    sys.exit(f"pin-map: error: {message}")


def read_pins(path):
    """Die box in um and the pins of a DEF: name, direction, use, layers and location."""
    units = None
    die = None
    pins = []
    current = None
    in_pins = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                die = [float(value) for value in re.findall(r"-?\d+", line)]
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                current = {"name": words[1], "layers": [], "location": None, "direction": None, "use": "SIGNAL"}
                pins.append(current)
            if in_pins and current is not None:
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        current[key.lower()] = words[words.index(key) + 1]
                for layer, x1, y1, x2, y2 in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    current["layers"].append((layer, int(x1), int(y1), int(x2), int(y2)))
                placed = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if placed:
                    current["location"] = (int(placed.group(2)), int(placed.group(3)))
    if units is None or die is None or len(die) != 4:
        fail(f"{path} has no UNITS or DIEAREA line")
    if not pins:
        fail(f"{path} has no PINS section")
    return [value / units for value in die], units, pins


def edge_of(x, y, die):
    """The die edge nearest a point."""
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def bus_of(name):
    return re.sub(r"\[[0-9]+\]$", "", name)


def index_of(name):
    match = re.search(r"\[([0-9]+)\]$", name)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF of the top")
    parser.add_argument("--config", type=Path, default=Path("signoff/sde_top.toml"),
                        help="sign-off file with the bumps as power.sources")
    parser.add_argument("--doc", type=Path, required=True, help="document with the pin-map block")
    parser.add_argument("--run", required=True, help="the build of the DEF, for the document")
    args = parser.parse_args()

    die, units, pins = read_pins(args.def_file)
    print(f"pin-map: {len(pins)} pins in {args.def_file}, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    # Sort the signal pins into buses on their edges.
    buses = {}
    supply = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supply[pin["name"]] = pin
            continue
        if pin["location"] is None or len(pin["layers"]) != 1:
            fail(f"pin {pin['name']} has no single placed shape")
        layer, x1, y1, x2, y2 = pin["layers"][0]
        x = (pin["location"][0] + (x1 + x2) / 2) / units
        y = (pin["location"][1] + (y1 + y2) / 2) / units
        edge = edge_of(x, y, die)
        along = y if edge in ("west", "east") else x
        entry = buses.setdefault(bus_of(pin["name"]), {"edges": set(), "layers": set(), "direction": pin["direction"],
                                                       "along": {}, "bits": 0})
        entry["edges"].add(edge)
        entry["layers"].add(layer)
        entry["along"][index_of(pin["name"])] = along
        entry["bits"] += 1
    for name, entry in buses.items():
        if len(entry["edges"]) != 1:
            fail(f"{name} has pins on the {' and '.join(sorted(entry['edges']))} edges")

    # Frame bus: each exit directly below its entry.
    entry_x = buses.get("fbus_in", {}).get("along", {})
    exit_x = buses.get("fbus_out", {}).get("along", {})
    if not entry_x or set(entry_x) != set(exit_x):
        fail("fbus_in and fbus_out are missing or differ in their bits")
    if buses["fbus_in"]["edges"] != {"north"} or buses["fbus_out"]["edges"] != {"south"}:
        fail("fbus_in is not on the north edge or fbus_out not on the south edge")
    moved = [bit for bit in entry_x if abs(entry_x[bit] - exit_x[bit]) > 0.0005]
    if moved:
        fail(f"{len(moved)} frame-bus exits are not below their entries, for example bit {moved[0]} "
             f"at x = {entry_x[moved[0]]:.3f} and {exit_x[moved[0]]:.3f} um")
    bits = sorted(entry_x)
    pitch = (entry_x[bits[-1]] - entry_x[bits[0]]) / (bits[-1] - bits[0]) if len(bits) > 1 else 0.0
    regular = all(abs(entry_x[bit] - (entry_x[bits[0]] + pitch * (bit - bits[0]))) < 0.0005 for bit in bits)
    print(f"pin-map: {len(bits)} frame-bus bits, every exit below its entry")

    # Supply straps of each net on the top layer, and the bumps on them.
    config = tomllib.loads(args.config.read_text())
    sources = config.get("power", {}).get("sources", {})
    supply_rows = []
    for net in ("VDD", "VSS"):
        if net not in supply or net not in sources:
            fail(f"{net} has no supply pin in the DEF or no sources in {args.config}")
        straps = [shape for shape in supply[net]["layers"] if shape[0] == "M9"]
        if not straps:
            fail(f"{net} has no M9 shape")
        widths = {round(min(shape[3] - shape[1], shape[4] - shape[2]) / units, 3) for shape in straps}
        points = [(float(x), float(y)) for layer, x, y in sources[net] if layer == "M9"]
        columns = groups([x for x, _ in points], 8.0)
        rows = groups([y for _, y in points], 8.0)
        bumps = {(columns[x], rows[y]) for x, y in points}
        supply_rows.append([net, str(len(straps)), "/".join(f"{width:.1f}" for width in sorted(widths)),
                            str(len(bumps)), str(len(points))])
        print(f"pin-map: {net}: {len(straps)} M9 straps, {len(bumps)} bumps, {len(points)} feed points")

    # Write the tables.
    rows = []
    for edge in EDGES:
        names = sorted((name for name, entry in buses.items() if edge in entry["edges"]),
                       key=lambda name: min(buses[name]["along"].values()))
        for name in names:
            entry = buses[name]
            along = entry["along"].values()
            span = f"{min(along):.3f} to {max(along):.3f}" if entry["bits"] > 1 else f"{min(along):.3f}"
            rows.append([edge, f"``{name}``", entry["direction"].lower(), str(entry["bits"]),
                         "/".join(sorted(entry["layers"])), span])
    text = [
        f"Generated by ``scripts/pin_map.py`` (``make pin-map``) from the routed top's DEF in {args.run}.",
        f"The die is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um. Positions are pin centres in um, "
        "y along the west and east edges and x along the north and south edges.",
        "",
        list_table(["Edge", "Pins", "Dir", "Bits", "Layer", "Position (um)"], rows, "Signal pins by edge"),
        "",
    ]
    if regular:
        text.append(f"Bit i of ``fbus_in`` enters at x = {entry_x[bits[0]]:.3f} + {pitch:.3f} i um, "
                    f"and bit i of ``fbus_out`` leaves at the same x on the south edge.")
    else:
        text.append("Every bit of ``fbus_out`` leaves at the x of the same bit of ``fbus_in``, "
                    "on tracks that are not evenly spaced.")
    text += [
        "",
        list_table(["Net", "M9 straps", "Width (um)", "Bumps", "Feed points"], supply_rows,
                   "Supply pins on M9 and their bumps"),
    ]
    replace_block(args.doc, "pin_map", "\n".join(text))
    print("pin-map: done")


if __name__ == "__main__":
    main()
