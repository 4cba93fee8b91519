#!/usr/bin/env python3
"""Liberty check against static timing of the routed layout"""

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)

# Units that the static timing report uses.
TIME_UNIT = "1ps"
LOAD_UNIT = ("1", "fF")


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return default if values is None else values[-1]

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokenize(text):
    """Return (token, line) pairs, or stop at the first character that is no token."""
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        position = match.end()
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    """Parse a Liberty file into its library group."""
    tokens = tokenize(text)
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens):
            raise LibertyError(f"end of file where {value!r} was expected")
        token, line = tokens[index]
        if token != value:
            raise LibertyError(f"line {line}: {token!r} where {value!r} was expected")
        index += 1

    def word():
        nonlocal index
        if index >= len(tokens):
            raise LibertyError("end of file inside a statement")
        token, line = tokens[index]
        if token in "(){}:;,":
            raise LibertyError(f"line {line}: {token!r} where a name or value was expected")
        index += 1
        return token

    def statement(parent):
        nonlocal index
        name = word()
        line = tokens[index - 1][1]
        if index >= len(tokens):
            raise LibertyError(f"line {line}: {name!r} ends the file")
        token = tokens[index][0]
        if token == ":":
            index += 1
            parent.attributes.setdefault(name, []).append(unquote(word()))
            expect(";")
            return
        if token != "(":
            raise LibertyError(f"line {line}: {name!r} is neither an attribute nor a group")
        index += 1
        args = []
        while tokens[index][0] != ")":
            args.append(unquote(word()))
            if tokens[index][0] == ",":
                index += 1
        index += 1
        if index < len(tokens) and tokens[index][0] == "{":
            index += 1
            group = Group(name, args, line)
            while index < len(tokens) and tokens[index][0] != "}":
                statement(group)
            expect("}")
            parent.groups.append(group)
        else:
            expect(";")
            parent.attributes.setdefault(name, []).append(args)

    root = Group("file", [], 0)
    try:
        while index < len(tokens):
            statement(root)
    except IndexError:
        raise LibertyError("end of file inside a statement") from None
    libraries = root.children("library")
    if len(libraries) != 1 or root.attributes or len(root.groups) != 1:
        raise LibertyError("the file does not hold exactly one library group")
    return libraries[0]


def numbers(text, what):
    try:
        return [float(value) for value in text.split(",") if value.strip()]
    except ValueError as error:
        raise LibertyError(f"{what}: {error}") from None


class Table:
    """One lookup table with its axes from its template or its own indices."""

    def __init__(self, group, templates):
        self.line = group.line
        name = group.args[0] if group.args else ""
        if name == "scalar":
            self.variables = []
            self.indices = []
        elif name in templates:
            template = templates[name]
            self.variables = [template.attribute(f"variable_{axis}") for axis in (1, 2)
                              if template.attribute(f"variable_{axis}")]
            self.indices = [numbers(group.attribute(f"index_{axis}", template.attribute(f"index_{axis}"))[0],
                                    f"line {group.line}")
                            for axis in range(1, len(self.variables) + 1)]
        else:
            raise LibertyError(f"line {group.line}: unknown table template {name!r}")
        values = group.attribute("values")
        if values is None:
            raise LibertyError(f"line {group.line}: table without values")
        self.rows = [numbers(row, f"line {group.line}") for row in values]
        shape = [len(self.rows), len(self.rows[0])] if len(self.indices) == 2 else [len(self.rows), len(self.rows[0])][-1:]
        expected = [len(index) for index in self.indices] or [1]
        if (shape != expected or any(len(row) != len(self.rows[0]) for row in self.rows)
                or (len(self.indices) < 2 and len(self.rows) != 1)):
            raise LibertyError(f"line {group.line}: table of {shape} values on axes of {expected}")

    def lookup(self, point):
        """Interpolate linearly between the table's points, and extrapolate beyond them."""
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise LibertyError(f"line {self.line}: no value for {', '.join(missing)}")
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.rows[0], point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indices[0], column, point[self.variables[0]])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    low = 0
    while low < len(axis) - 2 and x > axis[low + 1]:
        low += 1
    x0, x1 = axis[low], axis[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (x - x0) / (x1 - x0)


def load_model(path):
    """Return the cell's pins by name and the library's templates."""
    library = parse(Path(path).read_text())
    if library.attribute("time_unit") != TIME_UNIT:
        raise LibertyError(f"time unit {library.attribute('time_unit')!r}, not {TIME_UNIT}")
    load_unit = library.attribute("capacitive_load_unit")
    if load_unit is None or tuple(load_unit) != LOAD_UNIT:
        raise LibertyError(f"load unit {load_unit!r}, not {' '.join(LOAD_UNIT)}")
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells, where the model has one")
    pins = {}
    stack = list(cells[0].groups)
    while stack:
        group = stack.pop()
        if group.kind == "bus":
            stack.extend(group.groups)
        elif group.kind == "pin":
            pins[group.args[0]] = group
    return cells[0].args[0], pins, templates


def find_arc(pin, related, timing_type, early=None):
    """Return the one timing group of a kind, the early or late one where both are written."""
    arcs = [arc for arc in pin.children("timing")
            if arc.attribute("related_pin") == related and arc.attribute("timing_type") == timing_type]
    if early is not None:
        # Early times stand in the groups with an sdf_cond, late ones in those without.
        arcs = [arc for arc in arcs if (arc.attribute("sdf_cond") is not None) == early]
    if len(arcs) != 1:
        kind = "" if early is None else ("early " if early else "late ")
        raise LibertyError(f"pin {pin.args[0]}: {len(arcs)} {kind}{timing_type} arcs from {related}, not one")
    return arcs[0]


def table_of(arc, kind, templates):
    tables = arc.children(kind)
    if len(tables) != 1:
        raise LibertyError(f"line {arc.line}: {len(tables)} {kind} tables, not one")
    return Table(tables[0], templates)


def read_timing(path):
    """Read the static timing results, and stop at any line that is not one of their forms."""
    periods = {}
    slews = {}
    values = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "clock" and len(words) == 4:
                periods[words[2]] = float(words[3])
            elif words[0] == "clock_slew" and len(words) == 4:
                slews[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "input" and len(words) == 7 and words[3] in ("setup", "hold") and words[4] in ("rise", "fall"):
                values.append((words[1], words[2], words[3], words[4], float(words[5]), float(words[6])))
            elif words[0] == "output" and len(words) == 7 and words[3] in ("max", "min") and words[4] in ("rise", "fall"):
                values.append((words[1], words[2], words[3], words[4], float(words[5]), float(words[6])))
            else:
                raise ValueError("unknown form")
        except (IndexError, ValueError) as error:
            raise LibertyError(f"{path}:{number}: cannot read {line!r} ({error})") from None
    if not values:
        raise LibertyError(f"{path}: no port timing")
    return periods, slews, values


def model_value(pins, templates, periods, slews, row):
    """Return the model's value for one line of static timing, in the same terms."""
    port, clock, kind, edge, _, extra = row
    if port not in pins:
        raise LibertyError(f"no pin {port} in the Liberty")
    if clock not in periods or clock not in slews:
        raise LibertyError(f"no period or slew of the clock at {clock} in the timing")
    pin = pins[port]
    clock_slew = slews[clock][0]
    if kind in ("setup", "hold"):
        arc = find_arc(pin, clock, f"{kind}_rising")
        margin = table_of(arc, f"{edge}_constraint", templates).lookup(
            {"related_pin_transition": clock_slew, "constrained_pin_transition": extra})
        # Required times at the port from the clock edge at its pin: the next edge less the
        # setup, or the hold after the same edge.
        return periods[clock] - margin if kind == "setup" else margin
    # The tables of an output count the port's own net, whose capacitance the pin gives,
    # so the outside load adds to it.
    arc = find_arc(pin, clock, "rising_edge", early=(kind == "min"))
    capacitance = float(pin.attribute("capacitance", "nan"))
    if capacitance != capacitance:
        raise LibertyError(f"pin {port}: no capacitance")
    return table_of(arc, f"cell_{edge}", templates).lookup(
        {"input_net_transition": clock_slew, "total_output_net_capacitance": capacitance + extra})


def compare(args):
    print(f"liberty-check: {args.liberty} against {args.timing}, tolerance {args.tolerance:g} ps")
    try:
        cell, pins, templates = load_model(args.liberty)
        periods, slews, rows = read_timing(args.timing)
        ports = {row[0] for row in rows}
        missing = sorted(set(args.ports or []) - ports)
        if missing:
            raise LibertyError(f"no static timing for {', '.join(missing)}")
        results = [(row, model_value(pins, templates, periods, slews, row)) for row in rows]
    except (OSError, LibertyError) as error:
        print(f"liberty-check: FAIL, {error}")
        return 1

    lines = [f"{'port':18s} {'clock':6s} {'value':14s} {'Liberty':>10s} {'timing':>10s} {'diff':>7s}"]
    worst = None
    failed = 0
    for row, value in results:
        port, clock, kind, edge, timing, _ = row
        label = f"{'required' if kind in ('setup', 'hold') else 'arrival'} {kind} {edge}"
        difference = value - timing
        bad = abs(difference) > args.tolerance
        failed += bad
        if worst is None or abs(difference) > abs(worst[1]):
            worst = (row, difference)
        lines.append(f"{port:18s} {clock:6s} {label:20s} {value:10.2f} {timing:10.2f} {difference:+7.2f}"
                     + ("  over tolerance" if bad else ""))
    report = "\n".join(lines)
    print(report)
    if args.report:
        Path(args.report).write_text(f"cell {cell}, {len(ports)} ports, tolerance {args.tolerance:g} ps\n{report}\n")
    (port, _, kind, edge, _, _), difference = worst
    summary = (f"{len(results)} values of {len(ports)} ports, largest difference {difference:+.2f} ps "
               f"({port} {kind} {edge})")
    if failed:
        print(f"liberty-check: FAIL, {failed} of {summary}, over {args.tolerance:g} ps")
        return 1
    print(f"liberty-check: PASS, {summary}")
    return 0


def edit(args):
    """Write a copy of the Liberty with one table of one pin's arc moved by a delay."""
    lines = Path(args.liberty).read_text().splitlines(keepends=True)
    start = next((number for number, line in enumerate(lines) if line.strip() == f'pin("{args.port}") {{'), None)
    if start is None:
        sys.exit(f"liberty-check: no pin {args.port} in {args.liberty}")
    end = next((number for number in range(start + 1, len(lines)) if lines[number].lstrip().startswith("pin(")), len(lines))
    number = next((number for number in range(start, end)
                   if re.match(rf"\s*timing_type\s*:\s*{args.timing_type}\s*;", lines[number])), None)
    if number is None:
        sys.exit(f"liberty-check: pin {args.port} has no {args.timing_type} arc")
    while not lines[number].strip().startswith(f"{args.table}("):
        number += 1
        if number == end or lines[number].strip() == "timing() {":
            sys.exit(f"liberty-check: the {args.timing_type} arc of {args.port} has no {args.table} table")
    number += 1
    changed = 0
    while True:
        text = lines[number]
        lines[number] = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?",
                               lambda match: f"{float(match.group(0)) + args.delta:g}", text)
        changed += len(re.findall(r"-?\d+(?:\.\d+)?", text))
        if text.rstrip().endswith(");"):
            break
        number += 1
    Path(args.out).write_text("".join(lines))
    print(f"liberty-check: {args.out} moves {changed} values of {args.port} {args.timing_type} "
          f"{args.table} by {args.delta:+g} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare", help="compare the Liberty with static timing")
    check.add_argument("--liberty", required=True)
    check.add_argument("--timing", required=True, help="port timing written by scripts/liberty_check.tcl")
    check.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    check.add_argument("--ports", nargs="*", help="ports that the timing must hold")
    check.add_argument("--report")
    change = commands.add_parser("edit", help="move one arc's table, as a bad input")
    change.add_argument("--liberty", required=True)
    change.add_argument("--port", required=True)
    change.add_argument("--timing-type", required=True)
    change.add_argument("--table", required=True)
    change.add_argument("--delta", type=float, required=True)
    change.add_argument("--out", required=True)
    args = parser.parse_args()
    return compare(args) if args.command == "compare" else edit(args)


if __name__ == "__main__":
    sys.exit(main())
