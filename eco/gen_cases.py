#!/usr/bin/env python3
"""Test cases of the ECOs, written by the reference model"""

import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import gen_cases  # noqa: E402


def case_shift_clamp():
    """Blocks solved at shift 8, the value that a SHIFT write above 8 leaves after ECO 1."""
    rng = np.random.default_rng(1101)
    settings = gen_cases.solver_settings(floor=0x1_4000_0000, shift=8, scale=64)
    case = gen_cases.Case("shift_clamp", settings)
    velocities = ((7.0, 2.5), (-10.0, 4.0), (4.5, -6.5), (-2.0, -3.0))
    for region, (vx, vz) in zip((33, 2081, 4129, 6142), velocities):
        case.add_block(region, gen_cases.flow_block(rng, vx, vz, 5000, 100))
    return case


CASES = {
    "shift_clamp": case_shift_clamp,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    for name in args.cases:
        if name not in CASES:
            sys.exit(f"eco cases: unknown case {name}")
        print(f"eco cases: {name}", flush=True)
        gen_cases.write_case(CASES[name](), args.out, None)


if __name__ == "__main__":
    main()
