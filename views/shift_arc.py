#!/usr/bin/env python3
"""Copy of a Liberty model with the tables of one arc shifted, a bad input for check_liberty.py."""

import argparse
import re
import sys


def group_end(lines, start):
    """Line that closes the group opened on the start line."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("out")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--shift", type=float, required=True, help="ps added to every value")
    args = parser.parse_args()

    with open(args.liberty, encoding="ascii") as handle:
        lines = handle.read().splitlines(keepends=True)
    pin_start = next((index for index, line in enumerate(lines)
                      if line.strip() == f'pin("{args.pin}") {{'), None)
    pin_end = group_end(lines, pin_start) if pin_start is not None else None
    if pin_end is None:
        print(f"shift_arc: no pin {args.pin}")
        return 1

    shifted = 0
    for start in range(pin_start + 1, pin_end):
        if lines[start].strip() != "timing() {":
            continue
        end = group_end(lines, start)
        if f"timing_type : {args.timing_type};" not in (line.strip() for line in lines[start:end]):
            continue
        for index in range(start, end):
            if lines[index].lstrip().startswith(('values(', '"')):
                lines[index] = re.sub(r"-?\d+(\.\d+)?(?=[,\"])",
                                      lambda match: f"{float(match.group(0)) + args.shift:g}", lines[index])
                shifted += 1
        break
    if not shifted:
        print(f"shift_arc: {args.pin} has no {args.timing_type} arc")
        return 1
    with open(args.out, "w", encoding="ascii") as handle:
        handle.writelines(lines)
    print(f"shift_arc: {shifted} table lines of {args.pin} {args.timing_type} shifted by {args.shift:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
