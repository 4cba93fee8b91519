#!/usr/bin/env python3
# One cell swapped in a netlist

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the cell of one instance replaced.")
    parser.add_argument("netlist")
    parser.add_argument("--cell", required=True, help="pattern of the cell names that may be swapped")
    parser.add_argument("--into", required=True, help="replacement of the matched cell name, with \\1 for groups")
    parser.add_argument("--index", type=int, default=0, help="which of the matching instances, in file order")
    parser.add_argument("--drives", help="take only the instance whose output is this port or net")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cell_pattern = re.compile(args.cell)
    instance_line = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+|[A-Za-z_]\w*)(\s*\()", re.MULTILINE)
    output_pin = re.compile(r"\.(?:Y|Q|QN|CON|SN)\(\s*" + re.escape(args.drives or "") + r"\s*\)") if args.drives else None

    # find the instance to change
    count = 0
    for match in instance_line.finditer(text):
        cell = match.group(2)
        if cell in ("module", "input", "output", "inout", "wire", "assign") or not cell_pattern.fullmatch(cell):
            continue
        if output_pin and not output_pin.search(text, match.end(), text.find(";", match.end())):
            continue
        if count < args.index:
            count += 1
            continue
        new_cell = cell_pattern.sub(args.into, cell)
        if new_cell == cell:
            sys.exit(f"swap_cell: {args.into} leaves {cell} as it is")
        print(f"swap_cell: {match.group(4)} {cell} -> {new_cell}", file=sys.stderr)
        start, end = match.span(2)
        sys.stdout.write(text[:start] + new_cell + text[end:])
        return

    sys.exit(f"swap_cell: no instance {args.index} of a cell matching {args.cell} in {args.netlist}")


if __name__ == "__main__":
    main()
