#!/usr/bin/env python3
"""Hold cell census of a routed slice."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)?\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
REPEATER = re.compile(r"^(BUF|INV|HB)")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    loads = collections.defaultdict(list)
    driver = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            bits = [bit.strip() for bit in net.strip("{}").split(",")] if net.startswith("{") else [net]
            for bit in filter(None, bits):
                pins.setdefault(pin, bit)
                if pin in OUTPUTS or (master.startswith("fake") and pin.startswith("rd_out")):
                    driver[bit] = (name, pin)
                else:
                    loads[bit].append((name, pin))
        cells[name] = (master, pins)
    return cells, loads, driver


def is_hold(name, master):
    return re.match(r"^(HB|BUF)", master) and re.match(r"^\\?hold", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()
    cells, loads, driver = read_netlist(args.netlist)
    flops = {name for name, (master, _) in cells.items() if master.startswith("SDFH")}
    if not flops:
        print("scan-hold: error: no scan flops in the netlist")
        return 1
    print(f"scan-hold: {len(cells)} cells, {len(flops)} scan flops")

    # what each hold cell ends at, through further hold cells and repeaters
    def ends(net, through=False):
        found = set()
        for load, pin in loads.get(net, []):
            master, pins = cells[load]
            if load in flops:
                found.add(("repeater>" if through else "") + ("SI" if pin == "SI" else "D"))
            elif master.startswith("fake"):
                found.add("macro")
            elif REPEATER.match(master) and pin == "A":
                found |= ends(pins.get("Y"), through or not is_hold(load, master))
            else:
                found.add("other")
        return found

    holds = [name for name, (master, _) in cells.items() if is_hold(name, master)]
    kinds = collections.Counter()
    for name in holds:
        found = ends(cells[name][1].get("Y"))
        if len(found) == 1:
            kinds[found.pop()] += 1
        elif found & {"SI", "repeater>SI"}:
            kinds["SI and other"] += 1
        else:
            kinds["other mixed"] += 1
    print(f"scan-hold: {len(holds)} hold cells")
    for kind, count in kinds.most_common():
        print(f"scan-hold:   feeding {kind:14s} {count:6d}")

    # the clock gate or port at the head of a leaf's buffers
    def clock_source(net):
        while net in driver:
            name, _ = driver[net]
            master, pins = cells[name]
            if not REPEATER.match(master):
                return name
            net = pins.get("A")
        return "port"

    # hops of the chains from scan_in through repeaters to the next SI
    hops = collections.Counter()
    hop_cells = collections.Counter()
    for net in [n for n in loads if re.match(r"^\\?scan_in\[\d+\]$", n)] + [cells[f][1].get("QN") for f in sorted(flops)]:
        launch = None
        if net in driver and driver[net][0] in flops:
            launch = driver[net][0]
        todo, captures = [(net, 0)], []
        while todo:
            current, count = todo.pop()
            for load, pin in loads.get(current, []):
                master, pins = cells[load]
                if load in flops and pin == "SI":
                    captures.append((load, count))
                elif REPEATER.match(master) and pin == "A":
                    todo.append((pins.get("Y"), count + (1 if is_hold(load, master) else 0)))
        if not captures and launch is None:
            print(f"scan-hold: error: {net} reaches no scan input")
            return 1
        for capture, count in captures:
            if launch is None:
                kind = "from port"
            else:
                launch_clock = cells[launch][1]["CLK"]
                capture_clock = cells[capture][1]["CLK"]
                if launch_clock == capture_clock:
                    kind = "same leaf"
                elif clock_source(launch_clock) == clock_source(capture_clock):
                    kind = "same gate"
                else:
                    kind = "other gate"
            hops[kind] += 1
            hop_cells[kind] += count
    for kind in ("same leaf", "same gate", "other gate", "from port"):
        print(f"scan-hold:   {kind:12s} hops {hops[kind]:6d}, hold cells {hop_cells[kind]:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
