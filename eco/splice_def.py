#!/usr/bin/env python3
"""Splice the routed nets of a metal-only ECO into the released DEF."""

import argparse
import csv
import re
import sys

from def_text import DefFile, net_parts, wiring_items


def read_touched(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows or "net" not in rows[0]:
        raise SystemExit(f"{path}: no net table")
    return rows


def def_name(name):
    """The database's net name as DEF writes it: brackets and slashes escaped once."""
    if "\\" in name:
        return name
    return re.sub(r"([\[\]/])", r"\\\1", name)


def cell_pins(connections):
    return sum(1 for owner, _ in connections if owner != "PIN")


def tech_vias(lef_paths):
    names = set()
    for path in lef_paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*VIA\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="released DEF")
    parser.add_argument("--routed", required=True, help="DEF of the route session")
    parser.add_argument("--nets", required=True, help="touched_nets.tsv of the route session")
    parser.add_argument("--lef", nargs="+", default=[], help="LEFs whose vias the routed nets may use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = DefFile(args.base)
    routed = DefFile(args.routed)
    rows = read_touched(args.nets)
    touched = {def_name(row["net"]): row for row in rows}

    routed_nets = routed.entry_map("NETS")
    routed_special = routed.entry_map("SPECIALNETS")
    problems = []

    # The route session may only have added vias of the LEFs
    if routed.entry_map("VIAS") != base.entry_map("VIAS"):
        problems.append("the routed DEF's VIAS section differs from the base's")
    known_vias = set(base.entry_map("VIAS")) | tech_vias(args.lef)

    # The route session read the database that wrote the base DEF; its pin
    # counts before the patch must match
    base_nets = base.entry_map("NETS")
    for name, row in touched.items():
        before = cell_pins(net_parts(base_nets[name])[0]) if name in base_nets else 0
        if before != int(row["pins_before"]):
            problems.append(f"{name}: {before} cell pins in the base DEF, {row['pins_before']} in the table")

    replacements = {}
    for name, row in touched.items():
        if row["pins_after"] == "removed":
            if name in routed_nets:
                problems.append(f"{name}: removed by the patch, but in the routed DEF")
            continue
        if name not in routed_nets:
            problems.append(f"{name}: not among the routed DEF's nets")
            continue
        if name in routed_special:
            problems.append(f"{name}: special in the routed DEF")
            continue
        text = routed_nets[name]
        connections, _, wiring = net_parts(text)
        if cell_pins(connections) != int(row["pins_after"]):
            problems.append(f"{name}: {cell_pins(connections)} cell pins in the routed DEF, "
                            f"{row['pins_after']} in the table")
        if len(connections) > 1 and not wiring:
            problems.append(f"{name}: {len(connections)} pins and no wiring")
        for item in wiring_items(wiring):
            if item[0] == "via" and args.lef and item[1].split()[0] not in known_vias:
                problems.append(f"{name}: via {item[1]} is neither in the LEFs nor in VIAS")
        replacements[name] = text

    if problems:
        for problem in problems:
            print("splice:", problem)
        sys.exit(1)

    # Touched nets take their routed entry in place, new nets go at the end
    section = base.sections["NETS"]
    kept = []
    seen = set()
    for entry in section.entries:
        name = entry[0].split()[1]
        if name in touched:
            seen.add(name)
            if name in replacements:
                kept.append(replacements[name].splitlines(keepends=True))
            continue
        kept.append(entry)
    added = [name for name in routed_nets if name in replacements and name not in seen]
    for name in added:
        kept.append(replacements[name].splitlines(keepends=True))
    section.entries = kept
    section.opening = re.sub(r"\d+", str(len(kept)), section.opening, count=1)
    base.write(args.out)

    removed = sum(1 for row in rows if row["pins_after"] == "removed")
    print(f"splice: {len(replacements) - len(added)} nets replaced, {len(added)} added, {removed} removed, "
          f"{len(kept)} nets in {args.out}")


if __name__ == "__main__":
    main()
