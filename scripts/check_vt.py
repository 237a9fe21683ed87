#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF."""

import argparse
import re
import sys

# The specification's limit, in percent of the counted cells
SLVT_LIMIT_PCT = 28.0

FLAVOURS = ("R", "L", "SL")
CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Physical cells that are left out of the count
EXCLUDED = {
    "tap": re.compile(r"^TAPCELL"),
    "fill": re.compile(r"^FILLER"),
    "decap": re.compile(r"^DECAP"),
}
MACROS = ("fakeram_256x64", "fakeregfile_64x64")


class CheckError(Exception):
    pass


def read_components(path):
    with open(path, encoding="ascii", errors="replace") as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise CheckError(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"component not understood: {statement.strip()[:80]}")
        masters.append(words[2])
    if len(masters) != declared:
        raise CheckError(f"COMPONENTS declares {declared} cells, {len(masters)} read")
    return masters


def count(masters):
    flavours = dict.fromkeys(FLAVOURS, 0)
    excluded = dict.fromkeys(list(EXCLUDED) + ["macro"], 0)
    unknown = set()
    for master in masters:
        kind = next((name for name, pattern in EXCLUDED.items() if pattern.match(master)), None)
        if kind is not None:
            excluded[kind] += 1
        elif master in MACROS:
            excluded["macro"] += 1
        elif (match := CELL_NAME.search(master)) is not None:
            flavours[match.group(1)] += 1
        else:
            unknown.add(master)
    return flavours, excluded, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        masters = read_components(args.def_file)
    except (OSError, CheckError) as error:
        print(f"FAIL {error}")
        return 1

    flavours, excluded, unknown = count(masters)
    failures = 0
    if unknown:
        print(f"FAIL masters of no known flavour: {' '.join(sorted(unknown))}")
        failures += 1
    counted = sum(flavours.values())
    if counted == 0:
        print("FAIL no standard cells counted")
        return 1

    print(f"{args.def_file}: {len(masters)} components")
    print("counted: every standard cell but taps, fill and decap (logic, flops, clock gates,")
    print("clock and repair buffers, tie cells)")
    print(f"{'flavour':<8} {'cells':>7} {'share':>7}")
    for flavour in FLAVOURS:
        print(f"{flavour:<8} {flavours[flavour]:>7} {100 * flavours[flavour] / counted:>6.1f}%")
    print(f"{'total':<8} {counted:>7}")
    print("left out: " + ", ".join(f"{kind} {number}" for kind, number in excluded.items()))

    share = 100 * flavours["SL"] / counted
    if share > SLVT_LIMIT_PCT:
        print(f"FAIL SLVT share {share:.1f}% is over the limit of {SLVT_LIMIT_PCT:g}%")
        failures += 1
    else:
        print(f"SLVT share {share:.1f}% within the limit of {SLVT_LIMIT_PCT:g}%")

    print(f"check_vt: {'failed' if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
