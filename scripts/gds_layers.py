#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one block."""

import argparse
import re
import sys
import time

import klayout.db as db


def layer_names(lyp):
    names = {}
    if lyp is None:
        return names
    text = open(lyp).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*(?:<[^>]*>[^<]*</[^>]*>\s*)*?<source>([^<]*)</source>",
                                   text):
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
        if match:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
            names[(int(match.group(1)), int(match.group(2)))] = label
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds_layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lyp", help="layer properties, for the layers' names")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    started = time.time()
    names = layer_names(options.lyp)
    before, before_top = read(options.before)
    after, after_top = read(options.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise SystemExit("gds_layers: the two files have different database units")
    keys = sorted({(info.layer, info.datatype) for layout in (before, after) for info in layout.layer_infos()})
    store = db.DeepShapeStore()
    store.threads = options.threads
    rows = []
    for key in keys:
        regions = []
        for layout, top in ((before, before_top), (after, after_top)):
            index = layout.find_layer(db.LayerInfo(*key))
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = (regions[0] ^ regions[1]).merged()
        count = difference.count()
        area = difference.area() * before.dbu * before.dbu
        name = names.get(key, "")
        rows.append((key, name, regions[0].count(), regions[1].count(), count, area))
    changed = [row for row in rows if row[4]]
    print(f"{'layer':<8} {'name':<18} {'shapes before':>14} {'after':>10} {'XOR shapes':>10} {'XOR area um2':>13}")
    for key, name, first, second, count, area in rows:
        print(f"{key[0]:>3}/{key[1]:<4} {name:<18} {first:>14} {second:>10} {count:>10} {area:>13.4f}")
    print(f"changed layers: {', '.join(f'{row[1] or row[0]}' for row in changed) or 'none'}")
    print(f"gds_layers: {len(rows)} layers compared in {time.time() - started:.0f} s, {len(changed)} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
