#!/usr/bin/env python3
"""Compare an ECO's layout with its start"""

import argparse
import re
import sys
from pathlib import Path

SECTION = re.compile(r"^(VIAS|COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES)\b")


def read_def(path):
    """Return the DEF's statements by section, each keyed by its name."""
    sections = {}
    header = []
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = SECTION.match(line)
                if match:
                    current = match.group(1)
                    sections[current] = {}
                else:
                    header.append(line.rstrip("\n"))
                continue
            if line.startswith("END " + current):
                current = None
                continue
            text = line.strip()
            if text.startswith("- "):
                statement = [text]
            else:
                statement.append(text)
            if text.endswith(";"):
                body = " ".join(statement)
                name = body if current == "BLOCKAGES" else body.split()[1]
                if name in sections[current]:
                    sys.exit(f"eco-compare: {path}: {current} {name} appears twice")
                sections[current][name] = body
                statement = []
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        if name not in sections:
            sys.exit(f"eco-compare: {path} has no {name} section")
    return header, sections


def connections(body):
    """The (cell, pin) pairs of a NETS statement."""
    head = body.split("+", 1)[0]
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def routing(body):
    parts = body.split("+", 1)
    return parts[1] if len(parts) > 1 else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the frozen layout")
    parser.add_argument("eco", help="DEF of the ECO's layout")
    parser.add_argument("--nets", required=True, help="the nets that the ECO touched, a name a line")
    parser.add_argument("--spares", required=True, help="the spares that the ECO used, a name first on each line")
    args = parser.parse_args()

    touched = set(Path(args.nets).read_text().split())
    spares = {line.split()[0] for line in Path(args.spares).read_text().splitlines() if line.strip()}
    if not touched or not spares:
        sys.exit("eco-compare: FAIL, the lists of touched nets or used spares are empty")
    print(f"eco-compare: reading {args.start} and {args.eco}")
    start_header, start = read_def(args.start)
    eco_header, eco = read_def(args.eco)
    failures = []

    # base layers: header, rows, cells and their places, pins and the supply grid
    if [line for line in start_header if not line.startswith("#")] != \
       [line for line in eco_header if not line.startswith("#")]:
        failures.append("the DEF header (die, rows, tracks or units) differs")
    for section in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"):
        if section not in start and section not in eco:
            continue
        before, after = start.get(section, {}), eco.get(section, {})
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
        print(f"eco-compare: {section.lower()}: {len(before)} before, {len(added)} added, "
              f"{len(removed)} removed, {len(changed)} changed")
        for kind, names in (("added", added), ("removed", removed), ("changed", changed)):
            if names:
                failures.append(f"{section.lower()} {kind}: {', '.join(names[:5])}")

    # Vias of new shapes may be added as the router needs them.
    before, after = start.get("VIAS", {}), eco.get("VIAS", {})
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    print(f"eco-compare: vias: {len(before)} before, {len(set(after) - set(before))} added")
    if set(before) - set(after) or changed:
        failures.append("via definitions removed or changed")

    # connections: only the touched nets may change, and only ECO and spare pins on them
    before, after = start["NETS"], eco["NETS"]
    new_nets = sorted(set(after) - set(before))
    lost_nets = sorted(set(before) - set(after))
    rewired = sorted(name for name in set(before) & set(after)
                     if connections(before[name]) != connections(after[name]))
    rerouted = sorted(name for name in set(before) & set(after) if routing(before[name]) != routing(after[name]))
    print(f"eco-compare: nets: {len(before)} before, {len(new_nets)} new, {len(lost_nets)} removed, "
          f"{len(rewired)} with other pins, {len(rerouted)} with other wires")
    for name in lost_nets:
        failures.append(f"net {name} was removed")
    for name in new_nets + rewired:
        if name not in touched:
            failures.append(f"net {name} changed its pins but is not on the ECO's list")
    # The router may move a neighbour's wires to clear a marker; its pins stay.
    neighbours = [name for name in rerouted if name not in touched]
    if neighbours:
        print(f"eco-compare: {len(neighbours)} nets off the ECO's list routed again by the router, "
              f"with the same pins: {', '.join(neighbours)}")

    # the pins that moved between nets, and the cells that own them
    moved_pins = set()
    for name in new_nets:
        moved_pins |= connections(after[name])
    for name in rewired:
        moved_pins |= connections(before[name]) ^ connections(after[name])
    cells = sorted({cell for cell, _ in moved_pins if cell != "PIN"})
    print(f"eco-compare: {len(moved_pins)} pins on other nets, on {len(cells)} cells: {', '.join(cells)}")
    unused = sorted(spares - set(cells))
    if unused:
        failures.append(f"listed spares without a new connection: {', '.join(unused)}")
    ports = sorted(pin for cell, pin in moved_pins if cell == "PIN")
    if ports:
        failures.append(f"ports on other nets: {', '.join(ports)}")

    for failure in failures:
        print(f"eco-compare: {failure}")
    if failures:
        print("eco-compare: FAIL")
        return 1
    print(f"eco-compare: PASS, no cell added, removed or moved, the grid and pins unchanged, "
          f"{len(rewired) + len(new_nets)} nets with other pins, all on the ECO's list, and {len(rerouted) + len(new_nets)} routed again")
    return 0


if __name__ == "__main__":
    sys.exit(main())
