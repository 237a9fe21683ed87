#!/usr/bin/env python3
"""How far each rail end lies past its last via up to the straps.

Reads the special nets of a DEF, takes every M2 followpin of VDD and VSS and
the M2-M3 vias on it, and prints, for each x at which rails end, the number
of rails that end there and the distances (um) from the end to the nearest
via on the same rail. A report for the run records, not a check.
"""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    with open(arguments.def_file) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = text.find("\nSPECIALNETS ")
    end = text.find("\nEND SPECIALNETS", start)
    if not units or start < 0 or end < 0:
        print(f"rail_overhang: FAIL {arguments.def_file} has no units or no SPECIALNETS section")
        return 1
    scale = float(units.group(1))
    section = text[start:end]

    for name in arguments.nets:
        match = re.search(r"\n    - " + re.escape(name) + r" .*?(?=\n    - |\Z)", section, re.S)
        if not match:
            print(f"rail_overhang: FAIL no special net {name}")
            return 1
        body = match.group(0)
        rails = collections.defaultdict(list)
        vias = collections.defaultdict(list)
        for x1, y, x2 in re.findall(r"M2 \d+ \+ SHAPE FOLLOWPIN \( (\d+) (\d+) \) \( (\d+) \d+ \)", body):
            rails[int(y)].append((int(x1), int(x2)))
        for x, y, via in re.findall(r"M2 0 \+ SHAPE STRIPE \( (\d+) (\d+) \) (\S+)", body):
            if via.upper().startswith("VIA23"):
                vias[int(y)].append(int(x))
        if not rails:
            print(f"rail_overhang: FAIL net {name} has no M2 followpin")
            return 1
        ends = collections.defaultdict(list)
        for y, pieces in rails.items():
            for x1, x2 in pieces:
                inside = sorted(x for x in vias[y] if x1 <= x <= x2)
                if not inside:
                    ends[("no via", x1)].append(None)
                    continue
                ends[("west", x1)].append(inside[0] - x1)
                ends[("east", x2)].append(x2 - inside[-1])
        print(f"{name}: rail ends by x (um), rails, distance past the last via (um)")
        for (side, x), distances in sorted(ends.items(), key=lambda item: item[0][1]):
            if side == "no via":
                print(f"  {x / scale:10.3f}  {len(distances):4d} rails with no via")
                continue
            values = sorted({distance / scale for distance in distances})
            shown = ", ".join(f"{value:.3f}" for value in values)
            print(f"  {x / scale:10.3f}  {side:4s} {len(distances):4d}  {shown}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
