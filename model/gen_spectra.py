#!/usr/bin/env python3
"""Karst-SDE slice spectra generator"""

import argparse
import sys
import time
from pathlib import Path

import sde_model as model

# Blocks of the committed cases that the slice bench reuses: random flow with
# noise, full-scale tones at bin -32, and real impulse trains
SOURCE_BLOCKS = (("workload", 0), ("saturation", 0), ("ties", 2))


def read_blocks(cases, name):
    lines = (cases / name / "stream.hex").read_text().split()
    return model.split_blocks([model.Beat.from_hex(line) for line in lines])


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def main():
    parser = argparse.ArgumentParser(description="Write the slice bench's stream and summed spectra.")
    parser.add_argument("--cases", type=Path, default=Path("tests/cases"), help="folder of the committed cases")
    parser.add_argument("--out", type=Path, default=Path("tests/cases/slice"))
    args = parser.parse_args()

    start = time.time()
    beats = []
    spectra = []
    for name, index in SOURCE_BLOCKS:
        blocks = read_blocks(args.cases, name)
        if index >= len(blocks) or len(blocks[index]) != model.BLOCK_BEATS:
            sys.exit(f"case {name} has no good block {index}")
        block = blocks[index]

        # Sum the four pixels' power spectra, in natural bin order
        summed, _ = model.block_spectra(*model.unpack_block(block))
        for angle in range(model.ANGLES):
            for window in range(model.WINDOWS):
                spectra.extend(f"{int(value):012x}" for value in summed[angle, window])
        beats.extend(block)
        print(f"  {name} block {index} (region {block[0].user & 0x1FFF}): "
              f"largest bin {int(summed.max()):#x}", flush=True)

    args.out.mkdir(parents=True, exist_ok=True)
    write_lines(args.out / "stream.hex", [beat.hex_line() for beat in beats])
    write_lines(args.out / "spectra.hex", spectra)
    write_lines(args.out / "counts.hex", [f"{len(beats):08x}", f"{len(SOURCE_BLOCKS):08x}"])
    print(f"done: {len(SOURCE_BLOCKS)} blocks, {len(spectra)} bins in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
