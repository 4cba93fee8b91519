#!/usr/bin/env python3
"""RTL file list of one level, package first."""

import argparse
import re
import sys
from pathlib import Path

WORD = re.compile(r"\b[A-Za-z_][A-Za-z0-9_$]*\b")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="top module of the level")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL, one module a file")
    parser.add_argument("--boxes", nargs="*", default=[], help="modules whose own file is listed but not their children")
    args = parser.parse_args()

    # index the modules by file name
    files = {path.stem: path for path in sorted(Path(args.rtl).glob("*.sv"))}
    packages = [path for name, path in files.items() if name.endswith("_pkg")]
    if args.top not in files:
        sys.exit(f"rtl_files: no file for module {args.top} in {args.rtl}")

    # follow instances from the top
    found, todo = [], [args.top]
    while todo:
        name = todo.pop()
        if name in found:
            continue
        found.append(name)
        if name in args.boxes:
            continue
        text = COMMENT.sub(" ", files[name].read_text())
        todo += [word for word in set(WORD.findall(text)) if word in files and word != name and word not in found]

    listed = [str(path) for path in packages] + sorted(str(files[name]) for name in found if files[name] not in packages)
    print(" ".join(listed))


if __name__ == "__main__":
    main()
