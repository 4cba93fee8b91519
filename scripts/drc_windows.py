#!/usr/bin/env python3
"""DRC by windows"""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")


def plan(gds, size, margin):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"drc: {gds} has {len(tops)} top cells")
    box = tops[0].dbbox()
    columns = max(1, int(-(-box.width() // size)))
    rows = max(1, int(-(-box.height() // size)))
    windows = []
    for row in range(rows):
        for column in range(columns):
            left = box.left + column * size
            bottom = box.bottom + row * size
            core = [left, bottom, left + size, bottom + size]

            # let the outer windows own every marker beyond the layout's edge
            if column == 0:
                core[0] = -1e9
            if row == 0:
                core[1] = -1e9
            if column == columns - 1:
                core[2] = 1e9
            if row == rows - 1:
                core[3] = 1e9
            clip = [left - margin, bottom - margin, left + size + margin, bottom + size + margin]
            windows.append((f"w{row:02d}_{column:02d}", clip, core))
    return windows


def write_plan(path, windows):
    with open(path, "w") as stream:
        for name, clip, core in windows:
            stream.write(" ".join([name] + [f"{value:.4f}" for value in clip + core]) + "\n")


def read_plan(path):
    windows = []
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) != 9:
                    sys.exit(f"drc: {path} has a bad line: {line.strip()}")
                values = [float(field) for field in fields[1:]]
                windows.append((fields[0], values[:4], values[4:]))
    except OSError as error:
        sys.exit(f"drc: cannot read the window plan: {error}")
    if not windows:
        sys.exit(f"drc: {path} lists no window")
    return windows


def run_window(deck, gds, folder, window):
    name, clip, _ = window
    # KLayout takes a relative report path from the layout's own folder, which
    # differs from the working folder where the build folder is a link.
    report = os.path.abspath(os.path.join(folder, f"{name}.lyrdb"))
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}.new"]
    for key, value in zip(["left", "bottom", "right", "top"], clip):
        command += ["-rd", f"window_{key}={value:.4f}"]
    start = time.time()
    with open(os.path.join(folder, f"{name}.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(report + ".new"):
        return name, None, time.time() - start
    os.replace(report + ".new", report)
    return name, report, time.time() - start


def bounds(value):
    numbers = [float(number) for number in NUMBER.findall(value.split(":", 1)[-1])]
    if len(numbers) < 2 or len(numbers) % 2:
        return None
    xs = numbers[0::2]
    ys = numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def merge(windows, folder, output, margin):
    header = None
    kept = []
    owner = {}
    duplicates = 0
    for name, clip, core in windows:
        report = os.path.join(folder, f"{name}.lyrdb")
        try:
            root = ElementTree.parse(report).getroot()
        except (OSError, ElementTree.ParseError) as error:
            sys.exit(f"drc: cannot read window report {report}: {error}")
        items = root.find("items")
        if root.find("categories") is None or items is None:
            sys.exit(f"drc: {report} has no categories or items section")
        top = root.findtext("top-cell")
        if header is None:
            header = root
        for item in items.findall("item"):
            if item.findtext("cell") != top:
                sys.exit(f"drc: {report} has a marker in cell {item.findtext('cell')}, so the run was not flat")
            value = item.findtext("values/value") or ""
            box = bounds(value)
            if box is None:
                sys.exit(f"drc: {report} has a marker without coordinates: {value}")

            # take each marker from the one window whose core holds its centre
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            if not (core[0] <= x < core[2] and core[1] <= y < core[3]):
                continue

            # a marker reaching into the border was cut by the clip
            inner = margin / 2
            if box[0] < clip[0] + inner or box[1] < clip[1] + inner or box[2] > clip[2] - inner or box[3] > clip[3] - inner:
                sys.exit(f"drc: a marker in {report} reaches the window border, so the margin is too small: {value}")
            # a rule may report one place twice, so drop repeats between windows alone
            key = (item.findtext("category"), value)
            if owner.setdefault(key, name) != name:
                duplicates += 1
                continue
            kept.append((key, item))

    # write one report with every window's markers
    items = header.find("items")
    for item in list(items):
        items.remove(item)
    for key, item in sorted(kept, key=lambda entry: (entry[0][0], bounds(entry[0][1]), entry[0][1])):
        items.append(item)
    ElementTree.ElementTree(header).write(output + ".new", encoding="utf-8", xml_declaration=True)
    os.replace(output + ".new", output)
    counts = collections.Counter(key[0].strip("'") for key, _ in kept)
    print(f"drc: {len(kept)} markers from {len(windows)} windows, {duplicates} duplicates dropped")
    for rule, count in sorted(counts.items()):
        print(f"  {rule:24s} {count}")


def placements(root, top, gds):
    import klayout.db as db

    # take every instance path from the layout, or else the report's own references
    if gds:
        layout = db.Layout()
        layout.read(gds)
        found = collections.defaultdict(list)
        iterator = layout.top_cell().begin_instances_rec()
        while not iterator.at_end():
            found[iterator.inst_cell().name].append(iterator.dtrans() * iterator.inst_dtrans())
            iterator.next()
        return found
    references = {}
    for cell in root.find("cells").iter("cell"):
        references[cell.findtext("name")] = [(ref.findtext("parent"), db.DCplxTrans.from_s(ref.findtext("trans"))) for ref in cell.iter("ref")]

    def resolve(name):
        if name == top:
            return [db.DCplxTrans()]
        return [outer * transform for parent, transform in references.get(name, []) for outer in resolve(parent)]

    return {name: resolve(name) for name in references}


def flat_markers(report, gds):
    root = ElementTree.parse(report).getroot()
    top = root.findtext("top-cell")
    markers = collections.defaultdict(collections.Counter)
    for category in root.find("categories").iter("category"):
        markers[category.findtext("name").strip("'")] = collections.Counter()
    found = None
    for item in root.find("items").iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        value = item.findtext("values/value") or ""
        cell = item.findtext("cell")
        if cell == top:
            markers[rule][value] += 1
            continue

        # place a marker of a child cell at every placement of that cell
        import klayout.db as db

        if found is None:
            found = placements(root, top, gds)
        if not found.get(cell):
            sys.exit(f"drc: {report} has a marker in cell {cell}, which has no placement")
        kind, text = value.split(":", 1)
        shape = db.DEdgePair.from_s(text.strip()) if kind == "edge-pair" else db.DPolygon.from_s(text.strip())
        for transform in found[cell]:
            markers[rule][f"{kind}: {shape.transformed(transform)}"] += 1
    return markers


def normal(value):
    box = bounds(value)
    numbers = sorted(zip(*[iter(NUMBER.findall(value.split(":", 1)[-1]))] * 2))
    return value.split(":", 1)[0], box, tuple(numbers)


def compare(first, second, gds, show):
    markers = [flat_markers(first, gds), flat_markers(second, gds)]
    rules = sorted(set(markers[0]) | set(markers[1]))
    failed = False
    print(f"drc: {first} against {second}")
    for rule in rules:
        counts = [sum(markers[index][rule].values()) for index in range(2)]
        exact = markers[0][rule] == markers[1][rule]
        normalized = [collections.Counter() for _ in range(2)]
        for index in range(2):
            for value, count in markers[index][rule].items():
                normalized[index][normal(value)] += count
        same = normalized[0] == normalized[1]
        verdict = "same" if exact else "same after ordering edges" if same else "DIFFER"
        print(f"  {rule:24s} {counts[0]:8d} {counts[1]:8d}  {verdict}")
        if not same:
            failed = True
            for index, name in enumerate([first, second]):
                extra = normalized[index] - normalized[1 - index]
                for key in list(extra)[:show]:
                    points = " ".join(",".join(point) for point in key[2])
                    print(f"    only in {name}: {key[0]} {points}")
    print("drc: the reports " + ("DIFFER" if failed else "hold the same markers"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Run one DRC deck over overlapping windows of a GDS and merge the reports.")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="plan, run and merge")
    run.add_argument("--deck", required=True)
    run.add_argument("--gds", required=True)
    run.add_argument("--folder", required=True)
    run.add_argument("--output", required=True)
    run.add_argument("--size", type=float, default=20.0)
    run.add_argument("--margin", type=float, default=1.0)
    run.add_argument("--jobs", type=int, default=4)
    again = commands.add_parser("merge", help="merge the window reports of an earlier run")
    again.add_argument("--folder", required=True)
    again.add_argument("--output", required=True)
    again.add_argument("--margin", type=float, default=1.0)
    check = commands.add_parser("compare", help="compare two reports marker by marker")
    check.add_argument("first")
    check.add_argument("second")
    check.add_argument("--gds", help="layout that places markers of child cells, where the report's own references are not enough")
    check.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    if args.command == "compare":
        sys.exit(compare(args.first, args.second, args.gds, args.show))

    if args.command == "merge":
        windows = read_plan(os.path.join(args.folder, "windows.txt"))
        merge(windows, args.folder, args.output, args.margin)
        return

    # plan the windows
    with open(args.deck) as stream:
        if "$window_left" not in stream.read():
            sys.exit(f"drc: {args.deck} does not clip to a window")
    os.makedirs(args.folder, exist_ok=True)
    for name in os.listdir(args.folder):
        os.remove(os.path.join(args.folder, name))
    windows = plan(args.gds, args.size, args.margin)
    write_plan(os.path.join(args.folder, "windows.txt"), windows)
    print(f"drc: {len(windows)} windows of {args.size:g} um with a {args.margin:g} um border, {args.jobs} at a time", flush=True)

    # run the windows side by side
    start = time.time()
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_window, args.deck, args.gds, args.folder, window) for window in windows]
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            name, report, seconds = future.result()
            if report is None:
                failed.append(name)
            print(f"drc: window {name} {'failed' if report is None else 'done'} in {seconds:.0f} s ({done} of {len(windows)}, {time.time() - start:.0f} s)", flush=True)
    if failed:
        sys.exit(f"drc: {len(failed)} windows failed, see {args.folder}/{failed[0]}.log")

    merge(windows, args.folder, args.output, args.margin)


if __name__ == "__main__":
    main()
