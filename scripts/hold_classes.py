#!/usr/bin/env python3
"""Hold buffers by endpoint class, from the per-corner tables of hold_paths.tcl."""

import argparse
import collections
import re
import sys

COLUMNS = ["buffer", "master", "slack_ps", "startpoint", "endpoint", "endpoint_kind"]

# Class, mode that needs it
CLASSES = [
    ("scan-in hop", "shift"),
    ("macro input, functional side", "func"),
    ("macro input, BIST side", "bist"),
    ("functional D pin", "func"),
    ("input port", "func"),
    ("scan input port", "shift"),
    ("output port", "func"),
]


def read_table(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"FAIL {path}: header {header} is not {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"FAIL {path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            if row["endpoint_kind"] == "unconstrained":
                row["slack"] = None
            else:
                try:
                    row["slack"] = float(row["slack_ps"])
                except ValueError:
                    sys.exit(f"FAIL {path}:{number}: slack {row['slack_ps']!r} is no number")
            rows[row["buffer"]] = row
    if not rows:
        sys.exit(f"FAIL {path}: no hold buffer")
    return rows


def classify(row):
    start, end, kind = row["startpoint"], row["endpoint"], row["endpoint_kind"]
    if "/" not in start and start.startswith("scan_in"):
        return "scan input port", "port scan_in"
    if "/" not in start:
        return "input port", "port " + re.sub(r"\[.*", "", start)
    if kind == "port":
        return "output port", "port " + re.sub(r"\[.*", "", end)
    if kind == "macro":
        pin = re.sub(r"\[.*", "", end.rsplit("/", 1)[1])
        if start.startswith("u_bist."):
            return "macro input, BIST side", pin
        return "macro input, functional side", pin
    if kind == "SI":
        return "scan-in hop", "SI"
    if kind == "unconstrained":
        sys.exit(f"FAIL hold buffer {row['buffer']} has no constrained path")
    return "functional D pin", kind


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow")
    parser.add_argument("fast")
    args = parser.parse_args()
    slow = read_table(args.slow)
    fast = read_table(args.fast)
    if slow.keys() != fast.keys():
        sys.exit("FAIL the two corners list different hold buffers")

    counts = collections.Counter()
    pins = collections.defaultdict(collections.Counter)
    for name, row in fast.items():
        other = slow[name]
        # The corner with the smaller slack through the buffer is the one that needs it
        corner = "fast" if other["slack"] is None or row["slack"] <= other["slack"] else "slow"
        kind, detail = classify(row if corner == "fast" else other)
        counts[(kind, corner)] += 1
        pins[kind][detail] += 1

    total = len(fast)
    print(f"{'class':32} {'mode':6} {'fast':>6} {'slow':>6} {'share':>7}  detail")
    for kind, mode in CLASSES:
        number = counts[(kind, "fast")] + counts[(kind, "slow")]
        detail = ", ".join(f"{pin} {count}" for pin, count in pins[kind].most_common(6))
        print(f"{kind:32} {mode:6} {counts[(kind, 'fast')]:6d} {counts[(kind, 'slow')]:6d} "
              f"{100.0 * number / total:6.1f}%  {detail}")
    print(f"{'all':32} {'':6} {sum(c for (k, corner), c in counts.items() if corner == 'fast'):6d} "
          f"{sum(c for (k, corner), c in counts.items() if corner == 'slow'):6d} {100.0:6.1f}%")
    print(f"hold buffers: {total}")


if __name__ == "__main__":
    main()
