#!/usr/bin/env python3
"""Bad copies of an ECO's DEF for the comparison's own test"""

import re
import sys
from pathlib import Path


def main():
    source, folder = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()

    # move the first placed standard cell one site to the east
    match = re.search(r"^(\s+- \S+ \S+ \+ PLACED \( )(\d+)( \d+ \) \w+ ;)$", text, re.M)
    if not match:
        sys.exit("make_bad: no placed cell found")
    moved = text[:match.start(2)] + str(int(match.group(2)) + 54) + text[match.end(2):]
    (folder / "moved.def").write_text(moved)
    print(f"make_bad: moved.def moves {match.group(1).split()[1]} by 0.054 um")

    # swap the first pins of two nets that the ECO never touched
    nets = text.index("\nNETS ")
    pins = list(re.finditer(r"^(\s+- (_\d+_) )\( (\S+) (\S+) \)", text[nets:], re.M))[100:102]
    if len(pins) < 2:
        sys.exit("make_bad: no nets to rewire")
    first, second = pins
    rewired = list(text)
    for match, other in ((first, second), (second, first)):
        start, end = nets + match.start(3), nets + match.end(4)
        rewired[start:end] = [""] * (end - start)
        rewired[start] = f"{other.group(3)} {other.group(4)}"
    (folder / "rewired.def").write_text("".join(rewired))
    print(f"make_bad: rewired.def swaps a pin of {first.group(2)} and of {second.group(2)}")


if __name__ == "__main__":
    main()
