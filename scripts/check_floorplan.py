#!/usr/bin/env python3
"""Floorplan and scan checks on a placed DEF and the flow's settings."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# targets of the specification, by level
LEVELS = {
    "slice": {
        "utilization": 0.63,
        "pin_edge": "bottom",
        "pin_span": (0.75, 1.0),
        "top_signal_layer": "M6",
        "top_supply_layer": "M6",
        "scan_chains": "SLICE_SCAN_CHAINS",
    },
}

MEMORY_MASTERS = ("fakeram*", "fakeregfile*")
UPRIGHT = {"N", "S", "FN", "FS"}
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
PLAIN_FLOPS = ("DFF*", "DHL*", "DLL*")
SCAN_FLOPS = ("SDFH*",)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else 0


# LEF: size and class of every master
def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "width": 0.0, "height": 0.0, "pins": {}}
                pin = None
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = ""
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1].rstrip(";")
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# DEF: die, components, pins, supply layers and net connections
def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "wire_layers": set()}
    design["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / design["dbu"] for value in die.groups())

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        entry = {"master": words[2], "place": None, "orient": None}
        for status in ("PLACED", "FIXED", "FIRM"):
            if status in words:
                at = words.index(status)
                entry["place"] = (int(words[at + 2]) / design["dbu"], int(words[at + 3]) / design["dbu"])
                entry["orient"] = words[at + 5]
        design["components"][words[1]] = entry

    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        entry = {"layer": None, "place": None, "use": "SIGNAL"}
        if "USE" in words:
            entry["use"] = words[words.index("USE") + 1]
        if "LAYER" in words:
            entry["layer"] = words[words.index("LAYER") + 1]
        for status in ("PLACED", "FIXED"):
            if status in words:
                at = words.index(status)
                entry["place"] = (int(words[at + 2]) / design["dbu"], int(words[at + 3]) / design["dbu"])
        design["pins"][words[1]] = entry

    for statement in section("SPECIALNETS").split(";"):
        design["special_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))

    for statement in section("NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        design["wire_layers"] |= set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))
    return design


# flow settings: plain 'set name value' lines
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match and "[" not in match.group(2) and "$" not in match.group(2):
            settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def package_value(path, name):
    match = re.search(r"\b%s\s*=\s*(\d+)" % name, Path(path).read_text())
    return int(match.group(1))


def cell_box(entry, master):
    x, y = entry["place"]
    width, height = master["width"], master["height"]
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


class Checks:
    def __init__(self):
        self.failed = 0

    def report(self, name, problems, summary):
        if problems:
            self.failed += 1
            print(f"FAIL {name}: {summary}")
            for line in problems[:10]:
                print(f"     {line}")
            if len(problems) > 10:
                print(f"     ... and {len(problems) - 10} more")
        else:
            print(f"PASS {name}: {summary}")


def check_level(checks, design, masters, settings, target, package):
    components = design["components"]
    unknown = sorted({entry["master"] for entry in components.values() if entry["master"] not in masters})
    checks.report("masters", unknown, f"{len(components)} components, every master in the LEF files")
    if unknown:
        return

    # utilization: standard cells with taps over the core less the macros
    die = design["die"]
    core_area = (die[2] - die[0]) * (die[3] - die[1])
    macro_area = cell_area = 0.0
    for entry in components.values():
        master = masters[entry["master"]]
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif "SPACER" not in master["class"] and not entry["master"].startswith(("FILLER", "DECAP")):
            cell_area += area
    utilization = cell_area / (core_area - macro_area)
    planned = float(settings["target_utilization"][0])
    problems = []
    if abs(planned - target["utilization"]) > 1e-6:
        problems.append(f"the flow aims at {planned:.0%}, the target is {target['utilization']:.0%}")
    if utilization > target["utilization"]:
        problems.append(f"placed utilization {utilization:.1%} is over {target['utilization']:.0%}")
    checks.report("utilization", problems, f"{cell_area:.0f} um2 of cells over {core_area - macro_area:.0f} um2 is {utilization:.1%}")

    # memory orientation
    problems = []
    memories = 0
    for name, entry in components.items():
        if any(fnmatch.fnmatch(entry["master"], pattern) for pattern in MEMORY_MASTERS):
            memories += 1
            if entry["orient"] not in UPRIGHT:
                problems.append(f"{name} is {ORIENT_NAMES.get(entry['orient'], entry['orient'])}")
    checks.report("orientation", problems, f"{memories} memories placed R0, MY, MX or R180")

    # keep-outs: no standard cell within the halo of a macro
    halo = float(settings["macro_halo"][0])
    keepouts = []
    for name, entry in components.items():
        master = masters[entry["master"]]
        if master["class"].startswith("BLOCK") and entry["place"]:
            box = cell_box(entry, master)
            keepouts.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    problems = []
    for name, entry in components.items():
        master = masters[entry["master"]]
        if master["class"].startswith("BLOCK") or not entry["place"]:
            continue
        box = cell_box(entry, master)
        for macro, keepout in keepouts:
            if overlaps(box, keepout):
                problems.append(f"{name} lies within {halo} um of {macro}")
    checks.report("keep-outs", problems, f"no standard cell within {halo} um of {len(keepouts)} macros")

    # pins on their edge and span
    width = die[2] - die[0]
    edge = target["pin_edge"]
    start, end = (die[0] + share * width for share in target["pin_span"])
    problems = []
    if settings["pin_edge"] != [edge] or tuple(map(float, settings["pin_span"])) != target["pin_span"]:
        problems.append(f"the flow places pins on {settings['pin_edge']} {settings['pin_span']}")
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        if not pin["place"]:
            problems.append(f"{name} is not placed")
            continue
        x, y = pin["place"]
        edges = {"bottom": abs(y - die[1]) < 0.1, "top": abs(y - die[3]) < 0.1, "left": abs(x - die[0]) < 0.1, "right": abs(x - die[2]) < 0.1}
        if not edges[edge] or not start <= x <= end:
            problems.append(f"{name} at ({x:.2f}, {y:.2f})")
    checks.report("pins", problems, f"{len(signal_pins)} signal pins on the {edge} edge from {start:.1f} to {end:.1f} um")

    # routing layers
    top_signal = layer_number(target["top_signal_layer"])
    top_supply = layer_number(target["top_supply_layer"])
    problems = []
    if layer_number(settings["signal_layers"][0].split("-")[-1]) > top_signal:
        problems.append(f"the flow routes signals up to {settings['signal_layers'][0]}")
    if layer_number(settings["supply_top_layer"][0]) > top_supply:
        problems.append(f"the flow puts supply up to {settings['supply_top_layer'][0]}")
    problems += [f"pin {name} on {pin['layer']}" for name, pin in signal_pins.items() if layer_number(pin["layer"] or "") > top_signal]
    problems += [f"signal wires on {layer}" for layer in sorted(design["wire_layers"]) if layer_number(layer) > top_signal]
    problems += [f"supply on {layer}" for layer in sorted(design["special_layers"]) if layer_number(layer) > top_supply]
    checks.report("layers", problems, f"signals up to {target['top_signal_layer']}, supply up to {target['top_supply_layer']}")

    # scan: no plain flop left, and every scan flop on one of the chains
    exempt = settings.get("scan_exempt", [])
    scan_flops = {name for name, entry in components.items() if any(fnmatch.fnmatch(entry["master"], p) for p in SCAN_FLOPS)}
    problems = []
    for name, entry in components.items():
        if any(fnmatch.fnmatch(entry["master"], p) for p in PLAIN_FLOPS) and not any(fnmatch.fnmatch(name, p) for p in exempt):
            problems.append(f"{name} is a plain {entry['master']}")
    checks.report("scan flops", problems, f"{len(scan_flops)} scan flops, plain ones only at {' '.join(exempt) or 'none'}")

    # Repair may put buffers and inverter pairs into a chain, so the trace walks through them.
    chains = package_value(package, target["scan_chains"])
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net
    repeaters = {name for name, entry in components.items() if re.match(r"(BUF|INV|HB)", entry["master"])}

    def next_stops(net):
        flops, ends, todo, visited = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for comp, pin in design["nets"].get(current, []):
                if comp == "PIN":
                    ends.append(pin)
                elif pin == "SI" and comp in scan_flops:
                    flops.append(comp)
                elif comp in repeaters and pin == "A":
                    todo.append(net_of.get((comp, "Y")))
        return flops, ends

    problems = []
    seen = set()
    lengths = []
    for chain in range(chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while True:
            flops, ends = next_stops(net)
            if len(flops) != 1:
                if f"scan_out[{chain}]" not in ends or flops:
                    problems.append(f"chain {chain} breaks after {length} flops at net {net}")
                break
            flop = flops[0]
            if flop in seen:
                problems.append(f"chain {chain} meets {flop} twice")
                break
            seen.add(flop)
            length += 1
            net = net_of.get((flop, "QN"))
        lengths.append(length)
    missed = scan_flops - seen
    if missed:
        problems.append(f"{len(missed)} scan flops on no chain, such as {sorted(missed)[0]}")
    checks.report("scan chains", problems, f"{chains} chains of {', '.join(map(str, lengths))} flops")


# the top: four mirrored slices, the tracker column and the frame bus
TOP = {
    "slices": {"u_slice_nw": "N", "u_slice_ne": "FN", "u_slice_sw": "FS", "u_slice_se": "S"},
    "max_channel": 12.0,
    "edges": {"left": ("clk", "rst_n", "pclk", "presetn", "s_axis_*", "apb_*", "scan_*", "test_mode"),
              "right": ("m_axis_*",), "top": ("fbus_in*",), "bottom": ("fbus_out*",)},
    "stations": {"u_fbus_st1": "north strip", "u_fbus_st2": "spine", "u_fbus_st3": "south strip"},
    "top_signal_layer": "M7",
    "top_supply_layer": "M9",
    "bus_layer": "M7",
    "bus_width": 0.032,
    "scan_chains": "TOP_SCAN_CHAINS",
    "spare_prefix": "spare_g",
    "spare_mix": {"two-input NAND": ("NAND2*",), "two-input NOR": ("NOR2*",), "inverter": ("INV*",),
                  "AND-OR-invert": ("AOI21*", "AOI22*"), "OR-AND-invert": ("OAI21*", "OAI22*"),
                  "mux stand-in": ("AO22*",), "scan flop": ("SDFH*",), "tie high": ("TIEHI*",), "tie low": ("TIELO*",)},
}


def special_shapes(path, layer):
    """Boxes of the supply wires and vias on one layer, from the DEF and its via definitions."""
    text = Path(path).read_text()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for statement in (section.group(1) if section else "").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if "LAYERS" in words and layer in words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]:
            vias[words[1]] = True
        for rect in re.finditer(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            if rect.group(1) == layer:
                vias[words[1]] = True
    boxes = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for match in re.finditer(r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) (?:\( (\S+) (\S+)(?: -?\d+)? \)|(\w+))",
                             section.group(1) if section else ""):
        name, width, x0, y0, x1, y1, via = match.groups()
        x0, y0 = int(x0) / dbu, int(y0) / dbu
        if via:
            if via in vias:
                boxes.append((x0, y0, x0, y0))
        elif name == layer:
            x1 = x0 if x1 == "*" else int(x1) / dbu
            y1 = y0 if y1 == "*" else int(y1) / dbu
            half = int(width) / dbu / 2
            boxes.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return boxes


def check_top(checks, design, masters, settings, package, def_path):
    components = design["components"]
    unknown = sorted({entry["master"] for entry in components.values() if entry["master"] not in masters})
    checks.report("masters", unknown, f"{len(components)} components, every master in the LEF files")
    if unknown:
        return
    die = design["die"]

    # slices mirrored in pairs, and the channel between the two of a row
    problems = []
    boxes = {}
    for name, orient in TOP["slices"].items():
        entry = components.get(name)
        if not entry or not entry["place"]:
            problems.append(f"{name} is missing or not placed")
            continue
        boxes[name] = cell_box(entry, masters[entry["master"]])
        if entry["orient"] != orient:
            problems.append(f"{name} is {ORIENT_NAMES.get(entry['orient'])}, not {ORIENT_NAMES[orient]}")
    channels = []
    for west, east in (("u_slice_nw", "u_slice_ne"), ("u_slice_sw", "u_slice_se")):
        if west in boxes and east in boxes:
            channel = boxes[east][0] - boxes[west][2]
            channels.append(channel)
            if not 0 <= channel <= TOP["max_channel"]:
                problems.append(f"channel of {channel:.2f} um between {west} and {east}")
    checks.report("slices", problems, f"NW R0, NE MY, SW MX, SE R180, channels {', '.join(f'{value:.2f}' for value in channels)} um (at most {TOP['max_channel']})")
    if len(boxes) < 4:
        return
    north = min(boxes["u_slice_nw"][1], boxes["u_slice_ne"][1])
    south = max(boxes["u_slice_sw"][3], boxes["u_slice_se"][3])
    north_top = max(boxes["u_slice_nw"][3], boxes["u_slice_ne"][3])
    south_bottom = min(boxes["u_slice_sw"][1], boxes["u_slice_se"][1])

    # memory orientation
    problems = []
    memories = 0
    for name, entry in components.items():
        if any(fnmatch.fnmatch(entry["master"], pattern) for pattern in MEMORY_MASTERS):
            memories += 1
            if entry["orient"] not in UPRIGHT:
                problems.append(f"{name} is {ORIENT_NAMES.get(entry['orient'], entry['orient'])}")
    checks.report("orientation", problems, f"{memories} memories placed R0, MY, MX or R180")

    # keep-outs: halos round every macro, and the channels between slices
    halo_x, halo_y = float(settings["macro_halo"][0]), float(settings["macro_halo_y"][0])
    keepouts = []
    for name, entry in components.items():
        master = masters[entry["master"]]
        if master["class"].startswith("BLOCK") and entry["place"]:
            box = cell_box(entry, master)
            keepouts.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    for west, east in (("u_slice_nw", "u_slice_ne"), ("u_slice_sw", "u_slice_se")):
        keepouts.append((f"the channel east of {west}", (boxes[west][2], boxes[west][1], boxes[east][0], boxes[west][3])))
    problems = []
    for name, entry in components.items():
        master = masters[entry["master"]]
        if master["class"].startswith("BLOCK") or not entry["place"]:
            continue
        box = cell_box(entry, master)
        box = (box[0] + 1e-4, box[1] + 1e-4, box[2] - 1e-4, box[3] - 1e-4)
        problems += [f"{name} lies in the keep-out of {macro}" for macro, keepout in keepouts if overlaps(box, keepout)]
    checks.report("keep-outs", problems, f"no standard cell within {halo_x} x {halo_y} um of a macro or between slices")

    # pins on their edges, each bus bit out exactly below its way in
    problems = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        edge = next((edge for edge, patterns in TOP["edges"].items() if any(fnmatch.fnmatch(name, p) for p in patterns)), None)
        if not pin["place"] or edge is None:
            problems.append(f"{name} is not placed or has no edge")
            continue
        x, y = pin["place"]
        at = {"bottom": abs(y - die[1]) < 0.5, "top": abs(y - die[3]) < 0.5, "left": abs(x - die[0]) < 0.5, "right": abs(x - die[2]) < 0.5}
        if not at[edge]:
            problems.append(f"{name} at ({x:.2f}, {y:.2f}) is off the {edge} edge")
        if edge in ("left", "right") and south_bottom <= y <= north_top and not south <= y <= north:
            problems.append(f"{name} at y {y:.2f} lies beside a slice")
    for name, pin in signal_pins.items():
        match = re.fullmatch(r"fbus_in\[(\d+)\]", name)
        below = signal_pins.get(f"fbus_out[{match.group(1)}]") if match else None
        if match and (not below or not pin["place"] or not below["place"] or abs(below["place"][0] - pin["place"][0]) > 1e-3):
            problems.append(f"fbus_out[{match.group(1)}] is not exactly below {name}")
    checks.report("pins", problems, f"{len(signal_pins)} signal pins: clock, ingest, APB and scan west, output east, frame bus north and south, none beside a slice")

    # routing layers, and no supply on the frame bus tracks
    top_signal = layer_number(TOP["top_signal_layer"])
    top_supply = layer_number(TOP["top_supply_layer"])
    problems = []
    if layer_number(settings["signal_layers"][0].split("-")[-1]) > top_signal:
        problems.append(f"the flow routes signals up to {settings['signal_layers'][0]}")
    if layer_number(settings["supply_top_layer"][0]) > top_supply:
        problems.append(f"the flow puts supply up to {settings['supply_top_layer'][0]}")
    problems += [f"pin {name} on {pin['layer']}" for name, pin in signal_pins.items() if layer_number(pin["layer"] or "") > top_signal]
    problems += [f"signal wires on {layer}" for layer in sorted(design["wire_layers"]) if layer_number(layer) > top_signal]
    problems += [f"supply on {layer}" for layer in sorted(design["special_layers"]) if layer_number(layer) > top_supply]
    # Judge each bit's own wire, so that supply straps between the bits pass. Their spacing is the router's check.
    bus_x = sorted(pin["place"][0] for name, pin in signal_pins.items() if name.startswith("fbus_") and pin["place"])
    bus_box = (bus_x[0] - 0.1, die[1], bus_x[-1] + 0.1, die[3]) if bus_x else None
    bus_tracks = [(x - TOP["bus_width"] / 2, die[1], x + TOP["bus_width"] / 2, die[3]) for x in sorted(set(bus_x))]
    supply_on_bus = [box for box in special_shapes(def_path, TOP["bus_layer"])
                     if any(overlaps(box, track) for track in bus_tracks)]
    problems += [f"supply shape on {TOP['bus_layer']} at x {box[0]:.2f} on a frame-bus track" for box in supply_on_bus]
    checks.report("layers", problems, f"signals up to {TOP['top_signal_layer']}, supply up to {TOP['top_supply_layer']}, "
                  f"no supply on the {len(bus_tracks)} frame-bus tracks of {TOP['bus_layer']} from x {bus_box[0]:.2f} to {bus_box[2]:.2f} um" if bus_box else "no frame bus")

    # frame-bus stations: north strip, spine, south strip
    problems = []
    counts = {}
    for name, entry in components.items():
        station = name.split(".")[0]
        if station not in TOP["stations"] or not entry["place"]:
            continue
        counts[station] = counts.get(station, 0) + 1
        y0, y1 = cell_box(entry, masters[entry["master"]])[1::2]
        area = "north strip" if y0 >= north_top else "south strip" if y1 <= south_bottom else "spine" if south <= y0 and y1 <= north else "slice rows"
        if area != TOP["stations"][station]:
            problems.append(f"{name} lies in the {area}")
    checks.report("stations", problems, ", ".join(f"{station} in the {TOP['stations'][station]} ({counts.get(station, 0)} cells)" for station in TOP["stations"]))

    # scan: no plain flop left, and every scan flop on a chain through the slices
    exempt = settings.get("scan_exempt", [])
    scan_flops = {name for name, entry in components.items() if any(fnmatch.fnmatch(entry["master"], p) for p in SCAN_FLOPS)}
    problems = [f"{name} is a plain {entry['master']}" for name, entry in components.items()
                if any(fnmatch.fnmatch(entry["master"], p) for p in PLAIN_FLOPS) and not any(fnmatch.fnmatch(name, p) for p in exempt)]
    checks.report("scan flops", problems, f"{len(scan_flops)} scan flops, plain ones only at {' '.join(exempt) or 'none'}")

    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net
    passing = {name: ("A", "Y") for name, entry in components.items() if re.match(r"(BUF|INV|HB)", entry["master"])}
    passing.update({name: ("D", "Q") for name, entry in components.items() if re.match(r"DLL", entry["master"])})

    def next_stops(net):
        stops, ends, todo, visited = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for comp, pin in design["nets"].get(current, []):
                blocked = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if comp == "PIN":
                    ends.append(pin)
                elif pin == "SI" and comp in scan_flops:
                    stops.append((comp, "QN"))
                elif blocked and comp in boxes:
                    stops.append((comp, f"scan_out[{blocked.group(1)}]"))
                elif comp in passing and pin == passing[comp][0]:
                    todo.append(net_of.get((comp, passing[comp][1])))
        return stops, ends

    chains = package_value(package, TOP["scan_chains"])
    problems = []
    seen = set()
    lengths = []
    for chain in range(chains):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        slices = 0
        while True:
            stops, ends = next_stops(net)
            if len(stops) != 1:
                if f"scan_out[{chain}]" not in ends or stops:
                    problems.append(f"chain {chain} breaks after {length} flops at net {net}")
                break
            comp, output = stops[0]
            if (comp, output) in seen:
                problems.append(f"chain {chain} meets {comp} twice")
                break
            seen.add((comp, output))
            if comp in boxes:
                slices += 1
            else:
                length += 1
            net = net_of.get((comp, output))
        lengths.append(f"{length} ({slices} slices)")
    spare_flops = {name for name in scan_flops if name.startswith(TOP["spare_prefix"])}
    missed = scan_flops - spare_flops - {comp for comp, output in seen}
    if missed:
        problems.append(f"{len(missed)} scan flops on no chain, such as {sorted(missed)[0]}")
    problems += [f"spare flop {comp} is on a chain" for comp, output in seen if comp in spare_flops]
    checks.report("scan chains", problems, f"{chains} chains of {', '.join(lengths)} top flops, {len(spare_flops)} spare flops aside")

    # Spares: each group has the whole mix, every input tied within the group
    # but the flops' clocks, no output connected, and none in the strips or
    # beside station 2.
    groups = {}
    for name, entry in components.items():
        match = re.match(r"(%s\d+)_" % TOP["spare_prefix"], name)
        if match:
            groups.setdefault(match.group(1), []).append(name)
    station_boxes = [cell_box(entry, masters[entry["master"]]) for name, entry in components.items()
                     if name.startswith("u_fbus_st2.") and entry["place"]]
    station_east = max((box[2] for box in station_boxes), default=die[0])
    problems = [] if groups else ["no spare group found"]
    spares = ties = 0
    for group, names in sorted(groups.items()):
        for kind, patterns in TOP["spare_mix"].items():
            if not any(fnmatch.fnmatch(components[name]["master"], p) for name in names for p in patterns):
                problems.append(f"{group} has no {kind}")
        tie_nets = {net_of.get((name, pin)) for name in names for pin in ("H", "L")} - {None}
        for name in names:
            entry = components[name]
            master = masters[entry["master"]]
            if entry["master"].startswith("TIE"):
                ties += 1
            else:
                spares += 1
            for pin, direction in master["pins"].items():
                net = net_of.get((name, pin))
                if direction == "OUTPUT" and not entry["master"].startswith("TIE") and net is not None:
                    problems.append(f"{name} drives net {net}")
                elif direction == "INPUT" and pin == "CLK" and (net is None or net in tie_nets):
                    problems.append(f"{name} has no clock")
                elif direction == "INPUT" and pin != "CLK" and net not in tie_nets:
                    problems.append(f"{name} input {pin} is not tied within {group}")
            if not entry["place"]:
                problems.append(f"{name} is not placed")
                continue
            box = cell_box(entry, master)
            if box[1] >= north_top or box[3] <= south_bottom:
                problems.append(f"{name} lies in a strip")
            elif box[0] < station_east and south <= box[1] and box[3] <= north:
                problems.append(f"{name} lies beside station 2, west of x {station_east:.2f} um")
    checks.report("spares", problems, f"{len(groups)} groups of {spares} spare cells and {ties} tie cells, "
                  f"inputs tied, outputs open, none in the strips or west of x {station_east:.2f} um in the spine")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(LEVELS) + ["top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="the level's flow settings (setup.tcl)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--package", default="rtl/sde_pkg.sv", help="package that gives the scan chain count")
    args = parser.parse_args()

    print(f"check_floorplan: {args.level} from {args.def_file}")
    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    checks = Checks()
    if args.level == "top":
        check_top(checks, design, masters, settings, args.package, args.def_file)
    else:
        check_level(checks, design, masters, settings, LEVELS[args.level], args.package)
    if checks.failed:
        print(f"check_floorplan: {checks.failed} checks failed")
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
