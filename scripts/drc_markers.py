#!/usr/bin/env python3
"""DRC marker summary"""

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description="Count the markers of KLayout report databases by rule.")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--zero", default="", help="comma-separated rules that must have no marker")
    parser.add_argument("--show", type=int, default=5, help="markers listed for each rule in --zero")
    args = parser.parse_args()

    # count markers by rule over every report
    rules = []
    counts = collections.Counter()
    places = collections.defaultdict(list)
    for report in args.reports:
        try:
            root = ElementTree.parse(report).getroot()
        except (OSError, ElementTree.ParseError) as error:
            sys.exit(f"drc: cannot read {report}: {error}")
        categories = root.find("categories")
        items = root.find("items")
        if categories is None or items is None:
            sys.exit(f"drc: {report} has no categories or items section")
        names = [category.findtext("name") for category in categories.iter("category")]
        rules += names
        for item in items.iter("item"):
            rule = (item.findtext("category") or "").strip("'")
            if rule not in names:
                sys.exit(f"drc: a marker in {report} names the unknown rule '{rule}'")
            counts[rule] += 1
            places[rule].append(item.findtext("values/value") or "")

    print(f"drc: {sum(counts.values())} markers in {len(counts)} of {len(set(rules))} rules of {len(args.reports)} reports")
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
