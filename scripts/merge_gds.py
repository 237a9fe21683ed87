"""Stream a routed DEF to GDS with the kit's cell layouts merged in.

Use: python merge_gds.py LYT DEF OUT.gds --lef L1 L2 ... --gds G1 G2 ... [--empty PATTERN]
Cells whose name matches PATTERN (the macros, which have no layout in the kit)
may stay empty; any other empty cell fails the merge.
"""
import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lyt")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", default="fake*")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = args.lef
    # Cells come as empty placeholders, to be filled from the kit's GDS
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"merge_gds: expected one top cell in the DEF, found {len(tops)}")
        return 1
    top = tops[0]
    used = {layout.cell(index).name for index in top.called_cells()}

    for gds in args.gds:
        layout.read(gds)

    # Library cells that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not fnmatch.fnmatch(cell.name, args.empty):
            empty.append(cell.name)
    if empty:
        print(f"merge_gds: {len(empty)} cells have no layout, such as {sorted(empty)[:5]}")
        return 1

    # No time of writing in the headers, so that the same DEF gives the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"merge_gds: {args.out}, top {top.name}, {len(used)} cell masters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
