#!/usr/bin/env python3
"""Budget view of the slice: a timing view of one corner with each budgeted
output's early or late clock-to-output arcs moved to the earliest or latest
change that the slice's own budget allows.

The slice's constraints let each output change as early as its minimum output
delay (22 ps past the mean clock arrival for the links and scan outputs) and
as late as its maximum one. The top must keep its part of every slice-output
path within what that budget leaves it, whatever the slice's actual timing.
The slice's timing view gives the actual changes, which lie inside the budget
by the slice's own slack at the pin, so a top repaired against it keeps only
to the slice's present layout. With --arcs early this view moves each early
arc earlier by the hold slack, with --arcs late each late arc later by the
setup slack, each divided by the derate that the top's constraints give the
view, so that the top's repairs see every output change at the edge of its
budget. The other arcs are left as they are.

The slack is the one that the port budgets compare with (make port-budgets):
the slice alone under its own constraints at the view's corner, the least
over its modes.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from port_budgets import read_budgets, read_session  # noqa: E402

# The writer of the slice's views puts the early arcs in the timing groups
# with an sdf_cond, and says so in the view's header in the words that
# --early-note gives.
TABLES = ("cell_rise", "cell_fall")


def fail(message):
    sys.exit(f"budget-view: error: {message}")


def shifts(results, modes, corner, check, derate):
    """{pin: (slack, shift)} of every output with a budget for the check."""
    side = "min" if check == "hold" else "max"
    found = {}
    for mode in modes:
        _, ports, bits = read_session(results, "slice", mode, corner)
        budgets = read_budgets(results / f"slice_{mode}_{corner}.sdc")
        column = 1 if check == "hold" else 0
        for (owner, port), (direction, width, *slacks) in ports.items():
            if direction != "output":
                continue
            if f"output {side}" not in budgets.get(port, {}):
                fail(f"output {port} has no {side}imum output delay in {mode} mode")
            names = [(port, slacks[column])] if width == 1 else [(bit, bits[(owner, bit)][column]) for (bit_owner, bit) in bits
                                                      if bit_owner == owner and re.sub(r"\[[0-9]+\]$", "", bit) == port]
            for name, slack in names:
                if slack == "none":
                    continue
                if not isinstance(slack, float):
                    fail(f"{name}: {check} slack '{slack}' in {mode} mode")
                found[name] = min(found.get(name, slack), slack)
    if not found:
        fail(f"no output with a hold slack in {results}")
    sign = -1.0 if check == "hold" else 1.0
    return {name: (slack, sign * max(slack, 0.0) / derate) for name, slack in found.items()}


def shift_view(text, moves, early, note):
    """The view with the early or late tables of the named pins moved by the
    given times; and the count of tables moved for each pin."""
    if not note or note not in text:
        fail(f"the view does not say where its early arcs stand ('{note}')")
    out = []
    moved = {name: 0 for name in moves}
    depth = 0
    pin = pin_depth = timing = table = table_depth = None
    in_values = False
    for number, line in enumerate(text.splitlines(keepends=True), 1):
        stripped = line.strip()
        group = re.match(r'(\w+)\(("?)([^")]*)\2\)\s*\{$', stripped)
        if group and group.group(1) == "pin":
            pin, pin_depth = group.group(3), depth
        elif group and group.group(1) == "timing":
            timing = {"depth": depth, "related": None, "early": False}
        elif group and timing is not None:
            table = group.group(1) if group.group(1) in TABLES and timing["early"] == early and pin in moves else None
            table_depth = depth
            if table:
                if timing["related"] != 'related_pin : "clk";':
                    fail(f"line {number}: {pin} has a {table} table related to {timing['related']}")
                moved[pin] += 1
        elif timing is not None and stripped.startswith("related_pin"):
            timing["related"] = stripped
        elif timing is not None and stripped.startswith("sdf_cond"):
            timing["early"] = True
        if table and stripped.startswith("values("):
            in_values = True
        if in_values:
            def move(match):
                values = []
                for word in match.group(1).split(","):
                    try:
                        value = float(word) + moves[pin]
                    except ValueError:
                        fail(f"line {number}: '{word}' in {pin}'s {table} is not a number")
                    if value < 0:
                        fail(f"line {number}: {pin}'s {table} would fall below zero")
                    values.append(f"{value:.2f}")
                return '"' + ",".join(values) + '"'
            line = re.sub(r'"([^"]*)"', move, line)
            if ");" in line:
                in_values = False
        depth += line.count("{") - line.count("}")
        if table and depth <= table_depth:
            table = None
        if timing is not None and depth <= timing["depth"]:
            timing = None
        if pin is not None and depth <= pin_depth:
            pin = None
        out.append(line)
    if depth != 0 or in_values:
        fail(f"the view's groups do not close (depth {depth})")
    missing = [name for name, count in moved.items() if count == 0]
    if missing:
        fail(f"{len(missing)} budgeted outputs have no {'early' if early else 'late'} clock-to-output table "
             f"in the view, first {missing[0]}")
    return "".join(out), moved


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--view", type=Path, required=True, help="the slice's timing view at the corner")
    parser.add_argument("--results", type=Path, required=True, help="folder of the slice's own timing sessions")
    parser.add_argument("--corner", default="FF")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--arcs", choices=("early", "late"), required=True,
                        help="early: move early arcs by the hold slack; late: late arcs by the setup slack")
    parser.add_argument("--derate", type=float, required=True, help="the top's derate of those arcs on the view")
    parser.add_argument("--early-note", required=True,
                        help="the words by which the view's header says that its early arcs have an sdf_cond")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if not (0.5 < args.derate <= 1.0 if args.arcs == "early" else 1.0 <= args.derate < 1.5):
        fail(f"{args.arcs} derate {args.derate} is out of range")
    check = "hold" if args.arcs == "early" else "setup"
    if not args.view.exists():
        fail(f"{args.view} is missing")

    moves = shifts(args.results, args.modes, args.corner, check, args.derate)
    text, moved = shift_view(args.view.read_text(), {name: shift for name, (_, shift) in moves.items()},
                             args.arcs == "early", args.early_note)
    header = (f"/* Generated by scripts/budget_view.py from {args.view.name} and the slice's own {check} slack at "
              f"{args.corner}: the {args.arcs} clock-to-output arcs of {len(moves)} outputs moved "
              f"{'earlier' if args.arcs == 'early' else 'later'} by that slack over the derate {args.derate}. "
              f"Only the top's layout repairs read it. */\n")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(header + text)
    slacks = sorted(slack for slack, _ in moves.values())
    short = [name for name, (slack, _) in moves.items() if slack < 0]
    print(f"budget-view: {len(moves)} outputs, {sum(moved.values())} {args.arcs} tables moved, {check} slack "
          f"{slacks[0]:.1f} to {slacks[-1]:.1f} ps, moves up to {max(abs(s) for _, s in moves.values()):.1f} ps; "
          f"wrote {args.out}")
    for name in short:
        print(f"budget-view: {name} misses the slice's own budget ({moves[name][0]:.1f} ps) and is not moved")


if __name__ == "__main__":
    main()
