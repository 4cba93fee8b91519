#!/usr/bin/env python3
"""Flow gate of continuous integration"""

import argparse
import re
import sys
from pathlib import Path

SLACK_LINE = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack\s+\((MET|VIOLATED)\)")
PATH_TYPE = re.compile(r"^Path Type:\s*(max|min)")
VIOLATION_COUNT = re.compile(r"violations\s*[:=]\s*(\d+)|(\d+)\s+violations", re.IGNORECASE)


def read_pending(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def worst_slack(report, path_types):
    slacks = []
    path_type = "max"
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            path_type = "max"
        type_match = PATH_TYPE.match(line)
        if type_match:
            path_type = type_match.group(1)
        match = SLACK_LINE.match(line)
        if match and path_type in path_types:
            slacks.append(float(match.group(1)))
    if not slacks:
        raise ValueError(f"{report}: no slack line of a {'/'.join(path_types)} path found")
    return min(slacks)


def router_violations(report):
    counts = [int(first or second) for first, second in VIOLATION_COUNT.findall(report.read_text())]
    if not counts:
        raise ValueError(f"{report}: no violation count found")
    return counts[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--timing", nargs="+", default=[], type=Path, help="timing reports of the last stage")
    parser.add_argument("--paths", default="max,min",
                        help="path types judged: max,min after the clock tree, max alone on ideal clocks")
    parser.add_argument("--drc", type=Path, help="router violation report of the last stage")
    parser.add_argument("--failed", help="a check of this level that has just failed, such as equiv")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failures = 0

    # check slack against the pending list
    for report in args.timing:
        if not report.exists():
            print(f"FAIL {args.level}: timing report {report} is missing")
            failures += 1
            continue
        try:
            slack = worst_slack(report, args.paths.split(","))
        except ValueError as error:
            print(f"FAIL {args.level}: {error}")
            failures += 1
            continue
        key = f"{args.level}_flow_slack"
        if slack >= 0:
            print(f"PASS {args.level}: worst slack {slack:.1f} ps in {report}")
        elif key in pending:
            print(f"OPEN {args.level}: worst slack {slack:.1f} ps in {report}, listed as {key}")
        else:
            print(f"FAIL {args.level}: worst slack {slack:.1f} ps in {report}, and {key} is not in {args.pending}")
            failures += 1

    # check router violations against the pending list
    if args.drc:
        key = f"{args.level}_flow_drc"
        if not args.drc.exists():
            print(f"FAIL {args.level}: router report {args.drc} is missing")
            failures += 1
        else:
            try:
                count = router_violations(args.drc)
            except ValueError as error:
                print(f"FAIL {args.level}: {error}")
                failures += 1
            else:
                if count == 0:
                    print(f"PASS {args.level}: no router violation")
                elif key in pending:
                    print(f"OPEN {args.level}: {count} router violations, listed as {key}")
                else:
                    print(f"FAIL {args.level}: {count} router violations, and {key} is not in {args.pending}")
                    failures += 1

    # a failed check passes the gate only while the pending list names it
    if args.failed:
        key = f"{args.level}_{args.failed}"
        if key in pending:
            print(f"OPEN {args.level}: {args.failed} failed, listed as {key}")
        else:
            print(f"FAIL {args.level}: {args.failed} failed, and {key} is not in {args.pending}")
            failures += 1

    if not args.timing and not args.drc and not args.failed:
        print(f"FAIL {args.level}: nothing to judge")
        failures += 1

    print(f"ci_gate {args.level}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
