#!/usr/bin/env python3
"""SLVT share of the standard cells in a gate netlist or a DEF."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"\b(\w+)_ASAP7_75t_(SL|R|L)\b")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def masters_of(path):
    text = Path(path).read_text()
    if re.search(r"^COMPONENTS \d+ ;", text, re.M):
        section = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M)
    return re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="gate netlist (.v) or placed DEF")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = Counter()
    physical = 0
    for master in masters_of(args.design):
        match = CELL.fullmatch(master)
        if not match:
            continue
        if master.startswith(PHYSICAL):
            physical += 1
            continue
        counts[FLAVOURS[match.group(2)]] += 1
    total = sum(counts.values())
    if not total:
        sys.exit(f"slvt_share: no standard cells in {args.design}")

    print(f"slvt_share: {args.design}")
    for flavour in ("RVT", "LVT", "SLVT"):
        print(f"  {flavour:5s} {counts[flavour]:8d}  {100.0 * counts[flavour] / total:5.1f}%")
    print(f"  cells {total:8d} (taps, fill and decap left out: {physical})")
    share = 100.0 * counts["SLVT"] / total
    if share > args.limit:
        print(f"slvt_share: FAIL, SLVT is {share:.1f}% of the cells, over {args.limit:g}%")
        sys.exit(1)
    print(f"slvt_share: PASS, SLVT is {share:.1f}% of the cells, at most {args.limit:g}%")


if __name__ == "__main__":
    main()
