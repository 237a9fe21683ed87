#!/usr/bin/env python3
"""Clock nets against their non-default rule, measured on the routed DEF.

The sign-off's routing check reads only the technology LEF, so nothing else
holds the clock nets to the rule that the global route gives them, the
factors of the route settings times the LEF's least width and spacing. Here
every net of the clock tree must carry the rule, every clock wire on the
rule's width layers must be as wide as the rule, and every clock wire, via
and patch on its spacing layers must keep the rule's spacing to every shape
of another net.

One class of shapes under the rule is listed with its count instead of
failing, the pin access: shapes marked TAPER (wires, and the vias and patches
of TAPER paths) whose far end lies within PIN_ACCESS_REACH of a pin of their
own net, measured along the net's wiring. Those beyond the access stub
(PIN_STUB_REACH) are counted apart. A TAPER segment of a DEF keeps the
default rule, and the router's detailed-route report states that it writes
wire that can't keep the non-default rule near pins as taper. Every other
shape under the rule fails, TAPER or not.

Weaknesses:
- A wire's width is the one that the DEF gives it, across its direction and
  taken alone. Via pads and patches are held to spacing only, and a notch
  inside one net is not measured.
- Spacing is the Euclidean distance between rectangles, with no allowance
  for wide neighbours, end of line or run length. Those stay with the
  sign-off's routing check. The part of a macro's obstruction that lies
  within the rule's spacing of the pin being entered is left out, because
  the kit's macros draw their obstructions over their own pins.
- Special wires end at their points, as the router's database reads them,
  and regular wires run half their width past theirs.
- Distance along a net follows the centre lines between the DEF's points,
  and vias add none. Wires join only where a point of one lies on another,
  so wiring that touches only by its width counts as cut off, and wiring cut
  off from every pin is never pin access.
- The pin access asks for the TAPER mark and the distance only. TAPER wiring
  within reach is listed even where a short piece under the rule lies
  between it and the pin. A patch counts by its point plus its extent across
  both axes.
- The reach was read off one layout (see PIN_ACCESS_REACH) and holds for the
  kit's flops. Another cell library may need another.
- Polygons, styles and DEF units other than 1000 to the micron are refused
  rather than measured. A VIRTUAL point is read as a break in the wiring.
"""

import argparse
import bisect
import heapq
import re
import sys
import time
from array import array

import numpy as np

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE, VIA, PATCH, SPECIAL, SPECIAL_VIA, BLOCK_PIN, CELL_PIN, CELL_OBS, BLOCKAGE, FILL = range(10)
# Search radius for the least spacing, in rule spacings
SEARCH_SPACINGS = 3
BIN_SIZE = 1000.0
# FAIL lines printed for each layer and check; the report file gets them all
SHOWN_FAILS = 10
# Reach of pin access along the net, in um. On the layout of 8705fd0 the TAPER
# shapes closer to another net than the rule allows are the access stubs, within
# 0.216 um of a pin of their own net along the net, and 78 shapes in 24 nets on
# longer TAPER wiring out of pins, 0.225 to 1.134 um along the net. The router's
# detailed-route report gives that second group as wire that could not keep the
# rule away from pins (53.8 um in 28 nets), so both are pin access. A reach of
# 1.5 um holds both, TAPER wiring farther from a pin fails, and the stub reach
# splits the count.
PIN_ACCESS_REACH = 1.5
PIN_STUB_REACH = 0.22


class CheckError(Exception):
    pass


def fail_unless(condition, message):
    if not condition:
        raise CheckError(message)


def orient_point(orient, x, y):
    """A point turned about the origin as a DEF orientation turns it."""
    if orient == "N":
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "W":
        return -y, x
    if orient == "E":
        return y, -x
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    if orient == "FW":
        return y, x
    if orient == "FE":
        return -y, -x
    raise CheckError(f"orientation {orient} not understood")


def orient_rect(orient, x1, y1, x2, y2):
    ax, ay = orient_point(orient, x1, y1)
    bx, by = orient_point(orient, x2, y2)
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def rect_order(x1, y1, x2, y2):
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def microns(value):
    """DEF units as microns, to the half nanometre that the kit's cells use."""
    text = f"{value / 1000:.4f}"
    return text[:-1] if text.endswith("0") else text


# LEF

def lef_tokens(path):
    try:
        with open(path, encoding="ascii", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"LEF {path} can't be read: {error}") from None
    text = re.sub(r"#[^\n]*", "", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def skip_statement(tokens, index):
    while tokens[index] != ";":
        index += 1
    return index + 1


def skip_block(tokens, index, name):
    while not (tokens[index] == "END" and tokens[index + 1] == name):
        index += 1
    return index + 2


class Lef:
    """Layers, vias and cells of the LEFs, in DEF units."""

    def __init__(self, dbu):
        self.dbu = dbu
        self.layers = {}
        self.routing = []
        self.vias = {}
        self.macros = {}

    def read(self, path):
        tokens = lef_tokens(path)
        index = 0
        try:
            while index < len(tokens):
                word = tokens[index]
                if word == "LAYER":
                    index = self.read_layer(tokens, index + 1)
                elif word == "VIA":
                    index = self.read_via(tokens, index + 1, path)
                elif word == "MACRO":
                    index = self.read_macro(tokens, index + 1, path)
                elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                    index = skip_block(tokens, index + 1, word)
                elif word in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                    index = skip_block(tokens, index + 2, tokens[index + 1])
                elif word == "END" and tokens[index + 1] == "LIBRARY":
                    return
                elif word in ("SPACING", "ARRAY", "BEGINEXT"):
                    raise CheckError(f"{path}: LEF block {word} not understood")
                else:
                    index = skip_statement(tokens, index)
        except (IndexError, ValueError) as error:
            raise CheckError(f"{path}: LEF not understood near token {index} ({error})") from None
        raise CheckError(f"{path} ends without END LIBRARY")

    def read_layer(self, tokens, index):
        name = tokens[index]
        layer = self.layers.setdefault(name, {"type": None, "width": None, "spacing": None, "pitch": None})
        index += 1
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            statement_end = tokens.index(";", index)
            word = tokens[index]
            values = tokens[index + 1:statement_end]
            if word == "TYPE":
                layer["type"] = values[0]
                if values[0] == "ROUTING" and name not in self.routing:
                    self.routing.append(name)
            elif word == "WIDTH":
                layer["width"] = float(values[0]) * self.dbu
            elif word == "PITCH":
                layer["pitch"] = min(float(value) for value in values) * self.dbu
            elif word == "SPACING" and len(values) == 1 and layer["spacing"] is None:
                layer["spacing"] = float(values[0]) * self.dbu
            index = statement_end + 1
        return index + 2

    def read_via(self, tokens, index, path):
        name = tokens[index]
        shapes = []
        index += 1
        if tokens[index].upper() == "DEFAULT":
            index += 1
        where = f"{path}: via {name}"
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            statement_end = tokens.index(";", index)
            words = tokens[index:statement_end]
            if words[0] == "LAYER":
                shapes.append((words[1], []))
            elif words[0] == "RECT":
                fail_unless(shapes, f"{where}: RECT before a LAYER")
                shapes[-1][1].append(self.rect(words))
            elif words[0] in ("POLYGON", "VIARULE"):
                raise CheckError(f"{where}: {words[0]} not understood")
            index = statement_end + 1
        self.vias[name] = [(layer, *box) for layer, boxes in shapes for box in boxes]
        return index + 2

    def rect(self, words):
        numbers = [float(value) * self.dbu for value in words[1:] if value != "MASK"][-4:]
        return rect_order(*numbers)

    def read_macro(self, tokens, index, path):
        name = tokens[index]
        macro = {"name": name, "size": None, "origin": (0.0, 0.0), "class": None, "pins": {}, "obs": []}
        index += 1
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            word = tokens[index]
            if word == "PIN":
                index = self.read_pin(tokens, index + 1, macro, path)
            elif word == "OBS":
                index = self.read_geometry(tokens, index + 1, macro["obs"], f"{path}: {name} OBS")
            else:
                statement_end = tokens.index(";", index)
                values = tokens[index + 1:statement_end]
                if word == "SIZE":
                    macro["size"] = (float(values[0]) * self.dbu, float(values[2]) * self.dbu)
                elif word == "ORIGIN":
                    macro["origin"] = (float(values[0]) * self.dbu, float(values[1]) * self.dbu)
                elif word == "CLASS":
                    macro["class"] = values[0]
                index = statement_end + 1
        fail_unless(macro["size"] is not None, f"{path}: cell {name} has no SIZE")
        self.macros[name] = macro
        return index + 2

    def read_pin(self, tokens, index, macro, path):
        name = tokens[index]
        pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
        index += 1
        while not (tokens[index] == "END" and tokens[index + 1] == name):
            word = tokens[index]
            if word == "PORT":
                index = self.read_geometry(tokens, index + 1, pin["shapes"], f"{path}: {macro['name']} pin {name}")
                continue
            if word == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif word == "USE":
                pin["use"] = tokens[index + 1]
            index = skip_statement(tokens, index)
        macro["pins"][name] = pin
        return index + 2

    def read_geometry(self, tokens, index, shapes, where):
        """PORT or OBS shapes up to their END, as (layer, x1, y1, x2, y2)."""
        layer = None
        while tokens[index] != "END":
            statement_end = tokens.index(";", index)
            words = tokens[index:statement_end]
            if words[0] == "LAYER":
                layer = words[1]
                fail_unless(layer in self.layers, f"{where}: layer {layer} not in the technology LEF")
            elif words[0] == "RECT":
                fail_unless("ITERATE" not in words, f"{where}: RECT ITERATE not understood")
                fail_unless(layer is not None, f"{where}: RECT before a LAYER")
                shapes.append((layer, *self.rect(words)))
            elif words[0] == "VIA":
                numbers = [value for value in words[1:] if value != "MASK"]
                via = self.vias.get(numbers[-1])
                fail_unless(via is not None, f"{where}: via {numbers[-1]} not defined")
                x, y = float(numbers[-3]) * self.dbu, float(numbers[-2]) * self.dbu
                for via_layer, x1, y1, x2, y2 in via:
                    shapes.append((via_layer, x + x1, y + y1, x + x2, y + y2))
            elif words[0] != "CLASS":
                raise CheckError(f"{where}: {words[0]} not understood")
            index = statement_end + 1
        return index + 1


# DEF

class Shapes:
    """Rectangles of one layer. The owner is a clock net's index or -1, ref
    names the net, supply net, cell or pin, and detail indexes Design.details
    for clock shapes."""

    def __init__(self):
        self.coords = array("d")
        self.owner = array("i")
        self.kind = array("b")
        self.ref = array("i")
        self.detail = array("i")
        self.taper = array("b")
        self.horizontal = array("b")

    def add(self, box, owner, kind, ref, detail=-1, taper=0, horizontal=0):
        self.coords.extend(box)
        self.owner.append(owner)
        self.kind.append(kind)
        self.ref.append(ref)
        self.detail.append(detail)
        self.taper.append(taper)
        self.horizontal.append(horizontal)

    def arrays(self):
        return {
            "box": np.frombuffer(self.coords, dtype=np.float64).reshape(-1, 4),
            "owner": np.frombuffer(self.owner, dtype=np.int32),
            "kind": np.frombuffer(self.kind, dtype=np.int8),
            "ref": np.frombuffer(self.ref, dtype=np.int32),
            "detail": np.frombuffer(self.detail, dtype=np.int32),
            "taper": np.frombuffer(self.taper, dtype=np.int8),
            "horizontal": np.frombuffer(self.horizontal, dtype=np.int8).astype(bool),
        }


class Design:
    def __init__(self, lef, layers, clock_rule):
        self.lef = lef
        self.clock_rule = clock_rule
        self.shapes = {name: Shapes() for name in layers}
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.component_names = []
        self.block_pins = []
        self.nets = {}
        self.net_names = []
        self.net_rules = []
        self.connections = []
        self.pin_nets = {}
        self.special_names = []
        self.clock = {}
        self.clock_names = []
        self.tree = set()
        self.tree_found = {}
        self.strays = []
        self.details = []
        self.elements = []
        self.pin_names = []
        self.clock_pins = {}

    def layer(self, name, where):
        layer = self.lef.layers.get(name)
        fail_unless(layer is not None, f"{where}: layer {name} not in the technology LEF")
        return layer

    def via_shapes(self, name, where):
        via = self.vias.get(name)
        if via is None:
            via = self.lef.vias.get(name)
        fail_unless(via is not None, f"{where}: via {name} not defined in the DEF or the LEF")
        return via

    def other_metal(self, name, layer, where):
        metals = [shape[0] for shape in self.via_shapes(name, where)
                  if self.lef.layers[shape[0]]["type"] == "ROUTING"]
        metals = list(dict.fromkeys(metals))
        fail_unless(layer in metals and len(metals) == 2, f"{where}: via {name} does not lead from {layer}")
        return metals[1] if metals[0] == layer else metals[0]

    def add_element(self, text, owner, kind, taper, nodes, reach=0.0):
        """One wire, via or patch of a clock net, with its points in the net's
        graph as (layer, x, y) and, for a patch, how far it reaches past its
        point."""
        self.details.append(text)
        self.elements.append((owner, kind, taper, nodes, reach))
        return len(self.details) - 1

    def add_via(self, name, orient, x, y, owner, kind, ref, where, metals=(), taper=0):
        detail = -1
        if owner >= 0:
            detail = self.add_element(f"via {name} at ({microns(x)}, {microns(y)})", owner, VIA, taper,
                                      [(metal, x, y) for metal in metals])
        for layer, x1, y1, x2, y2 in self.via_shapes(name, where):
            if layer in self.shapes:
                box = orient_rect(orient, x1, y1, x2, y2)
                self.shapes[layer].add((box[0] + x, box[1] + y, box[2] + x, box[3] + y), owner, kind, ref, detail,
                                       taper)

    def add_segment(self, layer, start, end, width, owner, kind, ref, taper, where):
        half = width / 2
        x1, y1, ext1 = start
        x2, y2, ext2 = end
        detail = -1
        if owner >= 0:
            detail = self.add_element(f"wire ({microns(x1)}, {microns(y1)})-({microns(x2)}, {microns(y2)})",
                                      owner, WIRE, taper, [(layer, x1, y1), (layer, x2, y2)])
        if layer not in self.shapes:
            return
        if y1 == y2:
            if x1 > x2:
                x1, x2, ext1, ext2 = x2, x1, ext2, ext1
            box = (x1 - ext1, y1 - half, x2 + ext2, y1 + half)
        elif x1 == x2:
            if y1 > y2:
                y1, y2, ext1, ext2 = y2, y1, ext2, ext1
            box = (x1 - half, y1 - ext1, x1 + half, y2 + ext2)
        else:
            raise CheckError(f"{where}: diagonal wire on {layer}")
        self.shapes[layer].add(box, owner, kind, ref, detail, taper, y1 == y2)


def def_sections(path):
    """Sections and top-level statements of a DEF, with their first line."""
    try:
        with open(path, encoding="ascii", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"DEF {path} can't be read: {error}") from None
    blocks = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "REGIONS",
              "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES",
              "BEGINEXT", "COMPONENTMASKSHIFT")
    head = re.compile(r"^[ \t]*(\S+)[^\n]*$", re.M)
    sections = []
    position = 0
    line = 1
    while True:
        match = head.search(text, position)
        if match is None:
            break
        word = match.group(1)
        line += text.count("\n", position, match.start())
        if word in blocks:
            end = re.compile(r"^[ \t]*END " + word + r"\b[^\n]*$", re.M).search(text, match.end())
            fail_unless(end is not None, f"{path}:{line}: section {word} has no END")
            sections.append((word, line, text[match.end():end.start()]))
            line += text.count("\n", match.start(), end.end())
            position = end.end()
        elif word == "END":
            sections.append((word, line, match.group(0)))
            position = match.end()
        else:
            end = text.find(";", match.start())
            fail_unless(end >= 0, f"{path}:{line}: statement {word} has no ;")
            sections.append((word, line, text[match.start():end]))
            line += text.count("\n", match.start(), end)
            position = end + 1
    return sections


def def_units(sections, path):
    for word, line, body in sections:
        if word == "UNITS":
            words = body.split()
            fail_unless(words[1:4] == ["DISTANCE", "MICRONS", "1000"], f"{path}:{line}: UNITS not understood")
            return float(words[3])
    raise CheckError(f"{path}: no UNITS")


def statements(body, first_line):
    """Statements of a section, split into words, with the line each starts on."""
    line = first_line + 1
    for chunk in body.split(";"):
        words = chunk.replace("(", " ( ").replace(")", " ) ").split()
        start = line + chunk[:len(chunk) - len(chunk.lstrip())].count("\n")
        line += chunk.count("\n")
        if words:
            yield start, words


def read_def(path, sections, design, port, macro_pins):
    """The DEF's shapes on the checked layers. The nets are read twice: once for
    their connections, from which the clock tree is found, and once for their
    wires, which then know whether they belong to a clock net."""
    found = {word: (line, body) for word, line, body in sections}
    for required in ("DESIGN", "VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        fail_unless(required in found, f"{path}: no {required} section")
    readers = {
        "VIAS": read_vias, "NONDEFAULTRULES": read_rules, "COMPONENTS": read_components, "NETS": read_net_headers,
        "BLOCKAGES": read_blockages, "SPECIALNETS": read_special, "FILLS": read_fills,
    }
    ignored = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
               "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "SCANCHAINS", "PINPROPERTIES", "HISTORY", "TECHNOLOGY",
               "PINS", "END"}
    for word, line, body in sections:
        if word in readers:
            readers[word](design, body, line, path)
        elif word not in ignored:
            raise CheckError(f"{path}:{line}: {word} not understood")
    design.tree, design.tree_found, design.strays = clock_tree(design, port, macro_pins)
    for ref in sorted(design.tree | {ref for ref, rule in enumerate(design.net_rules) if rule == design.clock_rule}):
        design.clock[ref] = len(design.clock_names)
        design.clock_names.append(design.net_names[ref])
    read_net_wiring(design, found["NETS"][1], found["NETS"][0], path)
    read_pins(design, found["PINS"][1], found["PINS"][0], path)
    place_cell_shapes(design)


def split_options(words):
    """The '+ KEY values' groups of a DEF statement."""
    options = {}
    key = None
    for word in words:
        if word == "+":
            key = None
        elif key is None:
            key = word
            options.setdefault(key, []).append([])
        else:
            options[key][-1].append(word)
    return options


def read_vias(design, body, first_line, path):
    for line, words in statements(body, first_line):
        if words[0] != "-":
            continue
        name = words[1]
        where = f"{path}:{line}: via {name}"
        options = split_options(words[2:])
        shapes = []
        if "VIARULE" in options:
            known = {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET",
                     "PATTERN"}
            fail_unless(set(options) <= known, f"{where}: {sorted(set(options) - known)} not understood")
            cut_x, cut_y = (float(value) for value in options["CUTSIZE"][0])
            bottom, _, top = options["LAYERS"][0]
            space_x, space_y = (float(value) for value in options["CUTSPACING"][0])
            enclosure = [float(value) for value in options["ENCLOSURE"][0]]
            rows, columns = (int(value) for value in options.get("ROWCOL", [["1", "1"]])[0])
            origin = [float(value) for value in options.get("ORIGIN", [["0", "0"]])[0]]
            offset = [float(value) for value in options.get("OFFSET", [["0", "0", "0", "0"]])[0]]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, grow_x, grow_y, shift_x, shift_y in (
                    (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                    (top, enclosure[2], enclosure[3], offset[2], offset[3])):
                centre_x = origin[0] + shift_x
                centre_y = origin[1] + shift_y
                shapes.append((layer, centre_x - half_x - grow_x, centre_y - half_y - grow_y,
                               centre_x + half_x + grow_x, centre_y + half_y + grow_y))
        else:
            for key, groups in options.items():
                fail_unless(key == "RECT", f"{where}: {key} not understood")
                for group in groups:
                    numbers = [value for value in group if value not in ("(", ")")]
                    shapes.append((numbers[0], *rect_order(*(float(value) for value in numbers[1:5]))))
        for shape in shapes:
            design.layer(shape[0], where)
        design.vias[name] = shapes


def read_rules(design, body, first_line, path):
    for line, words in statements(body, first_line):
        if words[0] != "-":
            continue
        name = words[1]
        rule = {}
        index = 2
        while index < len(words):
            fail_unless(words[index] == "+", f"{path}:{line}: rule {name}: {words[index]} not understood")
            key = words[index + 1]
            if key == "LAYER":
                layer = words[index + 2]
                design.layer(layer, f"{path}:{line}")
                entry = {}
                index += 3
                while index < len(words) and words[index] != "+":
                    fail_unless(words[index] in ("WIDTH", "SPACING", "WIREEXT"),
                                f"{path}:{line}: rule {name} on {layer}: {words[index]} not understood")
                    entry[words[index]] = float(words[index + 1])
                    index += 2
                rule[layer] = entry
            elif key in ("HARDSPACING", "VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise CheckError(f"{path}:{line}: rule {name}: {key} not understood")
        design.rules[name] = rule


def read_components(design, body, first_line, path):
    macros = design.lef.macros
    for line, words in statements(body, first_line):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        fail_unless(master in macros, f"{path}:{line}: cell {master} of {name} is in no LEF")
        place = None
        index = 3
        while index < len(words):
            if words[index] in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
                index += 6
            elif words[index] in ("UNPLACED", "ROUTEHALO", "MASKSHIFT"):
                raise CheckError(f"{path}:{line}: {name}: {words[index]} not understood")
            else:
                index += 1
        fail_unless(place is not None, f"{path}:{line}: {name} has no placement")
        design.components[name] = (len(design.component_names), master, place)
        design.component_names.append(name)


def cell_transform(macro, place):
    """Orientation and shift that take a cell's LEF shapes to the layout."""
    width, height = macro["size"]
    x, y, orient = place
    x1, y1, _, _ = orient_rect(orient, 0, 0, width, height)
    return orient, x - x1, y - y1, macro["origin"]


def place_cell_shapes(design):
    """Pins and obstructions of every placed cell on the checked layers."""
    by_master = {}
    for macro in design.lef.macros.values():
        pins = [(name, shape) for name, pin in macro["pins"].items() for shape in pin["shapes"]
                if shape[0] in design.shapes]
        obs = [shape for shape in macro["obs"] if shape[0] in design.shapes]
        if pins or obs:
            by_master[macro["name"]] = (pins, obs)
    pin_ids = {}
    for name, (index, master, place) in design.components.items():
        entry = by_master.get(master)
        if entry is None:
            continue
        orient, shift_x, shift_y, (origin_x, origin_y) = cell_transform(design.lef.macros[master], place)
        pins, obs = entry
        for pin_name, (layer, x1, y1, x2, y2) in pins:
            owner = design.clock.get(design.pin_nets.get((name, pin_name)), -1)
            pin_id = pin_ids.setdefault(pin_name, len(pin_ids))
            box = orient_rect(orient, x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y)
            design.shapes[layer].add((box[0] + shift_x, box[1] + shift_y, box[2] + shift_x, box[3] + shift_y),
                                     owner, CELL_PIN, index, pin_id)
        for layer, x1, y1, x2, y2 in obs:
            box = orient_rect(orient, x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y)
            design.shapes[layer].add((box[0] + shift_x, box[1] + shift_y, box[2] + shift_x, box[3] + shift_y),
                                     -1, CELL_OBS, index)
    design.pin_names = sorted(pin_ids, key=pin_ids.get)

    # Clock pins on every layer, for pin access
    for ref, owner in design.clock.items():
        for component, pin_name in design.connections[ref]:
            if component == "PIN":
                continue
            _, master, place = design.components[component]
            macro = design.lef.macros[master]
            orient, shift_x, shift_y, (origin_x, origin_y) = cell_transform(macro, place)
            for layer, x1, y1, x2, y2 in macro["pins"][pin_name]["shapes"]:
                box = orient_rect(orient, x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y)
                design.clock_pins.setdefault(owner, []).append(
                    (layer, box[0] + shift_x, box[1] + shift_y, box[2] + shift_x, box[3] + shift_y))


def read_pins(design, body, first_line, path):
    for line, words in statements(body, first_line):
        if words[0] != "-":
            continue
        name = words[1]
        where = f"{path}:{line}: pin {name}"
        ref = len(design.block_pins)
        design.block_pins.append(name)
        net = None
        ports = [{"shapes": [], "place": None}]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                net = words[index + 1]
                index += 2
            elif word == "PORT":
                if ports[-1]["shapes"] or ports[-1]["place"]:
                    ports.append({"shapes": [], "place": None})
                index += 1
            elif word == "LAYER":
                layer = words[index + 1]
                design.layer(layer, where)
                index += 2
                while words[index] != "(":
                    fail_unless(words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"),
                                f"{where}: {words[index]} not understood")
                    index += 2
                x1, y1, x2, y2 = (float(words[index + offset]) for offset in (1, 2, 5, 6))
                ports[-1]["shapes"].append((layer, *rect_order(x1, y1, x2, y2)))
                index += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                ports[-1]["place"] = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
                index += 6
            elif word in ("POLYGON", "VIA", "UNPLACED"):
                raise CheckError(f"{where}: {word} not understood")
            else:
                index += 1
        net_index = design.nets.get(net)
        if net_index is None and net is not None and net not in design.special_names:
            raise CheckError(f"{where}: net {net} is in no NETS or SPECIALNETS statement")
        owner = design.clock.get(net_index, -1)
        for port in ports:
            if not port["shapes"]:
                continue
            fail_unless(port["place"] is not None, f"{where}: shapes but no placement")
            x, y, orient = port["place"]
            for layer, x1, y1, x2, y2 in port["shapes"]:
                box = orient_rect(orient, x1, y1, x2, y2)
                box = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                if owner >= 0:
                    design.clock_pins.setdefault(owner, []).append((layer, *box))
                if layer in design.shapes:
                    design.shapes[layer].add(box, owner, BLOCK_PIN, ref)


def read_rect_statements(design, body, first_line, path, kind, what):
    for line, words in statements(body, first_line):
        if words[0] != "-":
            continue
        if kind == BLOCKAGE and words[1] == "PLACEMENT":
            continue
        fail_unless(words[1] == "LAYER", f"{path}:{line}: {what} {words[1]} not understood")
        layer = words[2]
        design.layer(layer, f"{path}:{line}")
        index = 3
        while index < len(words):
            if words[index] == "RECT":
                x1, y1, x2, y2 = (float(words[index + offset]) for offset in (2, 3, 6, 7))
                if layer in design.shapes:
                    design.shapes[layer].add(rect_order(x1, y1, x2, y2), -1, kind, 0, line)
                index += 9
            elif words[index] == "POLYGON":
                raise CheckError(f"{path}:{line}: {what} POLYGON not understood")
            else:
                index += 1


def read_blockages(design, body, first_line, path):
    read_rect_statements(design, body, first_line, path, BLOCKAGE, "blockage")


def read_fills(design, body, first_line, path):
    read_rect_statements(design, body, first_line, path, FILL, "fill")


def read_special(design, body, first_line, path):
    for line, words in statements(body, first_line):
        if words[0] != "-":
            continue
        ref = len(design.special_names)
        design.special_names.append(words[1])
        where = f"{path}:{line}: special net {words[1]}"
        index = 2
        count = len(words)
        while index < count and words[index] != "+":
            index += 1
        while index < count:
            fail_unless(words[index] == "+", f"{where}: {words[index]} not understood")
            key = words[index + 1]
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 3 if key == "SHIELD" else 2
                while True:
                    index = special_path(design, words, index, ref, where)
                    if index < count and words[index] == "NEW":
                        index += 1
                        continue
                    break
            elif key == "RECT":
                layer = words[index + 2]
                design.layer(layer, where)
                position = index + 3
                if words[position] == "+":
                    position += 3
                x1, y1, x2, y2 = (float(words[position + offset]) for offset in (1, 2, 5, 6))
                if layer in design.shapes:
                    design.shapes[layer].add(rect_order(x1, y1, x2, y2), -1, SPECIAL, ref)
                index = position + 8
            elif key in ("POLYGON", "VIA", "STYLE"):
                raise CheckError(f"{where}: + {key} not understood")
            else:
                index += 2
                while index < count and words[index] != "+":
                    index += 1


def special_path(design, words, index, ref, where):
    layer = words[index]
    design.layer(layer, where)
    width = float(words[index + 1])
    index += 2
    count = len(words)
    while index < count and words[index] == "+" and words[index + 1] in ("SHAPE", "MASK"):
        index += 3
    fail_unless(index < count and words[index] != "+", f"{where}: special wiring not understood")
    last = None
    while index < count and words[index] not in ("NEW", "+"):
        word = words[index]
        if word == "(":
            x = last[0] if words[index + 1] == "*" else float(words[index + 1])
            y = last[1] if words[index + 2] == "*" else float(words[index + 2])
            extension = 0.0
            if words[index + 3] != ")":
                extension = float(words[index + 3])
                index += 1
            fail_unless(words[index + 3] == ")", f"{where}: point not understood")
            index += 4
            point = (x, y, extension)
            if last is not None and layer in design.shapes:
                design.add_segment(layer, last, point, width, -1, SPECIAL, ref, 0, where)
            last = point
        elif word == "MASK":
            index += 2
        else:
            fail_unless(last is not None, f"{where}: via {word} before a point")
            index += 1
            orient = "N"
            if index < count and words[index] in ORIENTS:
                orient = words[index]
                index += 1
            offsets = [(0.0, 0.0)]
            if index < count and words[index] == "DO":
                columns, rows = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = float(words[index + 5]), float(words[index + 6])
                offsets = [(column * step_x, row * step_y) for column in range(columns) for row in range(rows)]
                index += 7
            for offset_x, offset_y in offsets:
                design.add_via(word, orient, last[0] + offset_x, last[1] + offset_y, -1, SPECIAL_VIA, ref, where)
    return index


def net_statements(design, body, first_line, path):
    """Each net with its connections, its rule and the spans of its wiring."""
    skipped = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET", "XTALK", "FREQUENCY",
               "FIXEDBUMP", "PROPERTY"}
    for line, words in statements(body, first_line):
        if words[0] != "-":
            continue
        where = f"{path}:{line}: net {words[1]}"
        connections = []
        index = 2
        count = len(words)
        while index < count and words[index] == "(":
            close = words.index(")", index)
            connections.append((words[index + 1], words[index + 2]))
            index = close + 1
        rule = None
        wiring = []
        while index < count:
            fail_unless(words[index] == "+", f"{where}: {words[index]} not understood")
            key = words[index + 1]
            if key == "NONDEFAULTRULE":
                rule = words[index + 2]
                fail_unless(rule in design.rules, f"{where}: rule {rule} not defined")
                index += 3
            elif key in ("ROUTED", "FIXED", "COVER") or key in skipped:
                start = index + 2
                index = start
                while index < count and words[index] != "+":
                    index += 1
                if key not in skipped:
                    wiring.append((start, index))
            else:
                raise CheckError(f"{where}: + {key} not understood")
        yield where, words, connections, rule, wiring


def read_net_headers(design, body, first_line, path):
    for where, words, connections, rule, wiring in net_statements(design, body, first_line, path):
        ref = len(design.net_names)
        design.net_names.append(words[1])
        design.nets[words[1]] = ref
        design.connections.append(connections)
        design.net_rules.append(rule)
        for connection in connections:
            design.pin_nets[connection] = ref
    fail_unless(design.net_names, f"{path}: no net read")


def read_net_wiring(design, body, first_line, path):
    for ref, (where, words, connections, rule, wiring) in enumerate(net_statements(design, body, first_line, path)):
        owner = design.clock.get(ref, -1)
        for start, end in wiring:
            regular_path(design, words, start, end, rule, owner, ref, where)


def regular_path(design, words, index, end, rule, owner, ref, where):
    while index < end:
        layer = words[index]
        design.layer(layer, where)
        index += 1
        taper = 0
        layer_rule = rule
        if words[index] == "TAPER":
            taper = 1
            layer_rule = None
            index += 1
        elif words[index] == "TAPERRULE":
            taper = 1
            layer_rule = words[index + 1]
            index += 2
        fail_unless(words[index] != "STYLE", f"{where}: STYLE not understood")
        last = None
        while index < end and words[index] != "NEW":
            word = words[index]
            if word == "(":
                x = last[0] if words[index + 1] == "*" else float(words[index + 1])
                y = last[1] if words[index + 2] == "*" else float(words[index + 2])
                width, extension = wire_width(design, layer, layer_rule, where)
                if words[index + 3] != ")":
                    extension = float(words[index + 3])
                    index += 1
                fail_unless(words[index + 3] == ")", f"{where}: point not understood")
                index += 4
                point = (x, y, extension)
                if last is not None and (layer in design.shapes or owner >= 0):
                    design.add_segment(layer, last, point, width, owner, WIRE, ref, taper, where)
                last = point
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                fail_unless(last is not None, f"{where}: RECT before a point")
                dx1, dy1, dx2, dy2 = (float(words[index + offset]) for offset in (2, 3, 4, 5))
                box = rect_order(last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)
                detail = -1
                if owner >= 0:
                    detail = design.add_element("patch (" + ", ".join(microns(value) for value in box) + ")",
                                                owner, PATCH, taper, [(layer, last[0], last[1])],
                                                max(abs(dx1), abs(dx2)) + max(abs(dy1), abs(dy2)))
                if layer in design.shapes:
                    design.shapes[layer].add(box, owner, PATCH, ref, detail, taper)
                index += 7
            elif word == "VIRTUAL":
                last = (float(words[index + 2]), float(words[index + 3]), 0.0)
                index += 5
            else:
                fail_unless(last is not None, f"{where}: via {word} before a point")
                index += 1
                orient = "N"
                if index < end and words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                following = design.other_metal(word, layer, where)
                design.add_via(word, orient, last[0], last[1], owner, VIA, ref, where, (layer, following), taper)
                layer = following
        index += 1


def wire_width(design, layer, rule, where):
    """Width and default end extension of a regular wire under a rule."""
    if rule is None:
        width = design.lef.layers[layer]["width"]
        fail_unless(width is not None, f"{where}: {layer} has no WIDTH in the LEF")
        return width, width / 2
    entry = design.rules[rule].get(layer, {})
    fail_unless("WIDTH" in entry, f"{where}: rule {rule} gives no width on {layer}")
    return entry["WIDTH"], entry.get("WIREEXT", entry["WIDTH"] / 2)


# Clock tree

def clock_tree(design, port, macro_pins):
    """Nets from the clock port to the clock pins of registers and macros,
    through repeaters and clock gates, and what the walk found."""
    macros = design.lef.macros
    root = design.pin_nets.get(("PIN", port))
    fail_unless(root is not None, f"clock port {port} is on no net")
    tree = set()
    found = {"register": 0, "macro": 0, "repeater": 0, "gate": 0}
    strays = []
    frontier = [root]
    while frontier:
        net = frontier.pop()
        if net in tree:
            continue
        tree.add(net)
        for component, pin in design.connections[net]:
            if component == "PIN":
                continue
            master = macros[design.components[component][1]]
            entry = master["pins"].get(pin)
            fail_unless(entry is not None, f"net {design.net_names[net]}: {master['name']} has no pin {pin}")
            if entry["direction"] == "OUTPUT":
                continue
            signals = [(name, value["direction"]) for name, value in master["pins"].items()
                       if value["use"] not in ("POWER", "GROUND")]
            inputs = [name for name, direction in signals if direction == "INPUT"]
            outputs = [name for name, direction in signals if direction == "OUTPUT"]
            if "GCLK" in master["pins"] and entry["use"] == "CLOCK":
                found["gate"] += 1
                following = [design.pin_nets.get((component, "GCLK"))]
            elif master["class"] == "CORE" and len(inputs) == 1 and len(outputs) == 1:
                found["repeater"] += 1
                following = [design.pin_nets.get((component, outputs[0]))]
            elif entry["use"] == "CLOCK":
                found["register"] += 1
                following = []
            elif master["class"] == "BLOCK" and pin in macro_pins:
                found["macro"] += 1
                following = []
            else:
                strays.append(f"{component}/{pin} ({master['name']}) on {design.net_names[net]}")
                following = []
            frontier.extend(net for net in following if net is not None)
    return tree, found, strays


# Pin access

def net_graph(design, members):
    """Points of one clock net's wiring and the wires and vias between them.
    A wire is cut at every point of the net that lies on it, so that a wire
    ending on the side of another joins it."""
    nodes = {}
    for element in members:
        for point in design.elements[element][3]:
            nodes.setdefault(point, len(nodes))
    along_x, along_y = {}, {}
    for (layer, x, y), node in nodes.items():
        along_x.setdefault((layer, y), []).append((x, node))
        along_y.setdefault((layer, x), []).append((y, node))
    for line in (*along_x.values(), *along_y.values()):
        line.sort()
    edges = [[] for _ in nodes]
    cuts = {}
    for element in members:
        _, kind, _, points, _ = design.elements[element]
        if kind == VIA:
            first, second = (nodes[point] for point in points)
            edges[first].append((second, 0.0, element))
            edges[second].append((first, 0.0, element))
        elif kind == WIRE:
            (layer, x1, y1), (_, x2, y2) = points
            if y1 == y2:
                line, low, high = along_x[(layer, y1)], min(x1, x2), max(x1, x2)
            else:
                line, low, high = along_y[(layer, x1)], min(y1, y2), max(y1, y2)
            start = bisect.bisect_left(line, (low, -1))
            stop = bisect.bisect_right(line, (high, len(nodes)))
            chain = line[start:stop]
            cuts[element] = [(position - low, high - position, node) for position, node in chain]
            for (position, node), (following, other) in zip(chain, chain[1:]):
                edges[node].append((other, following - position, element))
                edges[other].append((node, following - position, element))
    return nodes, edges, cuts


def spread(sources, edges):
    """Least distance along the wiring from any source point."""
    distance = dict.fromkeys(sources, 0.0)
    heap = [(0.0, node) for node in sources]
    while heap:
        reached, node = heapq.heappop(heap)
        if reached > distance[node]:
            continue
        for other, length, _ in edges[node]:
            if reached + length < distance.get(other, np.inf):
                distance[other] = reached + length
                heapq.heappush(heap, (reached + length, other))
    return distance


def pin_access(design):
    """Distance of every clock wire, via and patch from the nearest pin of
    its own net, along the net's wiring and to its far end."""
    along_net = np.full(len(design.elements), np.inf)
    members = {}
    for element, entry in enumerate(design.elements):
        members.setdefault(entry[0], []).append(element)
    for owner, group in members.items():
        nodes, edges, cuts = net_graph(design, group)
        pins = design.clock_pins.get(owner, [])
        access = [node for (layer, x, y), node in nodes.items()
                  if any(pin[0] == layer and pin[1] <= x <= pin[3] and pin[2] <= y <= pin[4] for pin in pins)]
        reached = spread(access, edges)
        for element in group:
            _, kind, _, points, reach = design.elements[element]
            if kind == WIRE:
                ends = cuts[element]
            else:
                ends = [(reach, reach, nodes[point]) for point in points]
            along_net[element] = min((reached[node] + max(before, after) for before, after, node in ends
                                      if node in reached), default=np.inf)
    return along_net


# Measurement

def bin_entries(box, grow):
    """Grid bins that each rectangle, grown by grow, covers: (rectangle, bin key)."""
    low_x = np.floor((box[:, 0] - grow) / BIN_SIZE).astype(np.int64) + 2
    high_x = np.floor((box[:, 2] + grow) / BIN_SIZE).astype(np.int64) + 2
    low_y = np.floor((box[:, 1] - grow) / BIN_SIZE).astype(np.int64) + 2
    high_y = np.floor((box[:, 3] + grow) / BIN_SIZE).astype(np.int64) + 2
    across = high_x - low_x + 1
    counts = across * (high_y - low_y + 1)
    shape = np.repeat(np.arange(len(box)), counts)
    local = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    bin_x = low_x[shape] + local % across[shape]
    bin_y = low_y[shape] + local // across[shape]
    return shape, bin_x * 10_000_019 + bin_y


def box_distance(first, second):
    gap_x = np.maximum(0, np.maximum(second[:, 0] - first[:, 2], first[:, 0] - second[:, 2]))
    gap_y = np.maximum(0, np.maximum(second[:, 1] - first[:, 3], first[:, 1] - second[:, 3]))
    return np.hypot(gap_x, gap_y)


def near_pairs(shapes, measured, radius):
    """Pairs of a measured clock shape and a shape of another net closer than
    radius, with their distance."""
    box = shapes["box"]
    other, other_key = bin_entries(box, 0.0)
    order = np.argsort(other_key, kind="stable")
    other, other_key = other[order], other_key[order]
    clock, clock_key = bin_entries(box[measured], radius)
    clock = measured[clock]
    low = np.searchsorted(other_key, clock_key, "left")
    counts = np.searchsorted(other_key, clock_key, "right") - low
    first = np.repeat(clock, counts)
    position = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts) + np.repeat(low, counts)
    second = other[position]
    keep = shapes["owner"][second] != shapes["owner"][first]
    first, second = first[keep], second[keep]
    distance = box_distance(box[first], box[second])
    keep = distance < radius
    first, second, distance = first[keep], second[keep], distance[keep]
    unique = np.unique(first.astype(np.int64) * len(box) + second, return_index=True)[1]
    return first[unique], second[unique], distance[unique]


def subtract(box, hole):
    """Parts of a rectangle outside another, as rectangles."""
    x1, y1, x2, y2 = box
    h1, g1, h2, g2 = max(hole[0], x1), max(hole[1], y1), min(hole[2], x2), min(hole[3], y2)
    if h1 >= h2 or g1 >= g2:
        return [box]
    parts = [(x1, y1, h1, y2), (h2, y1, x2, y2), (h1, y1, h2, g1), (h1, g2, h2, y2)]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def obstruction_distance(shapes, clock, obstruction, spacing):
    """Distance from a clock shape to a cell obstruction, leaving out the part
    of it within spacing of the pins of the same cell that the clock net
    enters, since the kit draws macro obstructions over their pins."""
    box = shapes["box"]
    cell = shapes["ref"][obstruction]
    pins = shapes["pins_by_cell"].get((int(cell), int(shapes["owner"][clock])), [])
    clock_box = box[clock]
    entered = [pin for pin in pins if pin[0] <= clock_box[2] and clock_box[0] <= pin[2]
               and pin[1] <= clock_box[3] and clock_box[1] <= pin[3]]
    parts = [tuple(box[obstruction])]
    for pin in entered:
        grown = (pin[0] - spacing, pin[1] - spacing, pin[2] + spacing, pin[3] + spacing)
        parts = [piece for part in parts for piece in subtract(part, grown)]
    if not parts:
        return None
    distance = box_distance(np.array([clock_box] * len(parts)), np.array(parts))
    return float(distance.min())


def describe(design, shapes, index):
    kind = int(shapes["kind"][index])
    ref = int(shapes["ref"][index])
    if kind in (WIRE, VIA, PATCH):
        name = {WIRE: "wire", VIA: "via", PATCH: "patch"}[kind]
        return f"{name} of net {design.net_names[ref]}"
    if kind in (SPECIAL, SPECIAL_VIA):
        name = "wire" if kind == SPECIAL else "via"
        return f"supply {name} of {design.special_names[ref]}"
    if kind == BLOCK_PIN:
        return f"block pin {design.block_pins[ref]}"
    if kind in (CELL_PIN, CELL_OBS):
        component = design.component_names[ref]
        master = design.components[component][1]
        if kind == CELL_PIN:
            return f"pin {design.pin_names[shapes['detail'][index]]} of {component} ({master})"
        return f"obstruction of {component} ({master})"
    name = "routing blockage" if kind == BLOCKAGE else "fill"
    return f"{name} of line {shapes['detail'][index]}"


def nearest_point(box, other):
    """Point of box nearest to other, in the middle of their overlap where
    they overlap along an axis."""
    x = min(max((max(box[0], other[0]) + min(box[2], other[2])) / 2, box[0]), box[2])
    y = min(max((max(box[1], other[1]) + min(box[3], other[3])) / 2, box[1]), box[3])
    return f"({microns(x)}, {microns(y)})"


def taper_note(shapes, shape, along_net):
    if not shapes["taper"][shape]:
        return ""
    distance = along_net[shapes["detail"][shape]]
    if not np.isfinite(distance):
        return ", marked TAPER and joined to no pin,"
    return f", marked TAPER {microns(distance)} um from a pin along the net,"


def measure_layer(design, layer, width_rule, spacing_rule, along_net, reach):
    """Least width and spacing of the clock shapes on one layer, the shapes
    under the rule at pin access and the faults."""
    shapes = design.shapes[layer].arrays()
    box = shapes["box"]
    owner = shapes["owner"]
    kind = shapes["kind"]
    clock = np.nonzero((owner >= 0) & np.isin(kind, (WIRE, VIA, PATCH)))[0]
    result = {"segments": int(np.sum(kind[clock] == WIRE)), "vias": int(np.sum(kind[clock] == VIA)),
              "tapered": int(np.sum((kind[clock] == WIRE) & (shapes["taper"][clock] == 1))),
              "patches": int(np.sum(kind[clock] == PATCH)), "width": None, "spacing": None,
              "narrow": [], "close": [], "access": set(), "beyond_stub": set(), "narrow_count": 0,
              "close_count": 0}

    def at_pin(shape):
        distance = along_net[shapes["detail"][shape]]
        if shapes["taper"][shape] and distance <= reach + 1e-6:
            result["access"].add(int(shape))
            if distance > PIN_STUB_REACH * design.lef.dbu + 1e-6:
                result["beyond_stub"].add(int(shape))
            return True
        return False

    def line_of(shape, text):
        return (design.clock_names[owner[shape]], box[shape, 0], box[shape, 1], text)

    wires = clock[kind[clock] == WIRE]
    if len(wires):
        extent_x = box[wires, 2] - box[wires, 0]
        extent_y = box[wires, 3] - box[wires, 1]
        width = np.where(shapes["horizontal"][wires], extent_y, extent_x)
        result["width"] = float(width.min())
        if width_rule is not None:
            narrow = np.nonzero(width < width_rule - 1e-6)[0]
            result["narrow_count"] = len(narrow)
            for index in narrow:
                shape = wires[index]
                if at_pin(shape):
                    continue
                result["narrow"].append(line_of(
                    shape, f"FAIL width {layer}: net {design.clock_names[owner[shape]]} "
                    f"{design.details[shapes['detail'][shape]]}{taper_note(shapes, shape, along_net)} is "
                    f"{microns(width[index])} um wide, under the rule's {microns(width_rule)} um"))

    if spacing_rule is None or not len(clock):
        return result
    pins_by_cell = {}
    for pin in np.nonzero((kind == CELL_PIN) & (owner >= 0))[0]:
        pins_by_cell.setdefault((int(shapes["ref"][pin]), int(owner[pin])), []).append(tuple(box[pin]))
    shapes["pins_by_cell"] = pins_by_cell
    first, second, distance = near_pairs(shapes, clock, spacing_rule * SEARCH_SPACINGS)
    for index in np.nonzero(kind[second] == CELL_OBS)[0]:
        value = obstruction_distance(shapes, first[index], second[index], spacing_rule)
        distance[index] = np.inf if value is None else value
    if len(distance) and np.isfinite(distance).any():
        result["spacing"] = float(distance[np.isfinite(distance)].min())
    close = distance < spacing_rule - 1e-6
    worst = {}
    for shape, other, value in zip(first[close], second[close], distance[close]):
        if shape not in worst or value < worst[shape][1]:
            worst[shape] = (other, value)
    result["close_count"] = len(worst)
    for shape, (other, value) in worst.items():
        if at_pin(shape):
            continue
        result["close"].append(line_of(
            shape, f"FAIL spacing {layer} at {nearest_point(box[shape], box[other])}: net "
            f"{design.clock_names[owner[shape]]} {design.details[shapes['detail'][shape]]}"
            f"{taper_note(shapes, shape, along_net)} is {microns(value)} um from the "
            f"{describe(design, shapes, other)}, under the rule's {microns(spacing_rule)} um"))
    return result


# Settings and rule

def read_settings(path):
    """The rule's name and its layer factors from the route settings."""
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"settings {path} can't be read: {error}") from None
    values = {}
    for name in ("clock_ndr_name", "clock_ndr_spacing", "clock_ndr_width", "macro_clock_pins"):
        match = re.search(r"^\s*set\s+" + name + r"\s+(\{[^}]*\}|\S+)", text, re.M)
        fail_unless(match is not None, f"{path}: no {name}")
        values[name] = match.group(1).strip("{}").split()
    return values


def layer_factors(words, routing, what):
    """Layer factors from pairs such as 'M2:M7 *2'."""
    factors = {}
    fail_unless(len(words) % 2 == 0, f"{what} {' '.join(words)} not understood")
    for span, value in zip(words[::2], words[1::2]):
        fail_unless(value.startswith("*"), f"{what} {span} {value}: only factors of the layer's own are measured")
        first, _, last = span.partition(":")
        last = last or first
        fail_unless(first in routing and last in routing, f"{what}: layers {span} not in the technology LEF")
        for layer in routing[routing.index(first):routing.index(last) + 1]:
            factors[layer] = float(value[1:])
    return factors


def check_rule(design, name, width_factors, spacing_factors):
    """The DEF's rule against the settings and the LEF; returns the faults."""
    rule = design.rules.get(name)
    if rule is None:
        return [f"FAIL rule: the DEF has no NONDEFAULTRULE {name}"]
    faults = []
    for layer in sorted(set(width_factors) | set(spacing_factors), key=design.lef.routing.index):
        entry = rule.get(layer, {})
        info = design.lef.layers[layer]
        for key, factors, base in (("WIDTH", width_factors, info["width"]),
                                   ("SPACING", spacing_factors, info["spacing"])):
            if layer not in factors:
                continue
            fail_unless(base is not None, f"{layer} has no {key} in the technology LEF")
            wanted = factors[layer] * base
            if abs(entry.get(key, 0.0) - wanted) > 1e-6:
                given = microns(entry[key]) + " um" if key in entry else "none"
                faults.append(f"FAIL rule {name}: {layer} {key.lower()} is {given}, "
                              f"not {factors[layer]:g} times the LEF's {microns(base)} um")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--settings", required=True, help="route settings that set the clock rule")
    parser.add_argument("--clock-port", required=True)
    parser.add_argument("--report", help="file for every FAIL line")
    args = parser.parse_args()
    started = time.time()
    faults = []
    try:
        settings = read_settings(args.settings)
        rule_name = settings["clock_ndr_name"][0]
        sections = def_sections(args.def_file)
        lef = Lef(def_units(sections, args.def_file))
        for path in [args.tech_lef] + args.lef:
            lef.read(path)
        width_factors = layer_factors(settings["clock_ndr_width"], lef.routing, "clock_ndr_width")
        spacing_factors = layer_factors(settings["clock_ndr_spacing"], lef.routing, "clock_ndr_spacing")
        layers = sorted(set(width_factors) | set(spacing_factors), key=lef.routing.index)
        design = Design(lef, layers, rule_name)
        read_def(args.def_file, sections, design, args.clock_port, set(settings["macro_clock_pins"]))
        print(f"read {args.def_file}: {len(design.component_names)} cells, {len(design.net_names)} nets, "
              f"{design.net_rules.count(rule_name)} with rule {rule_name} ({time.time() - started:.0f} s)")

        # Rule and tree
        faults += check_rule(design, rule_name, width_factors, spacing_factors)
        tree, found, strays = design.tree, design.tree_found, design.strays
        print(f"tree: {len(tree)} nets from port {args.clock_port} through {found['repeater']} repeaters and "
              f"{found['gate']} clock gates to {found['register']} register and {found['macro']} macro clock pins")
        for stray in sorted(strays):
            faults.append(f"FAIL tree: {stray} is no clock pin, repeater or clock gate input")
        for net in sorted(design.net_names[index] for index in tree if design.net_rules[index] != rule_name):
            faults.append(f"FAIL tree: clock net {net} carries no NONDEFAULTRULE {rule_name}")
        for net in sorted(design.net_names[index] for index in design.clock if index not in tree):
            faults.append(f"FAIL tree: net {net} carries {rule_name} but is not in the clock tree")

        # Width and spacing by layer
        along_net = pin_access(design)
        reach = PIN_ACCESS_REACH * lef.dbu
        print("layer  segments  TAPER   vias  patches  least width   rule  least spacing   rule  "
              "narrow  too close  pin access  faults")
        measured = {}
        for layer in layers:
            info = lef.layers[layer]
            width_rule = width_factors[layer] * info["width"] if layer in width_factors else None
            spacing_rule = spacing_factors[layer] * info["spacing"] if layer in spacing_factors else None
            result = measure_layer(design, layer, width_rule, spacing_rule, along_net, reach)
            measured[layer] = result
            least_width = "-" if result["width"] is None else microns(result["width"])
            least_spacing = "-" if result["spacing"] is None else microns(result["spacing"])
            if result["spacing"] is None and spacing_rule is not None:
                least_spacing = "> " + microns(spacing_rule * SEARCH_SPACINGS)
            print(f"{layer:<6} {result['segments']:>8} {result['tapered']:>6} {result['vias']:>6} "
                  f"{result['patches']:>8} {least_width:>12} {'-' if width_rule is None else microns(width_rule):>6} "
                  f"{least_spacing:>14} {'-' if spacing_rule is None else microns(spacing_rule):>6} "
                  f"{result['narrow_count']:>7} {result['close_count']:>10} {len(result['access']):>11} "
                  f"{len(result['narrow']) + len(result['close']):>7}")
        access = {layer: len(measured[layer]["access"]) for layer in layers if measured[layer]["access"]}
        print(f"pin access: {sum(access.values())} shapes marked TAPER within {PIN_ACCESS_REACH} um of a pin of "
              f"their own net along the net, listed and not failed (" +
              (", ".join(f"{layer} {count}" for layer, count in access.items()) or "none") + ")")
        beyond = {layer: len(measured[layer]["beyond_stub"]) for layer in layers if measured[layer]["beyond_stub"]}
        print(f"  of which {sum(beyond.values())} lie beyond the access stub of {PIN_STUB_REACH} um (" +
              (", ".join(f"{layer} {count}" for layer, count in beyond.items()) or "none") + ")")
        print("  reason: a TAPER segment of a DEF keeps the default rule, and the router's detailed-route report "
              "states that it writes wire that can't keep the non-default rule near pins as taper")
    except (CheckError, IndexError, ValueError, KeyError) as error:
        reason = error if isinstance(error, CheckError) else f"input not understood ({type(error).__name__} {error})"
        print(f"FAIL check can't run: {reason}")
        print("check_clock_rule: FAIL")
        return 1

    listed = list(faults)
    for layer in layers:
        for key in ("narrow", "close"):
            listed += [line for _, _, _, line in sorted(measured[layer][key])]
    if args.report:
        with open(args.report, "w", encoding="utf-8") as handle:
            handle.write("".join(line + "\n" for line in listed))
    for line in faults:
        print(line)
    for layer in layers:
        for key in ("narrow", "close"):
            lines = sorted(measured[layer][key])
            for _, _, _, line in lines[:SHOWN_FAILS]:
                print(line)
            if len(lines) > SHOWN_FAILS:
                print(f"... {len(lines) - SHOWN_FAILS} more on {layer}" +
                      (f", all in {args.report}" if args.report else ""))
    print(f"time {time.time() - started:.0f} s")
    if listed:
        print(f"check_clock_rule: FAIL, {len(listed)} faults")
        return 1
    print("check_clock_rule: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
