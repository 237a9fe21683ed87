#!/usr/bin/env python3
"""Spare cluster places from a routed layout's floorplan and routing density."""

import argparse
import math
import re
import sys

import numpy as np

LAYERS = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
TILE = 5.4
SITE = 0.054
ROW_HEIGHT = 0.27


def fail(message):
    print(f"spare_grid: FAIL {message}")
    sys.exit(1)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_def(path):
    """Rows, fixed macros and taps, placement blockages and routed wires."""
    design = {"rows": [], "macros": [], "blockages": [], "wires": [], "units": None, "die": None}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step, step))
            elif words[0] in ("COMPONENTS", "BLOCKAGES", "NETS", "SPECIALNETS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and words[2].startswith("fake"):
                design["macros"].append((words[1], words[2], int(words[words.index("(") + 1]),
                                         int(words[words.index("(") + 2]), words[words.index(")") + 1]))
            elif section == "BLOCKAGES" and "PLACEMENT" in words:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["blockages"].append(tuple(numbers[:4]))
            elif section == "NETS" and words[0] in ("+", "NEW"):
                if words[0] == "+":
                    if len(words) < 3 or words[1] != "ROUTED":
                        continue
                    words = words[1:]
                layer = words[1]
                if layer not in LAYERS:
                    continue
                points = []
                index = 2
                while index < len(words) and words[index] == "(":
                    end = words.index(")", index)
                    points.append(words[index + 1:index + 3])
                    index = end + 1
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    design["wires"].append((layer, int(x1), int(y1), int(x2), int(y2)))
    for key in ("units", "die"):
        if design[key] is None:
            fail(f"{path}: no {key}")
    for key in ("rows", "macros", "wires"):
        if not design[key]:
            fail(f"{path}: no {key} read")
    return design


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def density_map(design, width, height):
    """Routed wire on M2 to M7 over the tracks of each tile, smoothed over its neighbours."""
    units = design["units"]
    columns, rows = math.ceil(width / TILE), math.ceil(height / TILE)
    used = np.zeros((rows, columns))
    for layer, x1, y1, x2, y2 in design["wires"]:
        x1, x2 = sorted((x1 / units, x2 / units))
        y1, y2 = sorted((y1 / units, y2 / units))
        weight = LAYERS[layer]
        if y1 == y2:
            row = min(int(y1 / TILE), rows - 1)
            start, end = x1, x2
            while start < end:
                column = min(int(start / TILE), columns - 1)
                step = min(end, (column + 1) * TILE) - start
                used[row, column] += step * weight
                start += max(step, 1e-9)
        else:
            column = min(int(x1 / TILE), columns - 1)
            start, end = y1, y2
            while start < end:
                row = min(int(start / TILE), rows - 1)
                step = min(end, (row + 1) * TILE) - start
                used[row, column] += step * weight
                start += max(step, 1e-9)
    # A tile of side TILE holds TILE / pitch tracks of length TILE on each layer
    capacity = len(LAYERS) * TILE * TILE
    share = used / capacity
    padded = np.pad(share, 1, mode="edge")
    smooth = sum(padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                 for dy in (-1, 0, 1) for dx in (-1, 0, 1)) / 9
    return smooth


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", required=True, help="name of the layout for the header")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    design = read_def(args.def_path)
    units = design["units"]
    sizes = macro_sizes(args.lef)
    die_width, die_height = design["die"][2] / units, design["die"][3] / units
    reach = float(settings["spare_reach"])
    width = float(settings["spare_cluster_width"])
    height = int(settings["spare_cluster_rows"]) * ROW_HEIGHT
    depth = float(settings["port_region_depth"])
    clearance = float(settings["pin_clearance"])
    rows = [(x1 / units, y / units, x2 / units) for x1, y, x2, _ in design["rows"]]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + ROW_HEIGHT)

    # Macros with their pin clearance, and the placement blockages
    keepouts = []
    for name, master, x, y, orient in design["macros"]:
        size = sizes[master]
        keepouts.append((x / units - clearance, y / units - clearance,
                         x / units + size[0] + clearance, y / units + size[1] + clearance))
    for x1, y1, x2, y2 in design["blockages"]:
        keepouts.append((x1 / units, y1 / units, x2 / units, y2 / units))

    def allowed(x, y):
        box = (x, y, x + width, y + height)
        if box[0] < core[0] + depth - 1e-6 or box[2] > core[2] - depth + 1e-6 \
                or box[1] < core[1] + depth - 1e-6 or box[3] > core[3] - depth + 1e-6:
            return False
        if any(box[0] < k[2] and box[2] > k[0] and box[1] < k[3] and box[3] > k[1] for k in keepouts):
            return False
        for index in range(int(round(height / ROW_HEIGHT))):
            row_y = y + index * ROW_HEIGHT
            if not any(abs(r[1] - row_y) < 1e-6 and r[0] <= box[0] + 1e-6 and r[2] >= box[2] - 1e-6
                       for r in rows):
                return False
        return True

    def snap_row(y, side=0):
        """The row nearest y, or the nearest at or above (side 1) or at or below (side -1) it."""
        choices = [r[1] for r in rows if side == 0 or side * (r[1] - y) >= -1e-6]
        return min(choices, key=lambda row_y: abs(row_y - y))

    def snap_site(x):
        return core[0] + round((x - core[0]) / SITE) * SITE

    # Row sites, every half micron along each row
    sites = np.concatenate([np.column_stack([np.arange(x1 + SITE / 2, x2, 0.5),
                                             np.full(len(np.arange(x1 + SITE / 2, x2, 0.5)), y + ROW_HEIGHT / 2)])
                            for x1, y, x2 in rows])

    # Every type may sit anywhere in its cluster, so a site must reach the cluster's box with
    # the box's own width and height to spare
    def reaches(anchor_list, points=None):
        points = sites if points is None else points
        best = np.full(len(points), np.inf)
        for x, y in anchor_list:
            dx = np.maximum(0, np.maximum(x - points[:, 0], points[:, 0] - x - width))
            dy = np.maximum(0, np.maximum(y - points[:, 1], points[:, 1] - y - height))
            best = np.minimum(best, dx + dy + width + height)
        return best

    # Strips: the row pieces low in the core, west to east
    low = snap_row(core[1] + depth)
    strips = sorted((r[0], r[2]) for r in rows if abs(r[1] - low) < 1e-6)

    # One column a strip, as near the strip's middle as the port regions allow. Where a macro
    # blocks the column (the vector macro in a lane channel), two clusters go to the band between
    # the half-stacks, one on each side of it. The column is then filled from the south, each
    # next cluster as far north as still covers the southernmost site left uncovered.
    anchors = []
    lowest = core[0] + math.ceil((depth - 1e-6) / SITE) * SITE
    highest = core[0] + math.floor((core[2] - depth - width - core[0] + 1e-6) / SITE) * SITE
    for x1, x2 in strips:
        x = min(max(snap_site((x1 + x2 - width) / 2), lowest), highest)
        places = sorted(r[1] for r in rows if allowed(x, r[1]))
        if not places:
            fail(f"strip {x1:.2f}-{x2:.2f} um has no place for a cluster")
        strip_sites = sites[(sites[:, 0] >= x1) & (sites[:, 0] <= x2)]
        column = []
        for gap_low, gap_high in [(a, b) for a, b in zip(places, places[1:]) if b - a > height + 1e-6]:
            band = [r for r in rows if r[0] < x2 and r[2] > x1 and gap_low < r[1] < gap_high]
            if not band:
                fail(f"strip {x1:.2f}-{x2:.2f} um is blocked from {gap_low:.2f} to {gap_high:.2f} um "
                     "with no band beside the block")
            middle = snap_row(sum(r[1] for r in band) / len(band) + ROW_HEIGHT / 2 - height / 2)
            west = next(snap_site(v) for v in np.arange(x1, x2, SITE) if allowed(snap_site(v), middle))
            east = next(snap_site(v) for v in np.arange(x2 - width, x1, -SITE)
                        if allowed(snap_site(v), middle))
            column += [(west, middle), (east, middle)]
        while True:
            left = reaches(anchors + column, strip_sites) > reach
            if not left.any():
                break
            # The site whose reach ends lowest decides: the cluster goes as high as still reaches it
            uncovered = strip_sites[left]
            spare = reach - width - height - np.maximum(0, np.maximum(x - uncovered[:, 0],
                                                                       uncovered[:, 0] - x - width))
            decisive = uncovered[int(np.argmin(uncovered[:, 1] + spare))]
            fits = [y for y in places if reaches([(x, y)], decisive[None, :])[0] <= reach]
            if not fits:
                fail(f"no cluster in the column at {x:.2f} um reaches the site at "
                     f"({decisive[0]:.2f}, {decisive[1]:.2f})")
            column.append((x, max(fits)))
        print(f"spare_grid: strip {x1:.2f}-{x2:.2f} um, {len(column)} clusters at "
              + ", ".join(f"({cx:.2f}, {cy:.2f})" for cx, cy in sorted(column, key=lambda c: c[1])))
        anchors += column

    if float(reaches(anchors).max()) > reach:
        far = sites[int(np.argmax(reaches(anchors)))]
        fail(f"the grid leaves the site at ({far[0]:.2f}, {far[1]:.2f}) {float(reaches(anchors).max()):.1f} um "
             "from a cluster")

    # Each cluster then moves, by up to 10.8 um in x and 3.2 um in y, to the least
    # dense place of the routing map where the grid still covers every site
    density = density_map(design, die_width, die_height)

    def tile_density(x, y):
        row = min(int((y + height / 2) / TILE), density.shape[0] - 1)
        column = min(int((x + width / 2) / TILE), density.shape[1] - 1)
        return float(density[row, column])

    # The densest twentieth of the tiles that hold rows
    row_tiles = np.zeros(density.shape, dtype=bool)
    for x1, y, x2 in rows:
        row_tiles[min(int(y / TILE), density.shape[0] - 1), int(x1 / TILE):int(x2 / TILE) + 1] = True
    hot_limit = float(np.quantile(density[row_tiles], 0.95))
    before = [tile_density(*anchor) for anchor in anchors]
    for index, (x, y) in enumerate(list(anchors)):
        options = []
        for dx in np.arange(-10.8, 10.8 + 1e-6, 0.54):
            for dy in np.arange(-3.24, 3.24 + 1e-6, 0.54):
                candidate = (snap_site(x + dx), snap_row(y + dy))
                if allowed(*candidate):
                    options.append((tile_density(*candidate), abs(dx) + abs(dy), candidate))
        for _, _, candidate in sorted(options):
            trial = anchors[:index] + [candidate] + anchors[index + 1:]
            if float(reaches(trial).max()) <= reach:
                anchors = trial
                break

    worst = float(reaches(anchors).max())
    anchors.sort(key=lambda anchor: (anchor[0], anchor[1]))
    after = [tile_density(*anchor) for anchor in anchors]
    hot = sum(value > hot_limit for value in after)
    with open(args.out, "w") as out:
        out.write(f"# Spare cluster places (lower left corner, um). Generated by scripts/spare_grid.py from\n"
                  f"# the routed DEF of {args.source} and flow/settings.tcl; do not edit.\n"
                  f"# {len(anchors)} clusters, every sampled row site within {worst:.1f} um of the far corner of a\n"
                  f"# cluster's {width:g} x {height:.2f} um box, routing share at the clusters {min(after):.2f} to\n"
                  f"# {max(after):.2f} (row tiles' mean {float(density[row_tiles].mean()):.2f}, densest twentieth above {hot_limit:.2f}).\n")
        for anchor, value in zip(anchors, after):
            if value > hot_limit:
                out.write(f"# In the densest twentieth, with no place in reach that keeps the cover: "
                          f"({anchor[0]:.2f}, {anchor[1]:.2f}) at {value:.2f}\n")
        out.write("set spare_clusters {\n")
        for index, (x, y) in enumerate(anchors):
            out.write(f"  c{index:02d} {{{x:.3f} {y:.3f}}}\n")
        out.write("}\n")
    print(f"spare_grid: {len(anchors)} clusters in {len(strips)} strips, {len(sites)} sampled sites, "
          f"worst reach {worst:.1f} um of {reach:g}")
    print(f"spare_grid: routing share at the clusters {min(before):.2f}-{max(before):.2f} on the grid, "
          f"{min(after):.2f}-{max(after):.2f} moved; {hot} in the densest twentieth (above {hot_limit:.2f}); "
          f"row tiles' mean {float(density[row_tiles].mean()):.2f}, max {float(density.max()):.2f}")
    for anchor, value in zip(anchors, after):
        if value > hot_limit:
            print(f"spare_grid: note: cluster at ({anchor[0]:.2f}, {anchor[1]:.2f}) stays in a tile of routing "
                  f"share {value:.2f}, the least dense place within its move that keeps every site in reach")


if __name__ == "__main__":
    main()
