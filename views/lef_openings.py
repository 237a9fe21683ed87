#!/usr/bin/env python3
"""Open the supply layer's obstruction of a LEF abstract over the supply pins.

The abstract writer blocks every layer in use over the whole die, the supply
pins' layer too, so the obstruction also covers the VDD and VSS straps that
the chip connects to. This rewrites that layer's obstruction as the die less
the supply pins' shapes, in place, so that the pins stay open and the rest of
the layer stays blocked.
"""

import argparse
import re
import sys


def fail(message):
    print(f"lef_openings: FAIL {message}")
    sys.exit(1)


def complement(die, holes):
    """Rectangles that cover the die less the union of the holes, as disjoint
    rectangles in x slabs, neighbouring slabs with the same gaps merged."""
    width, height = die
    xs = sorted({0.0, width} | {x for hole in holes for x in (hole[0], hole[2]) if 0.0 < x < width})
    slabs = []
    for left, right in zip(xs, xs[1:]):
        covered = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and hole[2] >= right)
        gaps = []
        bottom = 0.0
        for low, high in covered:
            if low > bottom:
                gaps.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < height:
            gaps.append((bottom, height))
        if slabs and slabs[-1][2] == gaps and abs(slabs[-1][1] - left) < 1e-9:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, gaps])
    return [(left, low, right, high) for left, right, gaps in slabs for low, high in gaps]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pins", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    with open(arguments.lef) as stream:
        text = stream.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{arguments.lef} has no SIZE")
    die = (float(size.group(1)), float(size.group(2)))

    holes = []
    for pin in arguments.pins:
        block = re.search(r"^  PIN " + re.escape(pin) + r"\n(.*?)^  END " + re.escape(pin) + r"\n",
                          text, re.M | re.S)
        if not block:
            fail(f"no pin {pin}")
        shapes = []
        for layer in re.finditer(r"LAYER (\S+) ;\n((?:\s+RECT[^;]*;\n)+)", block.group(1)):
            if layer.group(1) == arguments.layer:
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;",
                                        layer.group(2)):
                    shapes.append(tuple(float(value) for value in rect.groups()))
        if not shapes:
            fail(f"pin {pin} has no shape on {arguments.layer}")
        holes.extend(shapes)

    obstruction = re.compile(r"(^  OBS\n(?:.*\n)*?)(    LAYER " + re.escape(arguments.layer)
                             + r" ;\n(?:     RECT[^;]*;\n)+)", re.M)
    match = obstruction.search(text)
    if not match:
        fail(f"no obstruction on {arguments.layer}")
    whole = re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", match.group(2))
    if [tuple(float(value) for value in rect) for rect in whole] != [(0.0, 0.0, die[0], die[1])]:
        fail(f"the obstruction on {arguments.layer} is not one rectangle over the die")

    rectangles = complement(die, holes)
    lines = [f"    LAYER {arguments.layer} ;\n"]
    lines += [f"     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;\n" for x1, y1, x2, y2 in rectangles]
    text = text[:match.start(2)] + "".join(lines) + text[match.end(2):]
    with open(arguments.lef, "w") as stream:
        stream.write(text)
    print(f"lef_openings: the obstruction on {arguments.layer} leaves {len(holes)} supply pin shapes open,"
          f" in {len(rectangles)} rectangles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
