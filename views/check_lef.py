#!/usr/bin/env python3
"""LEF abstract of the block against the floorplan's outline and pin plan."""

import argparse
import re
import sys

from checks import CheckError, Checks

METAL_LAYERS = [f"M{index}" for index in range(1, 10)]
SUPPLY_LAYER = "M9"
# Positions agree to a database unit
EPSILON = 0.0005


def read_tokens(path):
    with open(path, encoding="ascii", errors="replace") as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    return text.split()


def union_area(rectangles, width, height):
    """Area of the union of rectangles, clipped to the block."""
    clipped = [(max(x1, 0.0), max(y1, 0.0), min(x2, width), min(y2, height)) for x1, y1, x2, y2 in rectangles]
    clipped = [shape for shape in clipped if shape[2] > shape[0] and shape[3] > shape[1]]
    xs = sorted({x for shape in clipped for x in (shape[0], shape[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((shape[1], shape[3]) for shape in clipped if shape[0] <= left and shape[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def parse_lef(path):
    """The one macro of an abstract: size, class, pins and obstructions."""
    words = read_tokens(path)
    macros = [index for index, word in enumerate(words) if word == "MACRO"]
    if len(macros) != 1:
        raise CheckError(f"{path} holds {len(macros)} macros, not one")
    index = macros[0] + 1
    macro = {"name": words[index], "pins": {}, "obstructions": {}, "class": None, "size": None}
    index += 1

    def statement():
        nonlocal index
        start = index
        while words[index] != ";":
            index += 1
        index += 1
        return words[start:index - 1]

    def rectangles(end_word):
        nonlocal index
        shapes = {}
        layer = None
        while words[index] != end_word:
            item = statement()
            if item[0] == "LAYER":
                layer = item[1]
            elif item[0] == "RECT":
                if layer is None or len(item) != 5:
                    raise CheckError(f"rectangle not understood: {' '.join(item)}")
                shapes.setdefault(layer, []).append(tuple(float(value) for value in item[1:]))
            else:
                raise CheckError(f"shape statement not understood: {' '.join(item)}")
        index += 1
        return shapes

    try:
        while words[index] != "END":
            word = words[index]
            if word == "PIN":
                name = words[index + 1]
                index += 2
                pin = {"direction": None, "use": None, "shapes": {}}
                while not (words[index] == "END" and words[index + 1] == name):
                    if words[index] == "PORT":
                        index += 1
                        for layer, shapes in rectangles("END").items():
                            pin["shapes"].setdefault(layer, []).extend(shapes)
                        continue
                    item = statement()
                    if item[0] in ("DIRECTION", "USE"):
                        pin[item[0].lower()] = item[1]
                index += 2
                macro["pins"][name] = pin
            elif word == "OBS":
                index += 1
                macro["obstructions"] = rectangles("END")
            else:
                item = statement()
                if item[0] == "CLASS":
                    macro["class"] = item[1]
                elif item[0] == "SIZE" and len(item) == 4 and item[2] == "BY":
                    macro["size"] = (float(item[1]), float(item[3]))
        if words[index + 1] != macro["name"]:
            raise CheckError(f"MACRO {macro['name']} ends as {words[index + 1]}")
    except (IndexError, ValueError) as error:
        raise CheckError(f"{path} not understood near word {index}: {error}") from error
    return macro


def read_die(def_path):
    """Die and site of the final DEF, from its header and first rows."""
    units = die = site = None
    rows = []
    with open(def_path, encoding="ascii", errors="replace") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = values
            elif line.startswith("ROW "):
                words = line.split()
                site = words[2]
                rows.append((int(words[4]), int(words[words.index("STEP") + 1])))
            elif line.startswith(("COMPONENTS", "PINS")):
                break
    if units is None or die is None or len(die) != 4 or not rows:
        raise CheckError(f"{def_path}: no units, rectangular die area or rows in its header")
    heights = sorted({row[0] for row in rows})
    steps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if not steps:
        raise CheckError(f"{def_path}: fewer than two rows")
    return {
        "width": (die[2] - die[0]) / units,
        "height": (die[3] - die[1]) / units,
        "site": site,
        "site_width": rows[0][1] / units,
        "row_height": min(steps) / units,
    }


def read_rtl_ports(path):
    ports = {}
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+lsv\b.*?\)\s*;", text, re.S)
    if header is None:
        raise CheckError(f"{path} has no module lsv")
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(0)):
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    if not ports:
        raise CheckError(f"{path}: no ports read from module lsv")
    return ports


def read_pin_plan(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    block = re.search(r"^set pin_edges \{(.*?)^\}", text, re.S | re.M)
    if block is None:
        raise CheckError(f"{path} sets no pin_edges")
    edges = re.findall(r"(\w+)\s+\{([^}]*)\}", block.group(1))
    values = {}
    for name in ("pin_layer_horizontal", "pin_layer_vertical", "stream_pin_span", "scan_chain_count"):
        match = re.search(rf"^set {name} (\S+)\s*$", text, re.M)
        if match is None:
            raise CheckError(f"{path} sets no {name}")
        values[name] = match.group(1)
    if {edge for edge, _ in edges} != {"west", "east", "north", "south"}:
        raise CheckError(f"{path}: pin_edges does not name the four edges")
    return [(edge, re.compile(pattern)) for edge, pattern in edges], values


def pin_edge(shapes, die):
    """The die edge that every shape of a pin touches, or None."""
    touched = set()
    for x1, y1, x2, y2 in shapes:
        found = set()
        if abs(x1) < EPSILON:
            found.add("west")
        if abs(x2 - die["width"]) < EPSILON:
            found.add("east")
        if abs(y1) < EPSILON:
            found.add("south")
        if abs(y2 - die["height"]) < EPSILON:
            found.add("north")
        touched.add(frozenset(found))
    if len(touched) == 1:
        only = next(iter(touched))
        if len(only) == 1:
            return next(iter(only))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--rtl", required=True, help="the RTL top")
    parser.add_argument("--settings", required=True, help="the flow settings with the pin plan")
    args = parser.parse_args()
    checks = Checks("check_view_lef")

    try:
        macro = parse_lef(args.lef)
        die = read_die(args.def_file)
        ports = read_rtl_ports(args.rtl)
        plan, values = read_pin_plan(args.settings)
    except (OSError, CheckError) as error:
        checks.judge(False, str(error))
        return checks.finish()

    # Outline
    checks.judge(macro["name"] == "lsv" and macro["class"] == "BLOCK",
                 f"macro {macro['name']}, class {macro['class']}")
    width, height = macro["size"] or (0.0, 0.0)
    checks.judge(abs(width - die["width"]) < EPSILON and abs(height - die["height"]) < EPSILON,
                 f"size {width:.3f} x {height:.3f} um, die {die['width']:.3f} x {die['height']:.3f} um")
    sites = width / die["site_width"]
    rows = height / die["row_height"]
    checks.judge(abs(sites - round(sites)) < 1e-6 and abs(rows - round(rows)) < 1e-6,
                 f"size on the grid of site {die['site']} ({die['site_width']:.3f} x "
                 f"{die['row_height']:.3f} um): {sites:.3f} sites by {rows:.3f} rows")

    # Signal pins: every port of the RTL, and the scan ports that layout adds
    expected = dict(ports)
    for name, pin in macro["pins"].items():
        if re.fullmatch(r"scan_(in|out)\[(\d+)\]", name) and name not in expected:
            if int(re.search(r"\d+", name).group(0)) < int(values["scan_chain_count"]):
                expected[name] = "INPUT" if name.startswith("scan_in") else "OUTPUT"
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(expected) - set(signal_pins)):
        checks.judge(False, f"port {name} has no pin")
    for name in sorted(set(signal_pins) - set(expected)):
        checks.judge(False, f"pin {name} is no port of the RTL")

    layers = {"west": values["pin_layer_horizontal"], "east": values["pin_layer_horizontal"],
              "north": values["pin_layer_vertical"], "south": values["pin_layer_vertical"]}
    span = float(values["stream_pin_span"])
    by_edge = {edge: [] for edge, _ in plan}
    bad_edges = set()
    for name in sorted(set(expected) & set(signal_pins)):
        pin = signal_pins[name]
        planned = [edge for edge, pattern in plan if pattern.search(name)]
        problems = []
        if len(planned) != 1:
            checks.judge(False, f"pin {name} matches {len(planned)} edges of the pin plan")
            continue
        edge = planned[0]
        by_edge[edge].append(name)
        if pin["direction"] != expected[name]:
            problems.append(f"direction {pin['direction']}, RTL {expected[name]}")
        shapes = [shape for layer_shapes in pin["shapes"].values() for shape in layer_shapes]
        if not shapes:
            problems.append("no shape")
        else:
            if set(pin["shapes"]) != {layers[edge]}:
                problems.append(f"on {' '.join(sorted(pin['shapes']))}, planned {layers[edge]}")
            found = pin_edge(shapes, die)
            if found != edge:
                problems.append(f"on the {found or 'no single'} edge, planned {edge}")
            elif edge in ("west", "east"):
                centre = (shapes[0][1] + shapes[0][3]) / 2
                if abs(centre - die["height"] / 2) > span / 2 + EPSILON:
                    problems.append(f"at y = {centre:.3f} um, outside the {span:g} um span at mid-height")
        if problems:
            bad_edges.add(edge)
            checks.judge(False, f"pin {name}: {'; '.join(problems)}")
    for edge, _ in plan:
        checks.judge(edge not in bad_edges and by_edge[edge],
                     f"{edge} edge: {len(by_edge[edge])} pins on {layers[edge]}, with their RTL directions")

    # Supply pins where the chip connects
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None:
            checks.judge(False, f"supply pin {name} is missing")
            continue
        straps = pin["shapes"].get(SUPPLY_LAYER, [])
        full = [shape for shape in straps if shape[3] - shape[1] > 0.9 * die["height"]]
        checks.judge(pin["use"] == use and straps and len(full) == len(straps),
                     f"supply pin {name}: use {pin['use']}, {len(straps)} straps on {SUPPLY_LAYER} "
                     f"across the block, {len(full)} of them full height")

    # Obstructions over every layer the block uses; on the supply layer they
    # cover the block with the supply pins and leave the pins open
    for layer in METAL_LAYERS:
        shapes = macro["obstructions"].get(layer, [])
        if layer != SUPPLY_LAYER:
            covers = any(x1 <= EPSILON and y1 <= EPSILON and x2 >= width - EPSILON and y2 >= height - EPSILON
                         for x1, y1, x2, y2 in shapes)
            checks.judge(covers, f"obstruction on {layer} {'covers' if covers else 'does not cover'} the block")
            continue
        pins = [(name, shape) for name in ("VDD", "VSS") if name in macro["pins"]
                for shape in macro["pins"][name]["shapes"].get(layer, [])]
        overlaps = sorted({name for name, pin in pins for shape in shapes
                           if min(pin[2], shape[2]) - max(pin[0], shape[0]) > EPSILON
                           and min(pin[3], shape[3]) - max(pin[1], shape[1]) > EPSILON})
        covered = union_area(shapes + [pin for _, pin in pins], width, height)
        checks.judge(abs(covered - width * height) <= EPSILON * (width + height) and not overlaps,
                     f"obstruction on {layer} with the supply pins covers {covered:.3f} of the block's"
                     f" {width * height:.3f} um2"
                     + (f", and overlaps supply pin {', '.join(overlaps)}" if overlaps else
                        f", and leaves the {len(pins)} supply pin shapes open"))

    return checks.finish()


if __name__ == "__main__":
    sys.exit(main())
