#!/usr/bin/env python3
"""Slice port budgets and flat slack"""

import argparse
import re
import sys
from pathlib import Path

from doc_block import list_table, replace_block

MODES = ("func", "shift")
SLICES = ("u_slice_nw", "u_slice_ne", "u_slice_sw", "u_slice_se")
PLACEMENTS = {"u_slice_nw": "NW (R0)", "u_slice_ne": "NE (MY)", "u_slice_sw": "SW (MX)", "u_slice_se": "SE (R180)"}


def fail(message):
    sys.exit(f"port-budgets: error: {message}")


def read_session(folder, level, mode, corner):
    """Port slacks of one timing session: {(owner, port): (direction, width, setup, hold)}
    for each port or bus, and {(owner, bit): (setup, hold)} for each bit of a bus."""
    path = folder / f"{level}_{mode}_{corner}.txt"
    if not path.exists():
        fail(f"{path} is missing")
    header = {}
    ports = {}
    bits = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("level", "mode", "corner", "period"):
            header[words[0]] = words[1]
        elif len(words) == 7 and words[0] == "port" and words[4].isdigit() and words[3] in ("input", "output"):
            owner, port, direction, width, setup, hold = words[1:]
            ports[(owner, port)] = (direction, int(width), slack(setup, path, number), slack(hold, path, number))
        elif len(words) == 5 and words[0] == "bit":
            owner, bit, setup, hold = words[1:]
            bits[(owner, bit)] = (slack(setup, path, number), slack(hold, path, number))
        elif words and words[0] == "clock":
            continue
        else:
            fail(f"{path}:{number}: unread line: {line}")
    expected = {"level": level, "mode": mode, "corner": corner}
    for key, value in expected.items():
        if header.get(key) != value:
            fail(f"{path}: {key} is {header.get(key)}, not {value}")
    if "period" not in header or not ports:
        fail(f"{path} has no period or no ports")
    for (owner, port), (_, width, _, _) in ports.items():
        found = sum(1 for (bit_owner, bit) in bits if bit_owner == owner and bus_of(bit) == port)
        if width > 1 and found != width:
            fail(f"{path}: {owner} {port} has {width} bits and {found} bit figures")
    return float(header["period"]), ports, bits


def slack(word, path, number):
    if word in ("none", "clock"):
        return word
    try:
        return float(word)
    except ValueError:
        fail(f"{path}:{number}: slack '{word}' is not a number")


def read_budgets(path):
    """Delays, case values and exceptions of each slice port from the constraints
    as the timer wrote them: {bus: {kind: set of values}}."""
    if not path.exists():
        fail(f"{path} is missing")
    text = path.read_text().replace("\\\n", " ")
    budgets = {}
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        ports = re.findall(r"\[get_ports \{([^}]*)\}\]", line)
        if words[0] in ("set_input_delay", "set_output_delay"):
            direction = "input" if words[0] == "set_input_delay" else "output"
            sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
            if len(ports) != 1:
                fail(f"{path}: no single port in: {line}")
            for port in ports[0].split():
                for side in sides:
                    entry = budgets.setdefault(bus_of(port), {})
                    entry.setdefault(f"{direction} {side}", set()).add(float(words[1]))
        elif words[0] == "set_case_analysis":
            for port in " ".join(ports).split():
                budgets.setdefault(bus_of(port), {}).setdefault("case", set()).add(words[1])
        elif words[0] == "set_max_delay" and "-from" in words:
            for port in " ".join(ports).split():
                budgets.setdefault(bus_of(port), {}).setdefault("max delay", set()).add(float(words[-1]))
        elif words[0] == "create_clock":
            for port in " ".join(ports).split():
                budgets.setdefault(bus_of(port), {}).setdefault("clock", set()).add(words[words.index("-period") + 1])
    if not budgets:
        fail(f"{path} holds no port constraint")
    return budgets


def bus_of(port):
    return re.sub(r"\[[0-9]+\]$", "", port)


def order(port, direction):
    """Clock and reset first, then data inputs and outputs, then the test ports."""
    if port in ("clk", "rst_n"):
        return 0
    if port.startswith(("scan_", "test_")):
        return 3
    return 1 if direction == "input" else 2


def budget_text(entry, period, port):
    """The budget of one port as a table cell, with its outside and inside shares."""
    for direction in ("input", "output"):
        if f"{direction} max" in entry:
            values = entry[f"{direction} max"]
            if len(values) != 1:
                fail(f"{port}: the bits of the bus have different budgets {sorted(values)}")
            outside = next(iter(values))
            text = f"{outside:.1f} / {period - outside:.1f}"
            minimums = entry.get(f"{direction} min", {0.0})
            if len(minimums) != 1:
                fail(f"{port}: the bits of the bus have different minimum delays {sorted(minimums)}")
            minimum = next(iter(minimums))
            if minimum != 0.0:
                text += f", min {minimum:.1f}"
            return text
    if "clock" in entry:
        return "clock"
    if "case" in entry:
        return f"held at {'/'.join(sorted(entry['case']))}"
    if "max delay" in entry:
        return f"{max(entry['max delay']):.0f} from the pin"
    return "none"


def cell(value):
    if isinstance(value, float):
        return f"{value:.1f}"
    return {"none": "none", "clock": "clock"}[value]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", type=Path, required=True, help="folder of the timing sessions")
    parser.add_argument("--doc", type=Path, required=True, help="document with the port-budgets block")
    parser.add_argument("--run", required=True, help="the build that the sessions timed, for the document")
    args = parser.parse_args()

    # Read the slice alone and the flat design in each mode.
    alone, flat, alone_bits, flat_bits, budgets, periods = {}, {}, {}, {}, {}, {}
    for mode in MODES:
        periods[mode], alone_setup, bits_setup = read_session(args.results, "slice", mode, "SS")
        _, alone_hold, bits_hold = read_session(args.results, "slice", mode, "FF")
        _, flat_setup, flat_bits_setup = read_session(args.results, "flat", mode, "SS")
        _, flat_hold, flat_bits_hold = read_session(args.results, "flat", mode, "FF")
        budgets[mode] = read_budgets(args.results / f"slice_{mode}_SS.sdc")
        for (owner, port), (direction, width, setup, _) in alone_setup.items():
            if (owner, port) not in alone_hold:
                fail(f"slice {port} has no hold figure in {mode} mode")
            alone[(mode, port)] = (direction, width, setup, alone_hold[(owner, port)][3])
        for (owner, port), (direction, width, setup, _) in flat_setup.items():
            if (owner, port) not in flat_hold:
                fail(f"{owner}/{port} has no hold figure in {mode} mode")
            flat[(mode, owner, port)] = (direction, width, setup, flat_hold[(owner, port)][3])
        for (owner, bit), (setup, _) in bits_setup.items():
            alone_bits[(mode, bit)] = (setup, bits_hold[(owner, bit)][1])
        for (owner, bit), (setup, _) in flat_bits_setup.items():
            flat_bits[(mode, owner, bit)] = (setup, flat_bits_hold[(owner, bit)][1])
    ports = sorted({port for (_, port) in alone}, key=lambda port: (order(port, alone[("func", port)][0]), port))
    print(f"port-budgets: {len(ports)} slice ports or buses, periods {periods['func']:.0f} and {periods['shift']:.0f} ps")

    # Hold every bit of every port in every placement to the slack that the
    # slice alone has there under its budget, and to zero where the slice has
    # no budget.
    findings, notes = [], []
    for mode in MODES:
        for port in ports:
            direction, width, _, _ = alone[(mode, port)]
            entry = budgets[mode].get(port, {})
            budgeted = any(key.endswith(" max") for key in entry)
            names = [port] if width == 1 else [bit for (bit_mode, bit) in alone_bits if bit_mode == mode and bus_of(bit) == port]
            for owner in SLICES:
                if (mode, owner, port) not in flat:
                    fail(f"{owner}/{port} is missing from the flat {mode} session")
                flat_direction, flat_width, _, _ = flat[(mode, owner, port)]
                if (flat_direction, flat_width) != (direction, width):
                    fail(f"{owner}/{port} is {flat_direction} {flat_width} flat, {direction} {width} alone")
                for name in names:
                    if width == 1:
                        own = alone[(mode, port)][2:]
                        whole = flat[(mode, owner, port)][2:]
                    else:
                        if (mode, owner, name) not in flat_bits:
                            fail(f"{owner}/{name} is missing from the flat {mode} session")
                        own = alone_bits[(mode, name)]
                        whole = flat_bits[(mode, owner, name)]
                    for check, own_slack, flat_slack in zip(("setup", "hold"), own, whole):
                        where = f"{owner}/{name}, {check} in {mode} mode"
                        item = (owner, port, check, mode, name, own_slack, flat_slack)
                        if isinstance(flat_slack, float) and flat_slack < 0:
                            findings.append(item)
                            print(f"port-budgets: finding: {where}: {flat_slack:.1f} ps flat, a violation")
                        elif isinstance(own_slack, float) and isinstance(flat_slack, float) and flat_slack < own_slack:
                            if budgeted:
                                findings.append(item)
                                print(f"port-budgets: finding: {where}: {flat_slack:.1f} ps flat, "
                                      f"below the {own_slack:.1f} ps of the slice alone")
                            else:
                                notes.append(item)
                                print(f"port-budgets: note: {where}: {flat_slack:.1f} ps flat against {own_slack:.1f} ps "
                                      f"alone, where the slice's constraints give the top no share")
                        elif isinstance(own_slack, float) and flat_slack == "none":
                            notes.append(item)
                            print(f"port-budgets: note: {where}: {own_slack:.1f} ps alone and no constrained path flat")

    # Write the tables.
    text = [
        f"Generated by ``scripts/port_budgets.py`` (``make port-budgets``) from {args.run}.",
        "Slack is in ps, setup at SS and hold at FF, each corner in a session of its own.",
        "",
    ]
    minimums = {value for mode in MODES for entry in budgets[mode].values()
                for key, values in entry.items() if key.endswith(" min") for value in values}
    rows = []
    for port in ports:
        direction, width, *_ = alone[("func", port)]
        row = [f"``{port}``", direction, str(width)]
        row += [budget_text(budgets[mode].get(port, {}), periods[mode], port) for mode in MODES]
        row += [f"{cell(alone[(mode, port)][2])} / {cell(alone[(mode, port)][3])}" for mode in MODES]
        rows.append(row)
    text.append(list_table(
        ["Port", "Dir", "Bits", "Budget, func: outside / inside", "Budget, shift: outside / inside",
         "Slice alone, func: setup / hold", "Slice alone, shift: setup / hold"],
        rows, "Slice port budgets and the slice's own slack"))
    text.append("")
    text.append("A minimum delay is 0.0 ps where the budget gives none. The minimum delays in use are "
                + ", ".join(f"{value:.1f}" for value in sorted(minimums)) + " ps.")
    for mode in MODES:
        rows = []
        for port in ports:
            row = [f"``{port}``"]
            for owner in SLICES:
                _, _, setup, hold = flat[(mode, owner, port)]
                row.append(f"{cell(setup)} / {cell(hold)}")
            rows.append(row)
        text.append("")
        text.append(list_table(["Port"] + [f"{PLACEMENTS[owner]}: setup / hold" for owner in SLICES],
                               rows, f"Flat slack through the slice ports, {mode} mode"))
    text.append("")
    if findings:
        bits = {(owner, name, check) for owner, _, check, _, name, _, _ in findings}
        text.append(f"{len(bits)} bit checks have less flat slack than the slice alone has under its budget. "
                    "Each row gives the least flat slack of its bits and the largest shortfall against the slice alone.")
        text.append("")
        text.append(list_table(["Placement", "Port", "Check", "Modes", "Bits", "Least flat slack", "Largest shortfall"],
                               summary(findings), "Findings"))
    else:
        text.append("No bit of any placement has less flat slack than the slice alone has under its budget.")
    if notes:
        text.append("")
        text.append("These ports have no outside share in the slice's constraints, or no constrained path in the "
                    "flat design, and are not judged:")
        text.append("")
        text.append(list_table(["Port", "Check", "Mode", "Placements", "Least flat slack", "Slice alone"],
                               outside(notes), "Ports outside the budgets"))
    replace_block(args.doc, "port_budgets", "\n".join(text))

    # Judge.
    if findings:
        print(f"port-budgets: FAIL, {len(findings)} finding{'s' if len(findings) != 1 else ''} in func and shift mode")
        sys.exit(1)
    print(f"port-budgets: PASS, every port of the four placements keeps its budget in {' and '.join(MODES)} mode")


def summary(findings):
    """Rows of findings, one for each placement, port and check."""
    groups = {}
    for owner, port, check, mode, name, own, whole in findings:
        entry = groups.setdefault((owner, port, check), {"modes": [], "bits": set(), "least": whole, "short": own - whole})
        if mode not in entry["modes"]:
            entry["modes"].append(mode)
        entry["bits"].add(name)
        entry["least"] = min(entry["least"], whole)
        entry["short"] = max(entry["short"], own - whole)
    return [[PLACEMENTS[owner], f"``{port}``", check, ", ".join(entry["modes"]), str(len(entry["bits"])),
             f"{entry['least']:.1f}", f"{entry['short']:.1f}"] for (owner, port, check), entry in groups.items()]


def outside(notes):
    """Rows of the ports outside the budgets, one for each port, check and mode."""
    groups = {}
    for owner, port, check, mode, name, own, whole in notes:
        entry = groups.setdefault((port, check, mode), {"owners": set(), "flat": [], "own": set()})
        entry["owners"].add(owner)
        entry["own"].add(cell(own))
        if isinstance(whole, float):
            entry["flat"].append(whole)
    rows = []
    for (port, check, mode), entry in groups.items():
        owners = "all four" if len(entry["owners"]) == len(SLICES) else ", ".join(PLACEMENTS[owner] for owner in sorted(entry["owners"]))
        least = f"{min(entry['flat']):.1f}" if entry["flat"] else "none"
        rows.append([f"``{port}``", check, mode, owners, least, ", ".join(sorted(entry["own"]))])
    return rows

if __name__ == "__main__":
    main()
