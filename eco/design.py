#!/usr/bin/env python3
"""Design description of an ECO's patched copy."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the frozen design's description")
    parser.add_argument("--src", required=True, help="folder of the patched copy, from the project's root")
    parser.add_argument("--runs", nargs="*", default=[], help="testbench runs that the ECO adds")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    src = args.src.rstrip("/")

    # point the sources and the testbench at the patched copy
    def moved(path):
        copy = Path(src) / path
        if not copy.exists():
            sys.exit(f"design: {copy} is missing from the patched copy")
        return str(copy)

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [moved(path) for path in bench["data"]]

    # every run reads the cases of the copy
    cases = f"+cases={src}/tests/cases/"
    runs = bench["plusargs"] + [f"+test={run}" for run in args.runs]
    bench["plusargs"] = [f"{run} {cases}" for run in runs]
    if len(bench["plusargs"]) > 12:
        sys.exit(f"design: {len(bench['plusargs'])} testbench runs, at most 12")

    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
