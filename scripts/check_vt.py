#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF, with their area and leakage by flavour."""

import argparse
import csv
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


def read_sizes(paths):
    """Width times height of every macro (cell) in the LEFs, in um2."""
    sizes = {}
    for path in paths:
        with open(path, encoding="ascii", errors="replace") as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if size is None:
                raise CheckError(f"{path}: cell {name} has no SIZE")
            sizes[name] = float(size.group(1)) * float(size.group(2))
    if not sizes:
        raise CheckError("the LEFs give no cell")
    return sizes


def read_leakage(path):
    """Leakage of each cell instance in watts, from the sign-off's instance power table."""
    leakage = {}
    with open(path, encoding="ascii", errors="replace") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if not rows.fieldnames or not {"cell", "leakage_w"} <= set(rows.fieldnames):
            raise CheckError(f"{path} lacks the columns cell and leakage_w")
        for row in rows:
            try:
                value = float(row["leakage_w"])
            except (TypeError, ValueError):
                raise CheckError(f"{path}: leakage {row['leakage_w']!r} of {row.get('instance')} is no number") from None
            leakage[row["cell"]] = leakage.get(row["cell"], 0.0) + value
    return leakage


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
    parser.add_argument("--lef", nargs="+", default=[], help="cell LEFs, for the area by flavour")
    parser.add_argument("--power", help="the sign-off's power/instances.tsv, for the leakage by flavour")
    args = parser.parse_args()

    try:
        masters = read_components(args.def_file)
        sizes = read_sizes(args.lef) if args.lef else None
        leakage = read_leakage(args.power) if args.power else None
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

    # Area and leakage of the counted cells by flavour
    if sizes is not None or leakage is not None:
        area = dict.fromkeys(FLAVOURS, 0.0)
        leak = dict.fromkeys(FLAVOURS, 0.0)
        missing = set()
        for master in masters:
            match = CELL_NAME.search(master)
            if match is None or any(pattern.match(master) for pattern in EXCLUDED.values()):
                continue
            if sizes is not None:
                if master not in sizes:
                    missing.add(master)
                    continue
                area[match.group(1)] += sizes[master]
        if leakage is not None:
            for cell, value in leakage.items():
                match = CELL_NAME.search(cell)
                if match is not None and not any(pattern.match(cell) for pattern in EXCLUDED.values()):
                    leak[match.group(1)] += value
        if missing:
            print(f"FAIL cells with no size in the LEFs: {' '.join(sorted(missing))}")
            failures += 1
        header = f"{'flavour':<8}"
        if sizes is not None:
            header += f" {'area um2':>10} {'share':>7}"
        if leakage is not None:
            header += f" {'leakage uW':>11} {'share':>7}"
        print(header)
        for flavour in FLAVOURS:
            line = f"{flavour:<8}"
            if sizes is not None:
                line += f" {area[flavour]:>10.1f} {100 * area[flavour] / max(sum(area.values()), 1e-12):>6.1f}%"
            if leakage is not None:
                line += f" {leak[flavour] * 1e6:>11.1f} {100 * leak[flavour] / max(sum(leak.values()), 1e-30):>6.1f}%"
            print(line)
        line = f"{'total':<8}"
        if sizes is not None:
            line += f" {sum(area.values()):>10.1f} {'':>7}"
        if leakage is not None:
            line += f" {sum(leak.values()) * 1e6:>11.1f}"
        print(line)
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
