#!/usr/bin/env python3
"""DRC marker summary"""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description="Count the markers of a KLayout report database by rule.")
    parser.add_argument("report")
    parser.add_argument("--zero", default="", help="comma-separated rules that must have no marker")
    parser.add_argument("--show", type=int, default=5, help="markers listed for each rule in --zero")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"drc: cannot read {args.report}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        sys.exit(f"drc: {args.report} has no categories or items section")

    # count markers by rule
    rules = [category.findtext("name") for category in categories.iter("category")]
    counts = collections.Counter()
    places = collections.defaultdict(list)
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in rules:
            sys.exit(f"drc: a marker names the unknown rule '{rule}'")
        counts[rule] += 1
        places[rule].append(item.findtext("values/value") or "")

    print(f"drc: {sum(counts.values())} markers in {len(counts)} of {len(rules)} rules")
    for rule, count in sorted(counts.items()):
        print(f"  {rule:24s} {count}")

    # rules that must be clean
    failed = False
    for rule in filter(None, args.zero.split(",")):
        if rule not in rules:
            sys.exit(f"drc: the deck has no rule {rule}")
        if counts[rule]:
            failed = True
            print(f"drc: FAIL {rule}, {counts[rule]} markers")
            for place in places[rule][:args.show]:
                print(f"    {place}")
        else:
            print(f"drc: pass {rule}, no marker")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
