#!/usr/bin/env python3
"""Power by class and unit from a sign-off run"""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

CLASSES = [
    "macro clock pins",
    "macro accesses",
    "fixed per-macro figure",
    "hardened blocks",
    "registers",
    "clock tree",
    "other cells",
    "leakage",
]

REGISTER_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_CELLS = re.compile(r"^ICG")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkinv_|clkload|cts_)")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
BANK = re.compile(r"^u_set\[(\d+)\]\.u_bank\[(\d+)\]\.u_ram")


def fail(message):
    sys.exit(f"power_table: FAIL, {message}")


def read_config(path):
    """Fixed per-macro figures of a configuration and the files that it includes"""
    config = tomllib.loads(path.read_text())
    figures = {}
    for include in [config.get("include")] if isinstance(config.get("include"), str) else config.get("include", []):
        figures.update(read_config(Path(include)))
    figures.update(config.get("power", {}).get("macro_mw", {}))
    return figures


def clock_energy(liberty):
    """Mean energy per transition of each clock pin of a macro's Liberty view, in joules"""
    text = liberty.read_text()
    cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text).group(1)
    energies = {}
    for match in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[match.end():match.end() + 3000]
        body = body[:body.find("pin(") if "pin(" in body else len(body)]
        if not re.search(r"clock\s*:\s*true", body):
            continue
        values = re.findall(r"(rise|fall)_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", body)
        if len(values) != 2:
            fail(f"{liberty}: clock pin {match.group(1)} has {len(values)} power tables, expected rise and fall")
        per_edge = [float(table.split(",")[0]) for _, table in values]
        energies[match.group(1)] = sum(per_edge) / 2 * 1e-12
    return cell, energies


def read_activity(path):
    activity = {}
    for line in path.read_text().splitlines():
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path}: unparsed line {line[:80]}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} has no activity")
    return activity


OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def read_netlist(path):
    """Output nets and input nets of each instance of a flat netlist"""
    outputs, loads = {}, defaultdict(list)
    text = path.read_text()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.strip().lstrip("\\")
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if pin in OUTPUT_PINS:
                outputs.setdefault(name, []).append(net)
            else:
                loads[net].append(name)
    if not outputs:
        fail(f"{path}: no instance read")
    return outputs, loads


def named_unit(instance, outputs, loads, level, depth=8):
    """Unit of the first named instance that an unnamed cell drives"""
    seen = {instance}
    frontier = [instance]
    for _ in range(depth):
        found = defaultdict(int)
        following = []
        for name in frontier:
            for net in outputs.get(name, []):
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if load.startswith("u_") or CLOCK_NAMES.match(load):
                        found[unit_of(load, level)] += 1
                    else:
                        following.append(load)
        if found:
            return max(found.items(), key=lambda item: item[1])[0]
        frontier = following
    return None


def unit_of(instance, level):
    """Unit that an instance belongs to, at the slice or at the top"""
    if CLOCK_NAMES.match(instance):
        return "clock tree"
    parts = instance.split(".")
    if level == "slice":
        if BANK.match(instance):
            return "banks"
        if parts[0].startswith("u_pipe[") and len(parts) > 2:
            unit = parts[2]
            return f"pipes: {unit}" if unit.startswith("u_") else "pipes: own registers"
        if parts[0].startswith("u_pipe["):
            return "pipes: own registers"
        if parts[0].startswith("u_") and len(parts) > 1:
            return parts[0]
        return "slice ports and repair buffers"
    if parts[0].startswith("u_slice_"):
        return "slices"
    if parts[0] == "u_spine" and len(parts) > 2:
        return f"spine: {parts[1]}"
    if parts[0].startswith("u_fbus_st"):
        return "frame-bus stations"
    return "top ports and repair buffers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="a sign-off output folder")
    parser.add_argument("--config", type=Path, required=True, help="the level's sign-off configuration")
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--clock-ghz", type=float, default=1.4)
    parser.add_argument("--netlist", type=Path, help="the final netlist, to give unnamed cells the unit that they drive")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened block that draws what its own sign-off report gives")
    parser.add_argument("--json", type=Path, help="write the figures here too")
    args = parser.parse_args()

    table = args.run / "power" / "instances.tsv"
    for needed in (table, args.run / "activity" / "activity.tcl", args.run / "report.json"):
        if not needed.is_file():
            fail(f"{needed} is missing")
    figures = read_config(args.config)
    for block in args.block:
        cell, _, report_path = block.partition("=")
        if not Path(report_path).is_file():
            fail(f"no sign-off report {report_path} for the block {cell}")
        figures.setdefault(cell, json.loads(Path(report_path).read_text())["figures"]["power_mw"])
    energies = {cell: pins for cell, pins in map(clock_energy, sorted((args.run / "power").glob("macro*.lib"))) if pins}
    if not energies:
        fail(f"no macro view in {args.run / 'power'} has clock pin power")
    activity = read_activity(args.run / "activity" / "activity.tcl")
    report = json.loads((args.run / "report.json").read_text())
    signed_off = report["figures"]["power_mw"]

    netlist = None
    if args.netlist:
        print(f"power_table: reading {args.netlist}", file=sys.stderr)
        netlist = read_netlist(args.netlist)
    print(f"power_table: reading {table}", file=sys.stderr)
    classes = defaultdict(float)
    units = defaultdict(float)
    banks = {}
    rows = 0
    lines = table.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{table}: unexpected header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{table}: unparsed row {line[:80]}")
        instance, cell = fields[0], fields[1]
        internal, switching, leakage = (float(value) * 1e3 for value in fields[2:5])
        rows += 1
        unit = unit_of(instance, args.level)
        if netlist and not instance.startswith("u_") and not CLOCK_NAMES.match(instance) and not instance.startswith("FILLER"):
            unit = named_unit(instance, *netlist, args.level) or unit
        dynamic = internal + switching
        if cell in energies:
            clock_mw = 0.0
            for pin, energy in energies[cell].items():
                key = f"{instance}.{pin}"
                if key not in activity:
                    fail(f"no activity for the clock pin {key}")
                clock_mw += activity[key][0] * energy * 1e3
            classes["macro clock pins"] += clock_mw
            classes["macro accesses"] += dynamic - clock_mw
            classes["leakage"] += leakage
            units[unit] += dynamic + leakage
            fixed = figures.get(cell, 0.0)
            classes["fixed per-macro figure"] += fixed
            units[unit] += fixed
            bank = BANK.match(instance)
            if bank:
                macro = f"{instance}"
                cycles = args.clock_ghz * 1e9
                access = activity[f"{macro}.ce_in"][1]
                write = activity[f"{macro}.we_in"][1]
                clocked = activity[f"{macro}.clk"][0] / 2 / cycles
                banks[(int(bank.group(1)), int(bank.group(2)))] = (access, write, clocked, dynamic + leakage)
            continue
        if cell in figures:
            classes["hardened blocks"] += figures[cell]
            units[unit] += figures[cell]
            continue
        if CLOCK_CELLS.match(cell) or CLOCK_NAMES.match(instance):
            classes["clock tree"] += dynamic
        elif REGISTER_CELLS.match(cell):
            classes["registers"] += dynamic
        else:
            classes["other cells"] += dynamic
        classes["leakage"] += leakage
        units[unit] += dynamic + leakage
    if not rows:
        fail(f"{table} has no rows")

    total = sum(classes.values())
    print(f"power_table: {rows} instances, {total:.1f} mW against {signed_off:.1f} mW signed off", file=sys.stderr)
    if abs(total - signed_off) > 0.01 * signed_off:
        fail(f"the classes add up to {total:.1f} mW, sign-off gives {signed_off:.1f} mW")

    print(f"Power by class ({total:.1f} mW)\n")
    print(f"{'class':28s} {'mW':>8s} {'share':>7s}")
    for name in CLASSES:
        if classes[name]:
            print(f"{name:28s} {classes[name]:8.1f} {100 * classes[name] / total:6.1f}%")
    print(f"\nPower by unit\n\n{'unit':36s} {'mW':>8s}")
    for name, value in sorted(units.items(), key=lambda item: -item[1]):
        if value >= 0.05:
            print(f"{name:36s} {value:8.1f}")
    if banks:
        print("\nBank activity on the workload (share of cycles)\n")
        print(f"{'bank':12s} {'access':>7s} {'write':>7s} {'read':>7s} {'clocked':>8s} {'mW':>6s}")
        for (set_index, bank_index), (access, write, clocked, power) in sorted(banks.items()):
            print(f"set {set_index} bank {bank_index:2d} {100 * access:6.2f}% {100 * write:6.2f}% "
                  f"{100 * (access - write):6.2f}% {100 * clocked:7.2f}% {power:6.2f}")
        shares = [values[0] for values in banks.values()]
        print(f"\n{len(banks)} banks, access {100 * min(shares):.2f}% to {100 * max(shares):.2f}% of cycles, "
              f"mean {100 * sum(shares) / len(shares):.2f}%")
    if args.json:
        args.json.write_text(json.dumps({"total_mw": total, "classes": classes, "units": units,
                                         "banks": {f"{s}.{b}": v for (s, b), v in banks.items()}}, indent=1))


if __name__ == "__main__":
    main()
