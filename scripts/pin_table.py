#!/usr/bin/env python3
"""Outline, signal pins and supply straps of a placed DEF, as reStructuredText."""

import argparse
import re
import sys
from pathlib import Path

EDGE_ORDER = ("west", "north", "east", "south")

# DEF orientation as a map of a pin's own (x, y) to the die's
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


class TableError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = "SIGNAL"
        self.special = False
        self.ports = []

    def boxes(self):
        """Every shape in die coordinates, as (layer, x0, y0, x1, y1)."""
        shapes = []
        for port in self.ports:
            if port["place"] is None:
                raise TableError(f"pin {self.name} has a port that is not placed")
            x_at, y_at, orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, x0, y0, x1, y1 in port["shapes"]:
                corners = [turn(x0, y0), turn(x1, y1)]
                xs = [x_at + x for x, _ in corners]
                ys = [y_at + y for _, y in corners]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        if not shapes:
            raise TableError(f"pin {self.name} has no shape")
        return shapes


# DEF reading

def numbers(words, start, count, context):
    try:
        return [int(word) for word in words[start:start + count]]
    except ValueError:
        raise TableError(f"{context}: expected {count} numbers at '{' '.join(words[start:start + count])}'")


def parse_pin(statement):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        raise TableError(f"cannot read pin statement '{statement.strip()[:80]}'")
    pin = Pin(words[1])
    context = f"pin {pin.name}"
    position = 2
    port = None
    while position < len(words):
        if words[position] != "+":
            raise TableError(f"{context}: cannot read '{words[position]}'")
        keyword = words[position + 1] if position + 1 < len(words) else ""
        position += 2
        if keyword == "NET":
            pin.net = words[position]
            position += 1
        elif keyword == "SPECIAL":
            pin.special = True
        elif keyword == "DIRECTION":
            pin.direction = words[position]
            position += 1
        elif keyword == "USE":
            pin.use = words[position]
            position += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin.ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin.ports.append(port)
            layer = words[position]
            position += 1
            if words[position] != "(" or words[position + 3] != ")" or words[position + 4] != "(" \
                    or words[position + 7] != ")":
                raise TableError(f"{context}: cannot read the shape on {layer}")
            x0, y0 = numbers(words, position + 1, 2, context)
            x1, y1 = numbers(words, position + 5, 2, context)
            port["shapes"].append((layer, x0, y0, x1, y1))
            position += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin.ports.append(port)
            if words[position] != "(" or words[position + 3] != ")":
                raise TableError(f"{context}: cannot read its location")
            x_at, y_at = numbers(words, position + 1, 2, context)
            orientation = words[position + 4]
            if orientation not in ORIENTATIONS:
                raise TableError(f"{context}: unknown orientation {orientation}")
            port["place"] = (x_at, y_at, orientation)
            position += 5
        else:
            raise TableError(f"{context}: unknown keyword '{keyword}'")
    if pin.direction is None:
        raise TableError(f"{context} has no direction")
    return pin


def read_def(path):
    """Units, die box and pins of a DEF."""
    path = Path(path)
    if not path.is_file():
        raise TableError(f"missing file {path}")
    units = None
    die = None
    declared = None
    statements = []
    pending = ""
    in_pins = False
    with open(path, encoding="ascii", errors="replace") as handle:
        for line in handle:
            if in_pins:
                if line.startswith("END PINS"):
                    in_pins = False
                    if pending.strip():
                        raise TableError(f"{path}: pin statement not closed: '{pending.strip()[:80]}'")
                    continue
                pending += line
                while ";" in pending:
                    statement, pending = pending.split(";", 1)
                    statements.append(statement)
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = re.findall(r"-?\d+", line)
                if len(values) != 4:
                    raise TableError(f"{path}: die area is not a rectangle: '{line.strip()}'")
                die = [int(value) for value in values]
            elif line.startswith("PINS "):
                match = re.match(r"^PINS (\d+) ;\s*$", line)
                if not match:
                    raise TableError(f"{path}: cannot read '{line.strip()}'")
                declared = int(match.group(1))
                in_pins = True
    if in_pins:
        raise TableError(f"{path}: PINS section has no end")
    if units is None:
        raise TableError(f"{path}: no UNITS DISTANCE MICRONS line")
    if die is None:
        raise TableError(f"{path}: no DIEAREA line")
    if declared is None:
        raise TableError(f"{path}: no PINS section")
    pins = [parse_pin(statement) for statement in statements if statement.strip()]
    if len(pins) != declared:
        raise TableError(f"{path}: PINS declares {declared} pins but holds {len(pins)}")
    names = [pin.name for pin in pins]
    if len(set(names)) != len(names):
        raise TableError(f"{path}: a pin is listed twice")
    return units, die, pins


def pin_edge(pin, die):
    """The die edge that the pin's shapes touch."""
    x_min, y_min, x_max, y_max = die
    edges = set()
    for _, x0, y0, x1, y1 in pin.boxes():
        if x0 <= x_min:
            edges.add("west")
        if x1 >= x_max:
            edges.add("east")
        if y0 <= y_min:
            edges.add("south")
        if y1 >= y_max:
            edges.add("north")
    if len(edges) != 1:
        touched = ", ".join(sorted(edges)) or "no edge"
        raise TableError(f"pin {pin.name} touches {touched}")
    return edges.pop()


def pin_centre(pin):
    boxes = pin.boxes()
    layers = sorted({box[0] for box in boxes})
    x0 = min(box[1] for box in boxes)
    y0 = min(box[2] for box in boxes)
    x1 = max(box[3] for box in boxes)
    y1 = max(box[4] for box in boxes)
    return "/".join(layers), (x0 + x1) / 2, (y0 + y1) / 2


# Tables

def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def signal_rows(pins, die, units):
    rows = []
    for pin in pins:
        if pin.special or pin.use in ("POWER", "GROUND"):
            continue
        edge = pin_edge(pin, die)
        layer, x, y = pin_centre(pin)
        rows.append({
            "name": pin.name,
            "direction": pin.direction.lower(),
            "edge": edge,
            "layer": layer,
            "x": x / units,
            "y": y / units,
        })
    if not rows:
        raise TableError("no signal pins")
    along = {"west": "y", "east": "y", "north": "x", "south": "x"}
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), row[along[row["edge"]]], natural_key(row["name"])))
    return rows


def supply_rows(pins, units):
    rows = []
    for pin in pins:
        if not (pin.special or pin.use in ("POWER", "GROUND")):
            continue
        straps = pin.boxes()
        layers = sorted({box[0] for box in straps})
        widths = sorted({min(box[3] - box[1], box[4] - box[2]) for box in straps})
        vertical = all(box[4] - box[2] > box[3] - box[1] for box in straps)
        horizontal = all(box[3] - box[1] > box[4] - box[2] for box in straps)
        if not (vertical or horizontal) or len(widths) != 1:
            raise TableError(f"supply pin {pin.name}: straps of mixed width or direction")
        if vertical:
            centres = sorted((box[1] + box[3]) / 2 / units for box in straps)
            low = min(box[2] for box in straps) / units
            high = max(box[4] for box in straps) / units
        else:
            centres = sorted((box[2] + box[4]) / 2 / units for box in straps)
            low = min(box[1] for box in straps) / units
            high = max(box[3] for box in straps) / units
        rows.append({
            "name": pin.name,
            "use": pin.use.lower(),
            "layer": "/".join(layers),
            "count": len(straps),
            "width": widths[0] / units,
            "direction": "vertical" if vertical else "horizontal",
            "centres": centres,
            "span": (low, high),
        })
    if not rows:
        raise TableError("no supply pins")
    return rows


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    return lines


def write_tables(def_path, layout, units, die, signals, supplies):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    lines = [
        f".. Generated by scripts/pin_table.py from {def_path}, the layout of commit {layout}.",
        "",
        f"Die {width:.3f} x {height:.3f} um, origin at the south-west corner.",
        "",
    ]

    along = {"west": "y", "east": "y", "north": "x", "south": "x"}
    summary = []
    for edge in EDGE_ORDER:
        on_edge = [row for row in signals if row["edge"] == edge]
        if not on_edge:
            continue
        axis = along[edge]
        low = min(row[axis] for row in on_edge)
        high = max(row[axis] for row in on_edge)
        layers = ", ".join(sorted({row["layer"] for row in on_edge}))
        summary.append([edge.capitalize(), str(len(on_edge)), layers, f"{axis} = {low:.3f} to {high:.3f}"])
    lines += list_table(["Edge", "Pins", "Layer", "Span (um)"], summary)
    lines.append("")

    rows = [[f"``{row['name']}``", row["direction"], row["edge"], row["layer"], f"{row['x']:.3f}",
             f"{row['y']:.3f}"] for row in signals]
    lines += list_table(["Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)"], rows)
    lines.append("")

    rows = []
    for row in supplies:
        centres = ", ".join(f"{centre:.3f}" for centre in row["centres"])
        axis = "x" if row["direction"] == "vertical" else "y"
        other = "y" if axis == "x" else "x"
        rows.append([f"``{row['name']}``", row["use"], row["layer"],
                     f"{row['count']} {row['direction']} straps, {row['width']:.3f} um wide",
                     f"{axis} = {centres}", f"{other} = {row['span'][0]:.3f} to {row['span'][1]:.3f}"])
    lines += list_table(["Pin", "Use", "Layer", "Shapes", "Centres (um)", "Extent (um)"], rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layout", required=True, help="commit whose layout the DEF is")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        units, die, pins = read_def(args.def_file)
        signals = signal_rows(pins, die, units)
        supplies = supply_rows(pins, units)
    except TableError as error:
        print(f"pin_table: FAIL {error}")
        return 1

    text = write_tables(args.def_file, args.layout, units, die, signals, supplies)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)

    for edge in EDGE_ORDER:
        count = sum(1 for row in signals if row["edge"] == edge)
        print(f"{edge:6s} {count:4d} pins")
    for row in supplies:
        print(f"{row['name']:6s} {row['count']:4d} straps on {row['layer']}, {row['width']:.3f} um wide")
    print(f"pin_table: wrote {len(signals)} signal and {len(supplies)} supply pins to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
