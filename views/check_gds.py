#!/usr/bin/env python3
"""GDS of the hand-off against the final GDS and DEF."""

import argparse
import hashlib
import sys
from collections import Counter

from checks import CheckError, Checks, read_components

# The kit has no layout for the SRAM macros, so they stand as empty cells
EMPTY_MASTERS = ("fakeram_256x64", "fakeregfile_64x64")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--final", required=True, help="the final GDS of the flow")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    args = parser.parse_args()
    checks = Checks("check_view_gds")

    try:
        import klayout.db as db

        same = digest(args.gds) == digest(args.final)
        components = read_components(args.def_file)
        with open(args.def_file, encoding="ascii", errors="replace") as handle:
            header = handle.read(1 << 16)
        units = int(header.split("UNITS DISTANCE MICRONS", 1)[1].split()[0])
        die = [int(value) for value in header.split("DIEAREA", 1)[1].split(";", 1)[0].replace("(", " ")
               .replace(")", " ").split()]
        layout = db.Layout()
        layout.read(args.gds)
    except (OSError, CheckError, IndexError, ValueError, RuntimeError, ImportError) as error:
        checks.judge(False, f"{args.gds}: {error}")
        return checks.finish()

    checks.judge(same, f"{args.gds}: {'the same bytes as' if same else 'differs from'} {args.final}")
    tops = [cell.name for cell in layout.top_cells()]
    checks.judge(tops == ["lsv"], f"top cell {', '.join(tops) or 'none'}")
    if tops != ["lsv"]:
        return checks.finish()
    top = layout.top_cells()[0]

    box = top.dbbox()
    outline = [value / units for value in die]
    checks.judge([round(value, 3) for value in (box.left, box.bottom, box.right, box.top)] == outline,
                 f"outline {box.width():.3f} x {box.height():.3f} um, die {outline[2] - outline[0]:.3f} x "
                 f"{outline[3] - outline[1]:.3f} um")

    placed = Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if name in components:
            placed[name] += instance.size() if instance.is_regular_array() else 1
    differing = sorted(master for master in components if placed[master] != components[master])
    checks.judge(not differing, f"{sum(placed.values())} cells of {len(components)} masters, counted as the "
                 "final DEF's components" + (f", not {', '.join(differing[:3])}" if differing else ""))

    empty = sorted(master for master in components
                   if layout.cell(master) is None or layout.cell(master).is_empty())
    unexpected = [master for master in empty if master not in EMPTY_MASTERS]
    checks.judge(not unexpected, "every standard cell with its layout"
                 + (f", not {', '.join(unexpected[:3])}" if unexpected else ""))
    if empty:
        print(f"note: {', '.join(empty)} stand as empty cells, since the kit has no layout for them")
    return checks.finish()


if __name__ == "__main__":
    sys.exit(main())
