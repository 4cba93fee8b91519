"""Generated blocks in the documents"""

import sys
from pathlib import Path


def replace_block(path, name, text):
    """Replace the lines between the begin and end comments of block NAME in an
    reStructuredText file, and stop with an error where either is missing or
    doubled."""
    begin = f".. begin {name}, written by scripts/{name}.py"
    end = f".. end {name}"
    lines = Path(path).read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == begin]
    stops = [index for index, line in enumerate(lines) if line.strip() == end]
    if len(starts) != 1 or len(stops) != 1 or stops[0] < starts[0]:
        sys.exit(f"{name}: {path} needs exactly one '{begin}' line and one '{end}' line after it")
    body = ["", *text.strip("\n").splitlines(), ""]
    lines[starts[0] + 1:stops[0]] = body
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"{name}: {path} rewritten between its {name} comments")


def list_table(header, rows, title=None, widths=None):
    """An reStructuredText list-table of strings."""
    out = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1"]
    if widths:
        out.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    out.append("")
    for row in [header, *rows]:
        for index, cell in enumerate(row):
            marker = "   * - " if index == 0 else "     - "
            out.append(f"{marker}{cell}".rstrip())
    return "\n".join(out)
