#!/usr/bin/env python3
"""Placed design against the floorplan and scan targets."""

import os
import re
import shutil
import subprocess
import sys

SETTINGS_DUMP = r"""
proc set_thread_count {args} {}
source [lindex $argv 0]
foreach name [lsort [info globals]] {
  if {[string match tcl* $name] || $name in {argv argv0 argc env auto_path errorInfo errorCode}} { continue }
  if {[array exists ::$name]} {
    puts "$name\t[string map {\n { }} [array get ::$name]]"
  } else {
    puts "$name\t[string map {\n { }} [set ::$name]]"
  }
}
"""

# A pin faces a logic channel when no macro lies this close in front of it
PIN_FACE_CLEARANCE = 5.0
ROW_HEIGHT = 0.27
# A port is over a macro when one lies this close to its edge, across from it
EDGE_REACH = 10.0


class CheckError(Exception):
    pass


def read_settings(path):
    tclsh = shutil.which("tclsh")
    if tclsh is None:
        raise CheckError("tclsh not found")
    result = subprocess.run([tclsh, "/dev/stdin", path], input=SETTINGS_DUMP,
                            capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise CheckError(f"settings unreadable: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_words(text):
    return re.findall(r"\{([^{}]*)\}|(\S+)", text)


def tcl_list(text):
    return [braced or bare for braced, bare in tcl_words(text)]


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"missing LEF {path}")
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": None, "class": None, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and master["class"] is None:
                    master["class"] = words[1]
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "rects": []}
                    master["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] == "RECT":
                    pin["rects"].append(tuple(float(word) for word in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in master["pins"]:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
    return masters


def def_statements(path):
    """Yield (section, statement) for every statement of every section."""
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                    section = words[0]
                    continue
                yield None, stripped.rstrip(";").strip()
                continue
            if stripped.startswith("END " + section):
                section = None
                buffer = []
                continue
            buffer.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(buffer).rstrip(";").strip()
                buffer = []


def read_def(path):
    if not os.path.exists(path):
        raise CheckError(f"missing DEF {path}")
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "blockages": [], "special_layers": set(), "sections": set()}
    component_pattern = re.compile(
        r"^- (\S+) (\S+)(?: \+ SOURCE \S+)?(?: \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?"
        r"(?: \+ HALO (\d+) (\d+) (\d+) (\d+))?$")
    for section, text in def_statements(path):
        if section is not None:
            design["sections"].add(section)
        words = text.split()
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", text)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] == "ROW":
                x, y = int(words[3]), int(words[4])
                count, step = int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
        elif section == "COMPONENTS":
            match = component_pattern.match(text)
            if not match:
                raise CheckError(f"unparsed component: {text[:120]}")
            name, master, status, x, y, orient = match.group(1, 2, 3, 4, 5, 6)
            halo = match.group(7, 8, 9, 10)
            design["components"][name] = {
                "master": master, "status": status, "x": int(x or 0), "y": int(y or 0), "orient": orient,
                "halo": tuple(int(value) for value in halo) if halo[0] is not None else None}
        elif section == "PINS":
            name = words[1]
            use = re.search(r"\+ USE (\S+)", text)
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not layers or not place:
                raise CheckError(f"pin {name} is not placed")
            px, py = int(place.group(1)), int(place.group(2))
            shapes = [(layer, px + int(x1), py + int(y1), px + int(x2), py + int(y2))
                      for layer, x1, y1, x2, y2 in layers]
            design["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
        elif section == "NETS":
            name = words[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            routed = re.findall(r"(?:ROUTED|NEW) (\S+)", text)
            design["nets"][name] = {"connections": connections, "layers": set(routed)}
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", text))
        elif section == "BLOCKAGES":
            design["blockages"].append(text)
    for required in ("COMPONENTS", "PINS", "NETS"):
        if required not in design["sections"]:
            raise CheckError(f"{path} has no {required} section")
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise CheckError(f"{path} lacks units, die area or rows")
    return design


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"unknown layer {name}")
    return int(match.group(1))


def macro_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"] / units, component["y"] / units
    return (x, y, x + width, y + height)


def pin_side(component, masters):
    """World side of the macro edge that holds its signal pins."""
    master = masters[component["master"]]
    width, _ = master["size"]
    centres = [(rect[0] + rect[2]) / 2 for pin in master["pins"].values()
               if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    if not centres:
        raise CheckError(f"{component['master']} has no pin shapes")
    left = sum(centres) / len(centres) < width / 2
    sides = {"N": ("west", "east"), "FN": ("east", "west"), "S": ("east", "west"), "FS": ("west", "east")}
    if component["orient"] not in sides:
        raise CheckError(f"macro orientation {component['orient']} is not planned for")
    return sides[component["orient"]][0 if left else 1]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def lane_of(name):
    match = re.search(r"lane[^0-9/.]*?(\d+)", name)
    return int(match.group(1)) if match else None


def main(argv):
    if len(argv) not in (3, 4):
        print("usage: check_floorplan.py PLACED.def SETTINGS.tcl [FLOORPLAN.def]")
        return 2
    placed_path, settings_path = argv[1], argv[2]
    floorplan_path = argv[3] if len(argv) == 4 else os.path.join(os.path.dirname(placed_path), "floorplan.def")
    results = []

    def check(name, ok, detail):
        results.append((name, ok, detail))

    try:
        settings = read_settings(settings_path)
        masters = read_lefs(tcl_list(settings["cell_lefs"]) + tcl_list(settings["macro_lefs"]))
        design = read_def(placed_path)
        start = read_def(floorplan_path)
    except (CheckError, KeyError, OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    units = design["units"]
    components = design["components"]
    for component in components.values():
        if component["master"] not in masters:
            print(f"FAIL inputs: no LEF for {component['master']}")
            print("0 passed, 1 failed")
            return 1
    unplaced = [name for name, component in components.items() if component["status"] is None]
    check("placed", not unplaced, f"{len(unplaced)} unplaced, such as {unplaced[0]}" if unplaced
          else f"{len(components)} instances placed")
    coef_master = settings["coef_master"]
    vector_master = settings["vector_master"]
    tap_master = settings["tap_master"]
    macros = {name: component for name, component in components.items()
              if component["master"] in (coef_master, vector_master)}
    blocks = [name for name, component in components.items()
              if masters[component["master"]]["class"] == "BLOCK"]
    core = (min(row[0] for row in design["rows"]) / units, min(row[1] for row in design["rows"]) / units,
            max(row[2] for row in design["rows"]) / units,
            (max(row[1] for row in design["rows"]) / units) + 0.27)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    die = tuple(value / units for value in design["die"])

    # Settings
    target = float(settings["core_utilization"]) * 100
    check("utilization setting", abs(target - 62) <= 1, f"{target:.1f} %")
    aspect_setting = float(settings["core_aspect"])
    check("aspect setting", abs(aspect_setting - 1.6) < 1e-9, f"{aspect_setting}")

    # Outline
    aspect = core_width / core_height
    # The core height moves in 2.16 um steps, which can shift the ratio by up to 1.5%
    check("outline", abs(aspect - 1.6) <= 0.025 and core_width > core_height,
          f"core {core_width:.2f} x {core_height:.2f} um, {aspect:.3f}:1, long side west-east")

    # Starting utilization, from the floorplan's netlist
    start_units = start["units"]
    start_rows = start["rows"]
    start_core = ((max(r[2] for r in start_rows) - min(r[0] for r in start_rows)) / start_units) * \
                 ((max(r[1] for r in start_rows) - min(r[1] for r in start_rows)) / start_units + 0.27)
    start_area = 0.0
    for component in start["components"].values():
        if component["master"] == tap_master:
            continue
        width, height = masters[component["master"]]["size"]
        start_area += width * height
    starting = 100 * start_area / start_core
    check("starting utilization", abs(starting - target) <= 1.0,
          f"{starting:.2f} % (target {target:.0f} % within a point)")
    spare_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                     for name, c in components.items() if name.startswith("spare_"))
    with_spares = 100 * (start_area + spare_area) / start_core
    check("utilization with spares", spare_area > 0 and abs(with_spares - target) <= 1.0,
          f"{with_spares:.2f} % with {spare_area:.1f} um2 of spare cells (target {target:.0f} % within a point)")
    placed_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                      for c in components.values())
    print(f"note: placed utilization {100 * placed_area / (core_width * core_height):.2f} % "
          f"with taps, scan flops and placement buffers")

    # Macros
    lanes = sum(1 for c in macros.values() if c["master"] == vector_master)
    check("macro count", len(macros) == 36 and len(blocks) == len(macros) and lanes == 4,
          f"{len(macros)} macros in {lanes} lanes, {len(blocks)} blocks")
    scale = core_width / (float(settings["parser_strip"]) + lanes * float(settings["lane_strip"])
                          + float(settings["packer_strip"]))
    lane_origin = core[0] + float(settings["parser_strip"]) * scale
    lane_width = float(settings["lane_strip"]) * scale
    boxes = {name: macro_box(component, masters, units) for name, component in macros.items()}
    orientation_faults = []
    facing_faults = []
    halo_faults = []
    for name, component in sorted(macros.items()):
        box = boxes[name]
        centre = (box[0] + box[2]) / 2
        strip = int((centre - lane_origin) // lane_width)
        if lane_of(name) != strip:
            orientation_faults.append(f"{name} stands in lane strip {strip}")
        if component["master"] == vector_master:
            planned = settings["vector_orientation"]
            planned_halo = float(settings["vector_halo"])
        else:
            west = centre < lane_origin + (strip + 0.5) * lane_width
            planned = settings["west_stack_orientation" if west else "east_stack_orientation"]
            planned_halo = float(settings["macro_halo"])
        if component["orient"] != planned:
            orientation_faults.append(f"{name} is {component['orient']}, planned {planned}")
        if component["status"] != "FIXED":
            orientation_faults.append(f"{name} is {component['status']}, not FIXED")
        side = pin_side(component, masters)
        if side == "east":
            front = (box[2], box[1], box[2] + PIN_FACE_CLEARANCE, box[3])
        else:
            front = (box[0] - PIN_FACE_CLEARANCE, box[1], box[0], box[3])
        blocked = [other for other in macros if other != name and overlaps(front, boxes[other])]
        if blocked or front[0] < core[0] or front[2] > core[2]:
            facing_faults.append(f"{name} pins face {side} onto {blocked[0] if blocked else 'the core edge'}")
        halo = component["halo"]
        if halo is None:
            halo_faults.append(f"{name} has no halo")
        elif any(abs(value / units - planned_halo) > 1e-6 for value in halo):
            halo_faults.append(f"{name} halo {' '.join(str(value / units) for value in halo)},"
                               f" planned {planned_halo} on each side")
        # What the rows keep: no row piece within the planned halo of the macro
        keep = (box[0] - planned_halo, box[1] - planned_halo, box[2] + planned_halo, box[3] + planned_halo)
        for x1, y, x2 in design["rows"]:
            row = (x1 / units, y / units, x2 / units, y / units + ROW_HEIGHT)
            if overlaps(row, (keep[0] + 1e-6, keep[1] + 1e-6, keep[2] - 1e-6, keep[3] - 1e-6)):
                gap = max(box[0] - row[2], row[0] - box[2], box[1] - row[3], row[1] - box[3])
                halo_faults.append(f"{name}: the row at ({row[0]:.3f}, {row[1]:.3f}) to {row[2]:.3f} um"
                                   f" stands {gap:.3f} um from it, inside its {planned_halo} um keep-out")
                break
    check("macro orientation", not orientation_faults, "; ".join(orientation_faults[:4]) or
          f"west stacks {settings['west_stack_orientation']}, east stacks {settings['east_stack_orientation']}")
    check("macro pins face channels", not facing_faults, "; ".join(facing_faults[:4]) or
          f"{len(macros)} macros with a clear channel in front of their pins")
    check("keep-outs", not halo_faults, "; ".join(halo_faults[:4]) or
          f"{len(macros)} halos, no row piece inside one, {len(design['blockages'])} placement blockages")

    # Pins
    edges = {}
    words = tcl_list(settings["pin_edges"])
    for edge, pattern in zip(words[0::2], words[1::2]):
        edges[edge] = re.compile(pattern)
    pin_faults = []
    signal_layers = set()
    supply_layers = set()
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers.update(shape[0] for shape in pin["shapes"])
            continue
        planned = [edge for edge, pattern in edges.items() if pattern.search(name)]
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            signal_layers.add(layer)
            sides = {"west": x1 / units <= die[0], "east": x2 / units >= die[2],
                     "south": y1 / units <= die[1], "north": y2 / units >= die[3]}
            actual = [edge for edge, touching in sides.items() if touching]
            if len(planned) != 1 or planned[0] not in actual:
                pin_faults.append(f"{name} on {actual}, planned {planned}")
                continue
            edge = planned[0]
            for macro, box in boxes.items():
                if edge in ("north", "south"):
                    near = box[3] >= core[3] - EDGE_REACH if edge == "north" else box[1] <= core[1] + EDGE_REACH
                    across = box[0] < x2 / units and x1 / units < box[2]
                else:
                    near = box[2] >= core[2] - EDGE_REACH if edge == "east" else box[0] <= core[0] + EDGE_REACH
                    across = box[1] < y2 / units and y1 / units < box[3]
                if near and across:
                    pin_faults.append(f"{name} over {macro}")
    clock = design["pins"].get("clk")
    clock_lane = int(settings["clock_pin_lane"])
    if clock is None:
        pin_faults.append("no clk pin")
    else:
        clock_x = (clock["shapes"][0][1] + clock["shapes"][0][3]) / 2 / units
        lane_left = lane_origin + clock_lane * lane_width
        if not lane_left < clock_x < lane_left + lane_width:
            pin_faults.append(f"clk at x {clock_x:.2f} is not over lane {clock_lane}")
    check("pins", not pin_faults, "; ".join(pin_faults[:4]) or
          f"{len(design['pins'])} pins on their planned edges, none over a macro")

    # Layers
    layer_faults = []
    low, high = layer_number(settings["signal_layer_min"]), layer_number(settings["signal_layer_max"])
    clock_low, clock_high = layer_number(settings["clock_layer_min"]), layer_number(settings["clock_layer_max"])
    if low < 1 or high > 7 or clock_low < 1 or clock_high > 7:
        layer_faults.append(f"settings allow M{low}-M{high}, clock M{clock_low}-M{clock_high}")
    for layer in signal_layers:
        if layer_number(layer) > 7:
            layer_faults.append(f"signal pin on {layer}")
    for name, net in design["nets"].items():
        for layer in net["layers"]:
            if layer_number(layer) > 7:
                layer_faults.append(f"net {name} on {layer}")
    if supply_layers != {"M9"}:
        layer_faults.append(f"supply pins on {sorted(supply_layers)}")
    if not {"M8", "M9"} <= design["special_layers"]:
        layer_faults.append("no M8/M9 supply mesh")
    check("routing layers", not layer_faults, "; ".join(layer_faults[:4]) or
          f"signals M{low}-M{high}, clock M{clock_low}-M{clock_high}, supply pins on M9")

    # Taps
    reach = float(settings["tap_reach"]) * units
    taps_at_edge = {}
    for component in components.values():
        if component["master"] == tap_master:
            width, height = masters[tap_master]["size"]
            centre = component["x"] + width * units / 2
            taps_at_edge.setdefault(component["y"], []).append(centre)
            taps_at_edge.setdefault(component["y"] + round(height * units), []).append(centre)
    row_height = round(0.27 * units)
    untapped = 0
    for x1, y, x2 in design["rows"]:
        for edge in (y, y + row_height):
            taps = sorted(taps_at_edge.get(edge, []))
            previous = x1 - reach
            ok = True
            for tap in taps:
                if tap < x1 - reach or tap > x2 + reach:
                    continue
                if tap - previous > 2 * reach:
                    ok = False
                previous = tap
            if not ok or x2 - previous > reach:
                untapped += 1
                break
    check("taps", untapped == 0, f"{len(design['rows'])} rows, {untapped} with a well out of reach")

    # Scan chains
    net_of = {}
    for net_name, net in design["nets"].items():
        for owner, pin in net["connections"]:
            net_of[(owner, pin)] = net_name
    pin_net = {}
    for net_name, net in design["nets"].items():
        for owner, pin in net["connections"]:
            if owner == "PIN":
                pin_net[pin] = net_name

    def direction(owner, pin):
        return masters[components[owner]["master"]]["pins"].get(pin, {}).get("direction")

    def driver(net_name):
        for owner, pin in design["nets"][net_name]["connections"]:
            if owner == "PIN":
                if design["pins"].get(pin) is not None and pin.startswith(settings["scan_in_port"] + "["):
                    return ("PIN", pin)
                continue
            if owner in components and direction(owner, pin) == "OUTPUT":
                return (owner, pin)
        return None

    def single_input(owner):
        pins = masters[components[owner]["master"]]["pins"]
        inputs = [p for p, d in pins.items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
        outputs = [p for p, d in pins.items() if d["direction"] == "OUTPUT" and d["use"] == "SIGNAL"]
        return inputs[0] if len(inputs) == 1 and len(outputs) == 1 else None

    # Spare flops are kept off the chains, and the spare cells' own check holds them
    def is_scan(owner):
        return components[owner]["master"].startswith("SDFH") and not owner.startswith("spare_")

    scan_flops = {name for name in components if is_scan(name)}
    plain_flops = [name for name, c in components.items()
                   if re.match(r"(DFF|DHL|DLL|ASYNC_DFF|SDFL)", c["master"])]
    chain_count = int(settings["scan_chain_count"])
    scan_in, scan_out = settings["scan_in_port"], settings["scan_out_port"]

    # Reset synchronizer's first stage, through buffers from the reset port
    first_stage = set()
    frontier = [pin_net.get(settings["reset_port"])]
    for _ in range(8):
        following = []
        for net_name in frontier:
            if net_name is None:
                continue
            for owner, pin in design["nets"][net_name]["connections"]:
                if owner == "PIN" or direction(owner, pin) != "INPUT":
                    continue
                if is_scan(owner) and pin == "D":
                    first_stage.add(owner)
                elif single_input(owner) == pin:
                    out = [p for p, d in masters[components[owner]["master"]]["pins"].items()
                           if d["direction"] == "OUTPUT"][0]
                    following.append(net_of.get((owner, out)))
        frontier = following

    chain_faults = []
    lengths = []
    seen = set()
    for chain in range(chain_count):
        out_net = pin_net.get(f"{scan_out}[{chain}]")
        if out_net is None:
            chain_faults.append(f"{scan_out}[{chain}] has no net")
            continue
        flops = []
        source = driver(out_net)
        steps = 0
        while source is not None and source[0] != "PIN" and steps < 100000:
            steps += 1
            owner = source[0]
            if is_scan(owner):
                flops.append(owner)
                source = driver(net_of.get((owner, "SI"), "")) if (owner, "SI") in net_of else None
            elif single_input(owner):
                source = driver(net_of.get((owner, single_input(owner))))
            else:
                source = None
        if source is None or source[1] != f"{scan_in}[{chain}]":
            chain_faults.append(f"chain {chain} does not trace back to {scan_in}[{chain}]")
        if flops and flops[0] in first_stage:
            chain_faults.append(f"chain {chain} ends on the synchronizer's first stage {flops[0]}")
        repeated = seen.intersection(flops)
        if repeated or len(set(flops)) != len(flops):
            chain_faults.append(f"chain {chain} repeats flops")
        seen.update(flops)
        lengths.append(len(flops))
    if len(seen) != len(scan_flops):
        chain_faults.append(f"{len(scan_flops) - len(seen)} scan flops in no chain")
    if plain_flops:
        chain_faults.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    if not first_stage:
        chain_faults.append("no synchronizer flop found behind the reset port")
    if lengths and max(lengths) - min(lengths) > 10:
        chain_faults.append(f"lengths {min(lengths)} to {max(lengths)}")
    check("scan chains", not chain_faults and len(lengths) == chain_count == 16,
          "; ".join(chain_faults[:4]) or
          f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {len(seen)} flops")

    failed = 0
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += 0 if ok else 1
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
