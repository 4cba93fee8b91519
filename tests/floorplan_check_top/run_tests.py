#!/usr/bin/env python3
"""Bad-input tests of the floorplan check at the top level."""

import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
INPUTS = HERE.parents[0] / "cases" / "floorplan_check_top"
ROOT = HERE.parents[1]
GOOD = (INPUTS / "good.def").read_text()

# name, edit of the good DEF (old, new), line that the check must print
CASES = [
    ("good", None, "check_floorplan: all checks passed"),
    ("slice not mirrored", ("( 12000 16000 ) FN", "( 12000 16000 ) N"), "FAIL slices"),
    ("wide channel", ("( 12000 16000 ) FN", "( 25000 16000 ) FN"), "FAIL slices"),
    ("tracker turned", ("( 30000 9000 ) N", "( 30000 9000 ) E"), "FAIL orientation"),
    ("bus bit not below", ("FIXED ( 5000 0 ) N", "FIXED ( 5128 0 ) N"), "FAIL pins"),
    ("west pin beside a slice", ("PLACED ( 0 14000 ) N", "PLACED ( 0 20000 ) N"), "FAIL pins"),
    ("supply over the bus", ("      NEW M8 1600", "      NEW M7 544 + SHAPE STRIPE ( 5000 0 ) ( 5000 30000 )\n      NEW M8 1600"), "FAIL layers"),
    ("station in the wrong strip", ("PLACED ( 2000 13500 ) N", "PLACED ( 2000 26500 ) N"), "FAIL stations"),
    ("plain flop", ("bus_out\\[0\\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 1000 )", "bus_out\\[0\\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1000 )"), "FAIL scan flops"),
    ("broken chain", ("( u_fbus_st2.bus_out\\[0\\]$_DFF_P_ SI ) ", ""), "FAIL scan chains"),
    ("spare input open", ("( spare_g0_nand2_0 B ) ", ""), "FAIL spares"),
    ("spare flop unclocked", ("( spare_g0_flop_0 CLK ) ", ""), "FAIL spares"),
    ("spare in a strip", ("spare_g0_inv_0 INVx2_ASAP7_75t_R + PLACED ( 15810 13500 )", "spare_g0_inv_0 INVx2_ASAP7_75t_R + PLACED ( 15810 26500 )"), "FAIL spares"),
    ("spare flop on a chain", ("( u_fbus_st1.bus_out\\[0\\]$_DFF_P_ SI ) ", "( spare_g0_flop_0 SI ) ( u_fbus_st1.bus_out\\[0\\]$_DFF_P_ SI ) "), "FAIL scan chains"),
    ("cell between slices", ("u_buffer BUFx2_ASAP7_75t_R + PLACED ( 8000 13500 )", "u_buffer BUFx2_ASAP7_75t_R + PLACED ( 10500 18000 )"), "FAIL keep-outs"),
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
            code, output = run([sys.executable, "scripts/check_floorplan.py", "--level", "top", "--def", str(design),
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

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
