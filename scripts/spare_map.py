#!/usr/bin/env python3
"""Picture of a placed DEF's rows, macros and spare clusters, with each row site shaded by its
distance to the farthest spare type."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

SPARE = re.compile(r"^spare_(c\d+)_(\w+?)(?:_\d+)?$")
SCALE = 4  # pixels per um


def fail(message):
    print(f"spare_map: FAIL {message}")
    sys.exit(1)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                          + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=30.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

    units = die = None
    rows, macros, spares = [], [], {}
    inside = False
    for line in Path(args.def_path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            die = (int(words[6]) / units, int(words[7]) / units)
        elif words[:1] == ["ROW"]:
            rows.append((int(words[3]) / units, int(words[4]) / units, int(words[7]) * int(words[11]) / units))
        elif words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[:1] == ["-"] and "(" in words:
            at = words.index("(")
            x, y = int(words[at + 1]) / units, int(words[at + 2]) / units
            if words[2].startswith("fake"):
                macros.append((x, y) + sizes[words[2]])
            match = SPARE.match(words[1])
            if match:
                width = sizes.get(words[2], (0.5, 0.27))[0]
                spares.setdefault(match.group(2), []).append((x + width / 2, y + 0.135))
    if die is None or not rows or not spares:
        fail(f"{args.def_path}: no die, rows or spare cells")

    width, height = int(die[0] * SCALE) + 1, int(die[1] * SCALE) + 1
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    xs = (np.arange(width) + 0.5) / SCALE

    # Rows shaded by the reach of their farthest spare type: green near, red at the limit
    for x, y, length in rows:
        line = xs[(xs >= x) & (xs <= x + length)]
        if not len(line):
            continue
        worst = np.zeros(len(line))
        for places in spares.values():
            places = np.array(places)
            near = np.min(np.abs(line[:, None] - places[None, :, 0]) + np.abs(y + 0.135 - places[None, :, 1]), axis=1)
            worst = np.maximum(worst, near)
        share = np.clip(worst / args.reach, 0, 1)
        colour = np.stack([80 + 175 * share, 200 - 120 * share, 80 + 0 * share], axis=1).astype(np.uint8)
        row = height - 1 - int((y + 0.135) * SCALE)
        columns = ((line * SCALE).astype(int))
        image[max(row - 1, 0):row + 1, columns] = colour[:, None, :].transpose(1, 0, 2)

    for x, y, w, h in macros:
        image[height - int((y + h) * SCALE):height - int(y * SCALE), int(x * SCALE):int((x + w) * SCALE)] = (150, 150, 150)

    # Clusters as black squares of 3 um
    for places in spares.values():
        for x, y in places:
            row, column = height - int(y * SCALE), int(x * SCALE)
            image[max(row - 6, 0):row + 6, max(column - 6, 0):column + 6] = (0, 0, 0)
    write_png(args.out, image)
    print(f"spare_map: {sum(len(p) for p in spares.values())} spare cells of {len(spares)} types, "
          f"{len(rows)} rows, written to {args.out}")


if __name__ == "__main__":
    main()
