#!/usr/bin/env python3
"""Sign-off DRC markers counted by rule over every window."""

import argparse
import collections
import glob
import json
import os
import sys
import xml.etree.ElementTree as ElementTree


def window_counts(folder):
    paths = sorted(glob.glob(os.path.join(folder, "window*.lyrdb")))
    if not paths:
        raise ValueError(f"no window*.lyrdb in {folder}")
    counts = collections.Counter()
    for path in paths:
        for item in ElementTree.parse(path).getroot().iter("item"):
            category = item.findtext("category")
            if category is None:
                raise ValueError(f"{path}: a marker without a rule")
            counts[category.strip("'")] += int(item.findtext("multiplicity") or 1)
    return counts, len(paths)


def list_counts(path):
    counts = collections.Counter()
    with open(path) as markers:
        for number, line in enumerate(markers, 1):
            words = line.split()
            if len(words) != 5:
                raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}")
            counts[words[0]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("drc_dir", help="the sign-off's drc folder")
    parser.add_argument("--report", help="the sign-off's report.json, for its stock marker count")
    args = parser.parse_args()

    try:
        windows, window_total = window_counts(args.drc_dir)
        listed = list_counts(os.path.join(args.drc_dir, "violations.txt"))
        stock = None
        if args.report:
            with open(args.report) as report:
                stock = json.load(report)["figures"]["drc_stock_markers"]
    except (OSError, ValueError, KeyError, ElementTree.ParseError) as error:
        print(f"FAIL drc rules: cannot count: {error}")
        return 1

    total = sum(listed.values())
    print(f"| Rule | Markers | Share |")
    print("|---|---:|---:|")
    for rule, count in sorted(listed.items(), key=lambda item: (-item[1], item[0])):
        print(f"| {rule} | {count:,} | {100 * count / total:.1f}% |")
    print(f"| total, {len(listed)} rules | {total:,} | |")

    # The window reports keep the deck's own rule names and every marker of a window,
    # before the sign-off merges them into violations.txt.
    print()
    print(f"| Name in the window reports | Markers in {window_total} windows |")
    print("|---|---:|")
    for name, count in sorted(windows.items(), key=lambda item: (-item[1], item[0])):
        print(f"| {name!r} | {count:,} |")
    print(f"| total | {sum(windows.values()):,} |")

    failed = False
    if stock is not None:
        print(f"sign-off stock markers: {stock:,}")
        if stock != total:
            print(f"FAIL drc rules: {total:,} markers by rule, the sign-off counts {stock:,}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
