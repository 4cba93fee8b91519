#!/usr/bin/env python3
"""Scan chain trace and shift bench of a routed level."""

import argparse
import fnmatch
import json
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TEMPLATE = ROOT / "scripts" / "scan_shift_tb.sv.in"
MACRO_MODELS = ("fakeram7_256x32", "fakeram7_2048x39", "fakeregfile_64x64")
FLAVOURS = ("R", "L", "SL")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
UNIT = re.compile(r"^(module|primitive)\s+(\w+).*?^end(?:module|primitive)\b[^\n]*\n", re.S | re.M)


def progress(message):
    print(f"scan-shift: {message}", flush=True)


class NetlistError(Exception):
    pass


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


def expand(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


class Reader:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def number(self):
        return int(self.take())

    def expression(self, ranges):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(ranges)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        if token is not None and "'" in token:
            self.take()
            return constant_bits(token)
        name = self.take()
        if self.peek() != "[":
            return expand(name, ranges)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module.ranges)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                target = self.expression(module.ranges)
                self.take("=")
                source = self.expression(module.ranges)
                self.take(";")
                module.assigns.append((target, source))
            else:
                self.instance(module, token)


def read_netlist(path):
    reader = Reader(Path(path).read_text())
    modules = {}
    try:
        while reader.peek() is not None:
            if reader.peek() != "module":
                raise NetlistError(f"unexpected {reader.peek()!r} outside a module")
            module = reader.module()
            modules[module.name] = module
    except NetlistError as error:
        raise NetlistError(f"{path}: {error}") from None
    return modules


# Pin directions of the cells, the macros and the slice

def kit_pin_directions(model_dir):
    directions = {}
    for path in sorted(Path(model_dir).glob("asap7sc7p5t_*.v")):
        for match in UNIT.finditer(path.read_text()):
            if match.group(1) != "module":
                continue
            pins = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(0), re.M):
                for name in names.split(","):
                    pins[name.strip()] = kind
            base = match.group(2)
            for flavour in FLAVOURS:
                directions[re.sub(r"_R$", f"_{flavour}", base)] = pins
    return directions


def macro_pin_directions(paths):
    directions = {}
    for path in paths:
        text = COMMENT.sub(" ", Path(path).read_text())
        name = re.search(r"module\s+(\w+)", text).group(1)
        pins = {}
        for kind, rest in re.findall(r"\b(input|output)\b([^,;)]*)", text):
            pins[rest.split()[-1]] = kind
        directions[name] = pins
    return directions


def cell_library(model_dir):
    library = kit_pin_directions(model_dir)
    library.update(macro_pin_directions(macro_model_files()))
    return library


def macro_model_files():
    return [ROOT / "models" / f"{name}.v" for name in MACRO_MODELS]


def module_pin_directions(module):
    return {port: module.directions[port] for port in module.ports}


# Connectivity of one module

def cell_kind(cell):
    if cell.startswith("SDFH"):
        return "flop"
    if cell.startswith("DLL"):
        return "lockup"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith(("INV", "CKINV")):
        return "inverter"
    if cell.startswith("ICG"):
        return "clock_gate"
    return "other"


class Connectivity:
    def __init__(self, module, library):
        self.module = module
        self.instances = dict(module.instances)
        self.drivers = {}
        self.loads = {}
        for port in module.ports:
            for net in expand(port, module.ranges):
                if module.directions[port] == "input":
                    self.drivers[net] = ("port", net)
                else:
                    self.loads.setdefault(net, []).append(("port", net))
        for name, (cell, pins) in module.instances.items():
            directions = library.get(cell)
            if directions is None and not pins:
                continue
            if directions is None:
                raise NetlistError(f"no pin directions for cell {cell} ({name})")
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    if directions.get(pin) == "output":
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        for number, (target, source) in enumerate(module.assigns):
            name = f"assign {number}"
            self.instances[name] = ("assign", {"A": source, "Y": target})
            for net in source:
                self.loads.setdefault(net, []).append((name, "A"))
            for net in target:
                self.drivers[net] = (name, "Y")

    def kind(self, name):
        if name == "port":
            return "port"
        cell = self.instances[name][0]
        if cell == "assign":
            return "buffer"
        return cell_kind(cell)

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin.split("[")[0])
        if not nets:
            return None
        if "[" in pin:
            return list(reversed(nets))[int(pin.split("[")[1].rstrip("]"))]
        return nets[0]

    # Follow a clock pin back through buffers, inverters and clock gates to a port.
    def clock_root(self, name, pin):
        net = self.pin_net(name, pin)
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None:
                return "?"
            if driver[0] == "port":
                return net
            kind = self.kind(driver[0])
            if kind in ("buffer", "inverter"):
                net = self.pin_net(driver[0], "A")
            elif kind == "clock_gate":
                net = self.pin_net(driver[0], "CLK")
            else:
                return "?"
        return "?"

    # Find the scan sinks that a net reaches through buffers and inverters, with the inversions on the way.
    def scan_sinks(self, net, slice_cells):
        sinks = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            net, inversions = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    if pin.startswith("scan_out["):
                        sinks.append(("out", pin, inversions))
                    continue
                kind = self.kind(name)
                cell = self.instances[name][0]
                if kind == "flop" and pin == "SI":
                    sinks.append(("flop", name, inversions))
                elif kind == "lockup" and pin == "D":
                    sinks.append(("lockup", name, inversions))
                elif cell in slice_cells and pin.startswith("scan_in["):
                    sinks.append(("slice", (name, int(pin[8:-1])), inversions))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = self.pin_net(name, "Y")
                    if output:
                        todo.append((output, inversions + (kind == "inverter")))
        return sinks


# Chain tracing

def trace_level(module, library, slice_chains=None, unchained=()):
    slice_chains = slice_chains or {}
    connectivity = Connectivity(module, library)
    slice_cells = set(slice_chains)
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise NetlistError(f"{module.name} has no scan_in and scan_out buses")
    chain_count = module.ranges["scan_in"][0] + 1
    chains = []
    errors = []
    flop_chain = {}
    slice_uses = {}

    for chain in range(chain_count):
        elements = []
        length = 0
        inversions = 0
        net = f"scan_in[{chain}]"
        previous = f"scan_in[{chain}]"
        ending = None
        while True:
            sinks = connectivity.scan_sinks(net, slice_cells)
            if len(sinks) != 1:
                where = "reaches no scan input and no scan_out" if not sinks else f"forks to {len(sinks)} scan inputs"
                errors.append(f"chain {chain}: the link after {previous} {where}")
                break
            kind, target, link_inversions = sinks[0]
            inversions += link_inversions
            if kind == "out":
                ending = target
                break
            if kind == "slice":
                name, bit = target
                cell = module.instances[name][0]
                inner = slice_chains[cell][bit]
                if (name, bit) in slice_uses:
                    errors.append(f"chain {chain}: enters {name} chain {bit} a second time")
                    break
                slice_uses[(name, bit)] = chain
                clock = connectivity.clock_root(name, "clk")
                elements.append({"kind": "slice", "name": name, "chain": bit, "length": inner["length"],
                                 "inversions": inner["inversions"], "clock": clock, "lockups": inner["lockups"]})
                length += inner["length"]
                inversions += inner["inversions"]
                net = connectivity.pin_net(name, inner["scan_out"])
                previous = f"{name}/{inner['scan_out']}"
                continue
            if target in flop_chain:
                errors.append(f"chain {chain}: {target} is reached again, the chain loops")
                break
            flop_chain[target] = chain
            clock = connectivity.clock_root(target, "CLK")
            elements.append({"kind": kind, "name": target, "clock": clock})
            if kind == "flop":
                length += 1
                inversions += 1
                net = connectivity.pin_net(target, "QN")
            else:
                net = connectivity.pin_net(target, "Q")
            previous = target
            if net is None:
                errors.append(f"chain {chain}: {target} drives nothing")
                break

        # count the clock changes and the latches that guard them
        changes = 0
        unguarded = []
        lockups = sum(1 for element in elements if element["kind"] == "lockup")
        lockups += sum(element.get("lockups", 0) for element in elements if element["kind"] == "slice")
        for before, after in zip(elements, elements[1:]):
            if before["clock"] != after["clock"]:
                changes += 1
                if before["kind"] != "lockup":
                    unguarded.append(f"{before['name']} ({before['clock']}) to {after['name']} ({after['clock']})")
        for crossing in unguarded:
            errors.append(f"chain {chain}: no lockup latch from {crossing}")
        clocks = sorted({element["clock"] for element in elements})
        chains.append({"chain": chain, "length": length, "inversions": inversions, "lockups": lockups,
                       "clock_changes": changes, "clocks": clocks, "scan_out": ending,
                       "slices": [f"{element['name']}/{element['chain']}" for element in elements if element["kind"] == "slice"],
                       "first": elements[0]["name"] if elements else None,
                       "last": elements[-1]["name"] if elements else None})

    # check that every scan flop and slice chain is used once
    loose = [name for name, (cell, _) in module.instances.items() if cell_kind(cell) == "flop" and name not in flop_chain]
    spares = [name for name in loose if any(fnmatch.fnmatchcase(name, pattern) for pattern in unchained)]
    if spares:
        progress(f"{module.name}: {len(spares)} spare flops left off the chains, as --unchained allows")
        loose = [name for name in loose if name not in spares]
    if loose:
        errors.append(f"{len(loose)} scan flops are on no chain, for example {', '.join(sorted(loose)[:3])}")
    for name, (cell, _) in module.instances.items():
        if cell in slice_chains:
            for bit in range(len(slice_chains[cell])):
                if (name, bit) not in slice_uses:
                    errors.append(f"{name} chain {bit} is on no top chain")
    return chains, errors


def print_chains(level, chains):
    progress(f"{level}: {len(chains)} chains")
    print(f"{'chain':>5} {'length':>7} {'inversions':>10} {'lockups':>7} {'clock changes':>13}  clocks, slice chains, end")
    for chain in chains:
        through = " ".join(chain["slices"])
        print(f"{chain['chain']:>5} {chain['length']:>7} {chain['inversions']:>10} {chain['lockups']:>7} "
              f"{chain['clock_changes']:>13}  {','.join(chain['clocks'])} {through} -> {chain['scan_out'] or 'open'}", flush=True)


# Cell models for the simulator

# The kit models the regular threshold cells only. The low and super-low threshold cells have
# the same function and pins, so each is a renamed copy of its regular twin.

def write_cell_models(model_dir, cells, path):
    primitives = {}
    modules = {}
    for source in sorted(Path(model_dir).glob("asap7sc7p5t_*.v")):
        for match in UNIT.finditer(source.read_text()):
            kind, name, text = match.group(1), match.group(2), match.group(0)
            if kind == "primitive":
                primitives.setdefault(name, text)
            else:
                modules.setdefault(name, text)
    lines = list(primitives.values())
    written = 0
    for cell in sorted(cells):
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if not flavour:
            continue
        base = cell[: flavour.start()] + "_ASAP7_75t_R"
        if cell.startswith("TAPCELL") or cell.startswith(("FILLER", "DECAP")):
            lines.append(f"module {cell};\nendmodule\n")
            written += 1
            continue
        if base not in modules:
            raise NetlistError(f"the kit has no model of {base}")
        text = re.sub(rf"\bmodule {base}\b", f"module {cell}", modules[base], count=1)
        lines.append(text)
        written += 1
    Path(path).write_text("\n".join(lines))
    return written


# The netlists, macro models and RTL set no time unit, so a first file sets it for all.
def write_time_unit(out):
    path = out / "time_unit.v"
    path.write_text("`timescale 1ns/1ps\n")
    return str(path)


def used_cells(modules):
    return {cell for module in modules.values() for cell, _ in module.instances.values()}


# Testbench

def write_bench(path, top, chains, cycles, seed, two_clocks):
    ports = []
    for port in top.ports:
        kind = top.directions[port]
        if port in ("clk", "pclk"):
            connection = "clk"
        elif port in ("rst_n", "presetn"):
            connection = "reset_n"
        elif port in ("scan_en", "test_mode"):
            connection = "1'b1"
        elif port in ("scan_in", "scan_out"):
            connection = port
        elif kind == "input":
            connection = "'0"
        else:
            connection = ""
        ports.append(f"    .{port}({connection})")
    text = TEMPLATE.read_text()
    values = {
        "TOP": top.name,
        "CHAINS": str(len(chains)),
        "CYCLES": str(cycles),
        "SEED": f"{seed:08x}",
        "LENGTHS": ", ".join(str(chain["length"]) for chain in chains),
        "INVERTED": ", ".join(f"1'b{chain['inversions'] % 2}" for chain in chains),
        "CLOCKS": "clk and pclk in phase" if two_clocks else "clk",
        "PORTS": ",\n".join(ports),
    }
    for key, value in values.items():
        text = text.replace(f"@{key}@", value)
    Path(path).write_text(text)


# Commands

def load_level(args):
    library = cell_library(args.cell_models)
    start = time.time()
    modules = read_netlist(args.netlist)
    progress(f"read {args.netlist} in {time.time() - start:.1f} s")
    slice_chains = {}
    all_modules = dict(modules)
    if args.slice_netlist:
        slice_modules = read_netlist(args.slice_netlist)
        progress(f"read {args.slice_netlist}")
        for name, module in slice_modules.items():
            chains, errors = trace_level(module, library)
            print_chains(name, chains)
            if errors:
                raise NetlistError("; ".join(errors[:5]))
            slice_chains[name] = [{"length": chain["length"], "inversions": chain["inversions"],
                                   "lockups": chain["lockups"], "scan_out": chain["scan_out"]} for chain in chains]
            library[name] = module_pin_directions(module)
        all_modules.update(slice_modules)
    top = modules[args.level]
    chains, errors = trace_level(top, library, slice_chains, getattr(args, "unchained", []))
    return top, chains, errors, all_modules


def command_trace(args):
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    top, chains, errors, modules = load_level(args)
    print_chains(args.level, chains)
    (out / "chains.json").write_text(json.dumps(chains, indent=1) + "\n")
    if errors:
        for error in errors[:20]:
            progress(f"error: {error}")
        progress(f"FAIL: {len(errors)} {'fault' if len(errors) == 1 else 'faults'} in the chains of {args.level}")
        return 1
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 64
    two_clocks = any(len(chain["clocks"]) > 1 for chain in chains)
    write_bench(out / "scan_shift_tb.sv", top, chains, cycles, args.seed, two_clocks)
    count = write_cell_models(args.cell_models, used_cells(modules), out / "cells.v")
    netlists = [args.simulate or args.netlist] + ([args.slice_netlist] if args.slice_netlist else [])
    files = [write_time_unit(out), str(out / "cells.v")] + [str(path) for path in macro_model_files()]
    files += [str(Path(path).resolve()) for path in netlists] + [str(out / "scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    progress(f"{count} cell models, bench of {cycles} shift cycles (longest chain {longest}) in {out}")
    if args.simulate:
        progress(f"the bench expects the chains above but simulates {args.simulate}")
    return 0


def command_verdict(args):
    chains = json.loads((Path(args.out) / "chains.json").read_text())
    log = Path(args.log).read_text()
    reported = re.findall(r"^SCAN CHAIN (\d+): length (\d+), (\d+) compared, (\d+) wrong, (\d+) unknown", log, re.M)
    problems = []
    if len(reported) != len(chains):
        problems.append(f"the bench reported {len(reported)} of {len(chains)} chains")
    traced = {chain["chain"]: chain["length"] for chain in chains}
    for chain, length, compared, wrong, unknown in reported:
        if traced.get(int(chain)) != int(length):
            problems.append(f"chain {chain}: the bench shifts {length} flops, the trace found {traced.get(int(chain))}")
        if int(wrong) or int(unknown) or not int(compared):
            problems.append(f"chain {chain}: {wrong} wrong and {unknown} unknown of {compared}")
    if not re.search(r"^SCAN PASS", log, re.M):
        problems.append("no SCAN PASS line")
    if args.status != 0:
        problems.append(f"the simulator ended with {args.status}")
    for problem in problems:
        progress(f"error: {problem}")
    progress(("FAIL" if problems else "pass") + f": {args.log}")
    return 1 if problems else 0


# Connect one pin of an instance to another net in the text of a netlist.
def rewire(text, instance, pin, net):
    found = list(re.finditer(re.escape(f" {instance}") + r"\s+\(", text))
    if len(found) != 1:
        raise NetlistError(f"instance {instance} is found {len(found)} times")
    start = found[0].start()
    end = text.find(";", start)
    # An escaped name ends at white space.
    name = f"{net} " if net.startswith("\\") else net
    block, count = re.subn(rf"\.{pin}\([^)]*\)", lambda match: f".{pin}({name})", text[start:end], count=1)
    if count != 1:
        raise NetlistError(f"instance {instance} has no pin {pin}")
    return text[:start] + block + text[end:]


# Write a netlist copy with one chain link cut or two links swapped
def command_break(args):
    library = cell_library(args.cell_models)
    text = Path(args.netlist).read_text()
    module = read_netlist(args.netlist)[args.level]
    connectivity = Connectivity(module, library)
    order = []
    net = f"scan_in[{args.chain}]"
    while True:
        sinks = connectivity.scan_sinks(net, set())
        if len(sinks) != 1 or sinks[0][0] != "flop":
            break
        order.append(sinks[0][1])
        net = connectivity.pin_net(sinks[0][1], "QN")
    if len(order) < 4:
        progress(f"FAIL: chain {args.chain} of {args.netlist} has only {len(order)} flops to break")
        return 1

    first, second = order[len(order) // 3], order[2 * len(order) // 3]
    if args.mode == "cut":
        text = rewire(text, first, "SI", "1'b0")
        progress(f"cut chain {args.chain} of {len(order)} flops at {first}, whose scan input is tied low")
    else:
        first_net = connectivity.pin_net(first, "SI")
        second_net = connectivity.pin_net(second, "SI")
        text = rewire(text, first, "SI", second_net)
        text = rewire(text, second, "SI", first_net)
        progress(f"swapped the scan inputs of {first} and {second} on chain {args.chain} of {len(order)} flops")
    Path(args.out).write_text(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace", help="trace the chains and write the bench")
    trace.add_argument("--level", required=True, help="top module of the netlist")
    trace.add_argument("--netlist", required=True, help="final netlist of the level")
    trace.add_argument("--slice-netlist", help="final netlist of the slice, for the top")
    trace.add_argument("--simulate", help="simulate this netlist against the chains traced in --netlist")
    trace.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    trace.add_argument("--seed", type=int, default=0x2545F491, help="start of the pattern generator")
    trace.add_argument("--unchained", action="append", default=[],
                       help="name pattern of scan flops that stay off the chains, such as spare flops")
    trace.add_argument("--out", required=True, help="work folder")

    verdict = commands.add_parser("verdict", help="judge the simulation log")
    verdict.add_argument("--out", required=True, help="work folder of the trace")
    verdict.add_argument("--log", required=True, help="simulation log")
    verdict.add_argument("--status", type=int, default=0, help="exit status of the simulator")

    breaking = commands.add_parser("break", help="write a netlist copy with one chain link broken")
    breaking.add_argument("--level", required=True)
    breaking.add_argument("--netlist", required=True)
    breaking.add_argument("--cell-models", required=True)
    breaking.add_argument("--chain", type=int, default=1)
    breaking.add_argument("--mode", choices=("cut", "swap"), default="cut")
    breaking.add_argument("--out", required=True)

    args = parser.parse_args()
    handlers = {"trace": command_trace, "verdict": command_verdict, "break": command_break}
    try:
        sys.exit(handlers[args.command](args))
    except NetlistError as error:
        progress(f"FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
