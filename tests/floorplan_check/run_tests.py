#!/usr/bin/env python3
"""Bad-input tests of the floorplan check and the SLVT share script."""

import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
INPUTS = HERE.parents[0] / "cases" / "floorplan_check"
ROOT = HERE.parents[1]
GOOD = (INPUTS / "good.def").read_text()

# name, edit of the good DEF (old, new), line that the check must print
CASES = [
    ("good", None, "check_floorplan: all checks passed"),
    ("quarter turn", ("FIXED ( 0 6000 ) N", "FIXED ( 0 6000 ) E"), "FAIL orientation"),
    ("pin on the north edge", ("PLACED ( 18000 0 ) N", "PLACED ( 18000 10000 ) N"), "FAIL pins"),
    ("pin west of the span", ("PLACED ( 16000 0 ) N", "PLACED ( 4000 0 ) N"), "FAIL pins"),
    ("plain flop", ("u_flop\\[1\\] SDFHx1_ASAP7_75t_R", "u_flop\\[1\\] DFFHQNx1_ASAP7_75t_R"), "FAIL scan flops"),
    ("broken chain", ("( u_flop\\[0\\] QN ) ( u_flop\\[1\\] SI )", "( u_flop\\[0\\] QN )"), "FAIL scan chains"),
    ("cell in a keep-out", ("( 12000 1080 ) N", "( 4500 6500 ) N"), "FAIL keep-outs"),
    ("supply above M6", ("ROUTED M6 288", "ROUTED M7 288"), "FAIL layers"),
    ("over the utilization", ("DIEAREA ( 0 0 ) ( 20000 10000 )", "DIEAREA ( 0 0 ) ( 4000 4200 )"), "FAIL utilization"),
]


def run(command):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, edit, expected in CASES:
            text = GOOD
            if edit:
                assert edit[0] in text, f"case {name}: the edit does not apply"
                text = text.replace(edit[0], edit[1])
            design = Path(folder) / "case.def"
            design.write_text(text)
            code, output = run([sys.executable, "scripts/check_floorplan.py", "--level", "slice", "--def", str(design),
                                "--settings", str(INPUTS / "settings.tcl"), "--lef", str(INPUTS / "cells.lef"),
                                "--package", str(INPUTS / "tiny_pkg.sv")])
            wanted_code = 0 if edit is None else 1
            if code == wanted_code and expected in output:
                passed += 1
                print(f"pass: {name}")
            else:
                failed += 1
                print(f"FAIL: {name} (exit {code}, wanted {wanted_code} and '{expected}')")
                print(output)

    # the SLVT share script on a netlist that is two thirds SLVT
    code, output = run([sys.executable, "scripts/slvt_share.py", str(INPUTS / "slvt_heavy.v")])
    if code == 1 and "SLVT is 66.7%" in output:
        passed += 1
        print("pass: SLVT over the limit")
    else:
        failed += 1
        print(f"FAIL: SLVT over the limit (exit {code})")
        print(output)

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
