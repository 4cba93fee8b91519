#!/usr/bin/env python3
"""Clock insertion delay and skew of both levels"""

import argparse
import sys
from pathlib import Path

from doc_block import list_table, replace_block

CORNERS = ("SS", "FF")
SLICES = ("u_slice_nw", "u_slice_ne", "u_slice_sw", "u_slice_se")
STATIONS = ("u_fbus_st1", "u_fbus_st2", "u_fbus_st3")


def fail(message):
    sys.exit(f"clock-figures: error: {message}")


def read_session(folder, level, corner):
    """Clock groups of one functional timing session: {group: (count, late min, late mean, late max, early mean)}."""
    path = folder / f"{level}_func_{corner}.txt"
    if not path.exists():
        fail(f"{path} is missing")
    header, groups = {}, {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] in ("level", "mode", "corner", "period"):
            header[words[0]] = words[1]
        elif words and words[0] == "clock":
            if len(words) != 12 or words[2] != "count" or words[4] != "late" or words[8] != "early":
                fail(f"{path}:{number}: unread line: {line}")
            try:
                count = int(words[3])
                late = [float(word) for word in words[5:8]]
                early = [float(word) for word in words[9:12]]
            except ValueError:
                fail(f"{path}:{number}: unread figures: {line}")
            groups[words[1]] = (count, *late, early[1])
        elif words and words[0] in ("port", "bit"):
            continue
        else:
            fail(f"{path}:{number}: unread line: {line}")
    if header.get("level") != level or header.get("mode") != "func" or header.get("corner") != corner:
        fail(f"{path} is not the {level} session in func mode at {corner}")
    return groups


def merge(groups, names, where):
    """One group of several: pin count, late min, late mean, late max and early mean."""
    missing = [name for name in names if name not in groups]
    if missing:
        fail(f"{where} has no clock group {', '.join(missing)}")
    parts = [groups[name] for name in names]
    count = sum(part[0] for part in parts)
    return (count, min(part[1] for part in parts), sum(part[0] * part[2] for part in parts) / count,
            max(part[3] for part in parts), sum(part[0] * part[4] for part in parts) / count)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", type=Path, required=True, help="folder of the timing sessions")
    parser.add_argument("--doc", type=Path, required=True, help="document with the clock-figures block")
    parser.add_argument("--run", required=True, help="the build that the sessions timed, for the document")
    args = parser.parse_args()

    sessions = {(level, corner): read_session(args.results, level, corner)
                for level in ("slice", "top", "flat") for corner in CORNERS}

    # Groups of each level, from its own clock pin.
    top_clk = ["spine_registers", *STATIONS]
    rows = [
        ("slice", "The slice alone, from its clk pin", "Registers", ["registers"]),
        ("slice", None, "Memories (banks and accumulators)", ["memories"]),
        ("slice", None, "Clock gates", ["clock_gates"]),
        ("top", "The top with the slice views, from its clk pin", "Spine registers", ["spine_registers"]),
        *[("top", None, f"Frame-bus station {index + 1} (``{station}``)", [station]) for index, station in enumerate(STATIONS)],
        ("top", None, "All the top's registers on ``clk``", top_clk),
        ("top", None, "Trackers", ["memories"]),
        ("top", None, "Clock gates", ["clock_gates"]),
        *[("top", None, f"``clk`` pin of ``{slice}``", [f"slice_pin/{slice}"]) for slice in SLICES],
        *[("flat", "Both levels flat, from the top's clk pin" if slice == SLICES[0] else None,
           f"Registers of ``{slice}``", [f"{slice}/registers"]) for slice in SLICES],
        ("flat", None, "Memories of the four slices", [f"{slice}/memories" for slice in SLICES]),
        ("flat", None, "Every register on ``clk``", top_clk + [f"{slice}/registers" for slice in SLICES]),
        ("top", "The top, from its pclk pin", "APB registers", ["pclk/registers"]),
        ("top", None, "APB clock gate", ["pclk/clock_gates"]),
    ]
    table = []
    figures = {}
    for level, heading, label, names in rows:
        if heading:
            table.append([f"**{heading}**", "", "", "", "", ""])
        row = [label]
        for corner in CORNERS:
            count, low, mean, high, early = merge(sessions[(level, corner)], names, f"{level} at {corner}")
            figures[(level, label, corner)] = (count, low, mean, high, early)
            if corner == CORNERS[0]:
                row.append(f"{count:,}")
            row += [f"{mean:.1f}", f"{low:.1f} to {high:.1f} ({high - low:.1f})" if count > 1 else ""]
        table.append(row)

    # Each slice's registers against the top's own, both flat, by the late
    # arrival and midway between early and late, as flat timing holds them.
    offsets = []
    for slice in SLICES:
        row = [f"``{slice}``"]
        for corner in CORNERS:
            top = merge(sessions[("flat", corner)], top_clk, f"flat at {corner}")
            own = merge(sessions[("flat", corner)], [f"{slice}/registers"], f"flat at {corner}")
            row += [f"{own[2] - top[2]:+.1f}", f"{(own[2] + own[4]) / 2 - (top[2] + top[4]) / 2:+.1f}"]
        offsets.append(row)

    # The latency to plan at the pins is the mean arrival of the top's own
    # registers, from which its port budgets count.
    soc = {corner: figures[("top", "All the top's registers on ``clk``", corner)] for corner in CORNERS}
    apb = {corner: figures[("top", "APB registers", corner)] for corner in CORNERS}
    text = [
        f"Generated by ``scripts/clock_figures.py`` (``make clock-figures``) from {args.run}.",
        "Arrival of the rising edge in ps in func mode, late with the OCV derate, each corner in a session of its own.",
        "The skew is the latest pin of a group less its earliest, without reconvergence credit.",
        "",
        list_table(["Sinks", "Pins", "SS mean", "SS min to max (skew)", "FF mean", "FF min to max (skew)"],
                   table, "Clock insertion delay"),
        "",
        f"Plan a latency of {soc['SS'][2]:.0f} ps at SS and {soc['FF'][2]:.0f} ps at FF at the ``clk`` pin "
        f"({soc['SS'][4]:.0f} ps and {soc['FF'][4]:.0f} ps early), and {apb['SS'][2]:.0f} ps and "
        f"{apb['FF'][2]:.0f} ps at the ``pclk`` pin.",
        "",
        list_table(["Slice", "SS, late", "SS, midway", "FF, late", "FF, midway"], offsets,
                   "Mean arrival of each slice's registers less that of the top's registers, flat, in ps"),
        "",
        "``make flat-timing`` holds the midway figure within 10 ps at SS.",
    ]
    replace_block(args.doc, "clock_figures", "\n".join(text))
    for corner in CORNERS:
        print(f"clock-figures: {corner}: clk latency {soc[corner][2]:.1f} ps (early {soc[corner][4]:.1f}), "
              f"pclk latency {apb[corner][2]:.1f} ps")
    print("clock-figures: done")


if __name__ == "__main__":
    main()
