#!/usr/bin/env python3
"""Spare-cell clusters of a placed or routed DEF against the spare rules of the layout settings."""

import argparse
import csv
import math
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

import numpy as np

SETTINGS_DUMP = r"""
proc set_thread_count {args} {}
source [lindex $argv 0]
foreach name [lrange $argv 1 end] {
  if {[info exists ::$name]} {
    puts "$name\t[string map {\n { } \t { }} [set ::$name]]"
  }
}
"""
SETTINGS_NAMES = ("spare_vt", "spare_mix", "spare_tie_high", "spare_tie_low", "spare_reach",
                  "spare_cluster_width", "cell_lefs", "macro_lefs", "scan_enable_port", "scan_in_port")

# Cluster bound in y (um), the x bound being twice spare_cluster_width
CLUSTER_HEIGHT_BOUND = 2.0
SCAN_CLOCK_PINS = ("CLK", "SE", "SI")
TIE_KINDS = ("tiehi", "tielo")
SHOWN = 4

TOKEN = re.compile(r'"[^"]*"|(?:\\.|[^\s\\])+')
SECTION = re.compile(r"^[ \t]*(COMPONENTS|NETS|PINS|SPECIALNETS|VIAS|REGIONS|GROUPS|BLOCKAGES|FILLS|SLOTS"
                     r"|NONDEFAULTRULES|PROPERTYDEFINITIONS|SCANCHAINS|STYLES|PINPROPERTIES)\b"
                     r"(.*?)^[ \t]*END[ \t]+\1\b[^\n]*", re.M | re.S)
TIE_NAME = re.compile(r"spare_c(\d{2,})_(tiehi|tielo)(?:_(\d+))?")
SPARE_NAME = re.compile(r"spare_c(\d{2,})_(\w+)_(\d+)")
TIE_NET_NAME = re.compile(r"spare_c\d{2,}_(?:hi|lo)")
TIE_MASTER = re.compile(r"TIE(?:HI|LO)")
USED_COLUMNS = ("spare", "type", "cluster", "pins", "distance_um", "cuts")


class CheckError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Settings

def read_settings(path):
    tclsh = shutil.which("tclsh")
    if tclsh is None:
        raise CheckError("tclsh not found")
    if not os.path.exists(path):
        raise CheckError(f"missing settings {path}")
    result = subprocess.run([tclsh, "/dev/stdin", path, *SETTINGS_NAMES], input=SETTINGS_DUMP,
                            capture_output=True, text=True, check=False)
    if result.returncode != 0:
        raise CheckError(f"settings unreadable: {result.stderr.strip()[:200]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    missing = [name for name in SETTINGS_NAMES if name not in settings]
    if missing:
        raise CheckError(f"{path} does not set {' '.join(missing)}")

    words = settings["spare_mix"].split()
    if not words or len(words) % 3:
        raise CheckError(f"spare_mix is not a list of type, master stem and count: {settings['spare_mix']}")
    vt = settings["spare_vt"]
    mix = {}
    for token, stem, count in zip(words[0::3], words[1::3], words[2::3]):
        if not re.fullmatch(r"[a-z0-9]+", token) or token in TIE_KINDS or token in mix:
            raise CheckError(f"spare_mix type {token} is no usable name")
        mix[token] = (f"{stem}_ASAP7_75t_{vt}", int(count))
    return {
        "vt": vt,
        "mix": mix,
        "ties": {"tiehi": f"{settings['spare_tie_high']}_ASAP7_75t_{vt}",
                 "tielo": f"{settings['spare_tie_low']}_ASAP7_75t_{vt}"},
        "reach": float(settings["spare_reach"]),
        "cluster_width": float(settings["spare_cluster_width"]),
        "lefs": settings["cell_lefs"].split() + settings["macro_lefs"].split(),
        "scan_ports": (settings["scan_enable_port"], settings["scan_in_port"]),
    }


# LEF

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"missing LEF {path}")
        master = pin = site = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "SITE" and master is None and ";" not in words:
                    site = words[1]
                elif site is not None:
                    if keyword == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif keyword == "END" and words[1:2] == [site]:
                        site = None
                elif keyword == "MACRO":
                    master = {"class": "", "size": None, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif keyword == "CLASS" and pin is None:
                    master["class"] = " ".join(word for word in words[1:] if word != ";")
                elif keyword == "SIZE" and pin is None:
                    master["size"] = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL"}
                    master["pins"][words[1]] = pin
                elif pin is not None and keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "END" and len(words) > 1 and pin is not None and words[1] in master["pins"]:
                    pin = None
                elif keyword == "END" and len(words) > 1 and words[1] in masters:
                    master = pin = None
    return masters, sites


# DEF

def split_statements(body, section):
    if '"' in body:
        statements = re.findall(r'(?:[^;"]|"[^"]*")*;', body)
        rest = body[sum(len(statement) for statement in statements):]
    else:
        statements = body.split(";")
        rest = statements.pop()
    if rest.strip():
        raise CheckError(f"{section}: text after the last statement: {rest.strip()[:80]}")
    return statements


def read_def(path):
    if not os.path.exists(path):
        raise CheckError(f"missing DEF {path}")
    with open(path, encoding="ascii", errors="replace") as handle:
        text = handle.read()

    sections = {}
    header = []
    position = 0
    for match in SECTION.finditer(text):
        header.append(text[position:match.start()])
        position = match.end()
        if match.group(1) in sections:
            raise CheckError(f"two {match.group(1)} sections")
        sections[match.group(1)] = match.group(2)
    ending = re.search(r"^[ \t]*END[ \t]+DESIGN\b", text[position:], re.M)
    if ending is None:
        raise CheckError(f"{path} has no END DESIGN")
    header.append(text[position:position + ending.start()])
    for required in ("COMPONENTS", "NETS"):
        if required not in sections:
            raise CheckError(f"{path} has no {required} section")

    design = {"units": None, "rows": [], "components": {}, "nets": {}}
    for statement in split_statements("".join(header), "header"):
        words = TOKEN.findall(statement)
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "END", "-"):
            raise CheckError(f"section not understood: {' '.join(words[:4])}")
        if words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "ROW":
            try:
                x, y = int(words[3]), int(words[4])
                count_x = count_y = 1
                step_x = step_y = 0
                if len(words) > 6 and words[6] == "DO":
                    count_x, count_y = int(words[7]), int(words[9])
                    if len(words) > 10 and words[10] == "STEP":
                        step_x, step_y = int(words[11]), int(words[12])
            except (IndexError, ValueError):
                raise CheckError(f"row not understood: {' '.join(words)}") from None
            design["rows"].append((words[2], x, y, count_x, count_y, step_x, step_y))
    if design["units"] is None:
        raise CheckError(f"{path} gives no UNITS")

    body = sections["COMPONENTS"]
    declared, _, body = body.partition(";")
    statements = split_statements(body, "COMPONENTS")
    for statement in statements:
        words = TOKEN.findall(statement)
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"component not understood: {statement.strip()[:100]}")
        component = {"master": words[2], "status": None, "x": 0, "y": 0, "orient": "N"}
        for index in range(3, len(words) - 1):
            if words[index] != "+":
                continue
            keyword = words[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                try:
                    component["x"], component["y"] = int(words[index + 3]), int(words[index + 4])
                    component["orient"] = words[index + 6]
                except (IndexError, ValueError):
                    raise CheckError(f"component not understood: {statement.strip()[:100]}") from None
                component["status"] = keyword
            elif keyword == "UNPLACED":
                component["status"] = keyword
        design["components"][words[1]] = component
    if not declared.strip().isdigit() or int(declared) != len(design["components"]):
        raise CheckError(f"COMPONENTS declares {declared.strip()}, {len(design['components'])} read")

    body = sections["NETS"]
    declared, _, body = body.partition(";")
    statements = split_statements(body, "NETS")
    for statement in statements:
        tokens = TOKEN.finditer(statement)
        words = [next(tokens, None), next(tokens, None)]
        if words[1] is None or words[0].group() != "-":
            raise CheckError(f"net not understood: {statement.strip()[:100]}")
        connections = []
        group = None
        for token in tokens:
            word = token.group()
            if group is None:
                if word == "(":
                    group = []
                elif word == "+":
                    break
            elif word == ")":
                if len(group) < 2:
                    raise CheckError(f"net {words[1].group()}: connection not understood")
                connections.append((group[0], group[1]))
                group = None
            else:
                group.append(word)
        design["nets"][words[1].group()] = connections
    if not declared.strip().isdigit() or int(declared) != len(design["nets"]):
        raise CheckError(f"NETS declares {declared.strip()}, {len(design['nets'])} read")
    return design


# List of used spares

def read_used(path):
    if not os.path.exists(path):
        raise CheckError(f"missing spare list {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        lines = [(number, line) for number, line in enumerate(handle, 1)
                 if line.strip() and not line.lstrip().startswith("#")]
    if not lines:
        raise CheckError(f"{path} has no header line")

    # Each line is one record, so a quoted field never spans lines
    def fields(number, line):
        try:
            return [field.strip() for field in next(csv.reader([line]))]
        except csv.Error as error:
            raise CheckError(f"{path} line {number}: {error}") from None

    number, line = lines[0]
    header = fields(number, line)
    if sorted(header) != sorted(USED_COLUMNS):
        raise CheckError(f"{path} line {number}: columns {','.join(header)}, not {','.join(USED_COLUMNS)}")

    used = {}
    for number, line in lines[1:]:
        values = fields(number, line)
        if len(values) != len(header):
            raise CheckError(f"{path} line {number}: {len(values)} fields, not {len(header)} "
                             f"(a cuts text with commas must be quoted)")
        row = dict(zip(header, values))
        where = f"{path} line {number}"
        spare = unescape(row["spare"])
        if not spare:
            raise CheckError(f"{where}: no spare named")
        if spare in used:
            raise CheckError(f"{where}: {spare} listed again (first on line {used[spare]['line']})")
        if not re.fullmatch(r"c\d{2,}", row["cluster"]):
            raise CheckError(f"{where}: cluster {row['cluster']!r} is not cNN")
        try:
            distance = float(row["distance_um"])
        except ValueError:
            distance = math.nan
        if not math.isfinite(distance):
            raise CheckError(f"{where}: distance_um {row['distance_um']!r} is no number")
        pins = {}
        for item in row["pins"].split(";"):
            pin, equals, net = (part.strip() for part in item.partition("="))
            if not pin or not equals or not re.fullmatch(r"\w+", pin):
                raise CheckError(f"{where}: pin entry {item.strip()!r} is not PIN=NET")
            if pin in pins:
                raise CheckError(f"{where}: pin {pin} of {spare} listed twice")
            pins[pin] = unescape(net)
        used[spare] = {"line": number, "type": row["type"], "cluster": row["cluster"], "pins": pins}
    return used


# Coverage

def coverage(sites_by_y, centres, reach):
    """Worst distance, its site and the number of sites out of reach, for every type."""
    ys = np.array(sorted(sites_by_y), dtype=np.int64)
    xs_parts = [np.sort(np.concatenate(sites_by_y[y])) for y in ys]
    site_x = np.concatenate(xs_parts)
    site_row = np.repeat(np.arange(len(ys)), [len(part) for part in xs_parts])
    far = np.int64(1) << 50
    results = {}
    for kind, points in centres.items():
        points = np.array(sorted(points), dtype=np.int64)
        spare_x, spare_y = points[:, 0], points[:, 1]
        # Along a row the distance is min over spares of |x - sx| + |y - sy|:
        # a running minimum from the west and one from the east, looked up by
        # the number of spares west of the site.
        height = np.abs(ys[:, None] - spare_y[None, :])
        west = np.full((len(ys), len(points) + 1), far, dtype=np.int64)
        west[:, 1:] = np.minimum.accumulate(height - spare_x[None, :], axis=1)
        east = np.full((len(ys), len(points) + 1), far, dtype=np.int64)
        east[:, :-1] = np.minimum.accumulate((height + spare_x[None, :])[:, ::-1], axis=1)[:, ::-1]
        index = np.searchsorted(spare_x, site_x, side="right")
        distance = np.minimum(site_x + west[site_row, index], east[site_row, index] - site_x)
        worst = int(np.argmax(distance))
        results[kind] = (int(distance[worst]), int(site_x[worst]), int(ys[site_row[worst]]),
                         int(np.count_nonzero(distance > reach)))
    return results, len(site_x)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("settings", nargs="?", default="flow/settings.tcl")
    parser.add_argument("--used", metavar="CSV",
                        help="list of the spares that an ECO uses (spare,type,cluster,pins,distance_um,cuts)")
    args = parser.parse_intermixed_args()
    started = time.time()

    try:
        rules = read_settings(args.settings)
        masters, sites = read_lefs(rules["lefs"])
        design = read_def(args.def_file)
        listed = read_used(args.used) if args.used else None
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    units = design["units"]
    components = design["components"]
    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    problems = []
    if unknown:
        problems.append(f"no LEF for {' '.join(unknown[:SHOWN])}")
    strangers = sorted({owner for connections in design["nets"].values() for owner, _ in connections
                        if owner not in components and owner not in ("PIN", "*")})
    if strangers:
        problems.append(f"nets name {len(strangers)} components that COMPONENTS lacks, such as "
                        f"{unescape(strangers[0])}")
    spare_names = [name for name in components if unescape(name).startswith("spare_")]
    if not spare_names:
        problems.append(f"no component named spare_* in {args.def_file}")
    if problems:
        print(f"FAIL inputs: {'; '.join(problems)}")
        print("0 passed, 1 failed")
        return 1
    print(f"{args.def_file}: {len(components)} components, {len(design['nets'])} nets, "
          f"{len(spare_names)} named spare_*")

    results = []

    def check(name, faults, detail, count=None):
        if count == 0 and not faults:
            faults = ["nothing found to check"]
        shown = "; ".join(faults[:SHOWN])
        if len(faults) > SHOWN:
            shown += f"; {len(faults) - SHOWN} more"
        results.append((name, not faults, shown or detail))

    # Names and masters
    mix, ties = rules["mix"], rules["ties"]
    spares = {}
    tie_cells = {}
    name_faults = []
    indices = defaultdict(list)
    for name in spare_names:
        plain = unescape(name)
        master = components[name]["master"]
        tie = TIE_NAME.fullmatch(plain)
        gate = SPARE_NAME.fullmatch(plain)
        if tie:
            cluster, kind = tie.group(1), tie.group(2)
            expected = ties[kind]
            tie_cells[name] = (cluster, kind)
        elif gate and gate.group(2) in mix:
            cluster, kind = gate.group(1), gate.group(2)
            expected = mix[kind][0]
            spares[name] = (cluster, kind)
            indices[(cluster, kind)].append(int(gate.group(3)))
        elif gate:
            name_faults.append(f"{plain}: {gate.group(2)} is no type of spare_mix")
            continue
        else:
            name_faults.append(f"{plain} follows neither spare_cNN_TYPE_K nor spare_cNN_tiehi/tielo")
            continue
        if master != expected:
            name_faults.append(f"{plain} is {master}, not {expected}")
    for (cluster, kind), numbers in sorted(indices.items()):
        if sorted(numbers) != list(range(len(numbers))):
            name_faults.append(f"spare_c{cluster} {kind} numbered {' '.join(map(str, sorted(numbers)))}")
    check("names", name_faults, f"{len(spares)} spares and {len(tie_cells)} tie cells, names and masters "
          f"as in spare_mix ({rules['vt']} cells)")

    # Spares taken by the ECO, which the checks below hold to the list instead
    by_plain = {unescape(name): name for name in components}
    used = set()
    if listed is not None:
        used = {by_plain[plain] for plain in listed if by_plain.get(plain) in spares}
    unused = {name: role for name, role in spares.items() if name not in used}

    roles = {**spares, **tie_cells}
    clusters = defaultdict(list)
    for name, (cluster, _) in sorted(roles.items(), key=lambda item: int(item[1][0])):
        clusters[cluster].append(name)

    # Cluster contents
    complete_faults = []
    for cluster in clusters:
        held = defaultdict(int)
        for name in clusters[cluster]:
            held[roles[name][1]] += 1
        short = [f"{held[kind]} of {count} {kind}" for kind, (_, count) in mix.items() if held[kind] < count]
        short += [f"no {kind}" for kind in TIE_KINDS if held[kind] == 0]
        if short:
            complete_faults.append(f"spare_c{cluster} has {', '.join(short)}")
    check("clusters complete", complete_faults,
          f"{len(clusters)} clusters, each with {sum(count for _, count in mix.values())} spares of "
          f"{len(mix)} types, a tie-high and a tie-low cell"
          + (f", spares used {len(used)}" if listed is not None else ""), len(clusters))

    # Outlines and centres (database units)
    def outline(name):
        component = components[name]
        width, height = masters[component["master"]]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"],
                component["x"] + round(width * units), component["y"] + round(height * units))

    # Cluster extent
    bound_x, bound_y = 2 * rules["cluster_width"], CLUSTER_HEIGHT_BOUND
    extent_faults = []
    widest = tallest = (0.0, None)
    for cluster in clusters:
        boxes = [outline(name) for name in clusters[cluster]]
        width = (max(box[2] for box in boxes) - min(box[0] for box in boxes)) / units
        height = (max(box[3] for box in boxes) - min(box[1] for box in boxes)) / units
        widest = max(widest, (width, cluster))
        tallest = max(tallest, (height, cluster))
        if width > bound_x + 1e-9 or height > bound_y + 1e-9:
            extent_faults.append(f"spare_c{cluster} spans {width:.3f} x {height:.3f} um")
    check("cluster extent", extent_faults,
          f"widest spare_c{widest[1]} {widest[0]:.3f} um, tallest spare_c{tallest[1]} {tallest[0]:.3f} um, "
          f"bound {bound_x:g} x {bound_y:g} um", len(clusters))

    # Placement status
    loose = [f"{unescape(name)} {components[name]['status'] or 'without status'}"
             for name in roles if components[name]["status"] != "FIXED"]
    check("placement status", loose, f"all {len(roles)} spare and tie cells FIXED", len(roles))

    # Connections of every pin
    nets_of = defaultdict(list)
    wildcards = []
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "*":
                wildcards.append((net, pin))
            else:
                nets_of[(owner, pin)].append(net)

    def signal_pins(name, directions):
        return [pin for pin, data in masters[components[name]["master"]]["pins"].items()
                if data["direction"] in directions and data["use"] not in ("POWER", "GROUND")]

    # Tie nets: those with a spare tie output on them
    tie_output = {}
    for name in tie_cells:
        outputs = signal_pins(name, ("OUTPUT",))
        if len(outputs) != 1:
            print(f"FAIL inputs: {components[name]['master']} has outputs {outputs}, not one")
            print("0 passed, 1 failed")
            return 1
        tie_output[name] = outputs[0]
    tie_nets = {}
    for name, pin in tie_output.items():
        for net in nets_of.get((name, pin), []):
            tie_nets.setdefault(net, []).append(name)

    # Tie net contents
    net_faults = []
    for net in sorted(tie_nets):
        drivers = tie_nets[net]
        cluster = tie_cells[drivers[0]][0]
        if len(drivers) > 1:
            net_faults.append(f"{unescape(net)} has {len(drivers)} tie cells ({unescape(drivers[0])} and "
                              f"{unescape(drivers[1])})")
        for owner, pin in design["nets"][net]:
            if owner in tie_cells and pin == tie_output[owner]:
                continue
            if owner == "PIN":
                net_faults.append(f"{unescape(net)} of spare_c{cluster} reaches port {unescape(pin)}")
            elif owner not in spares:
                net_faults.append(f"{unescape(net)} of spare_c{cluster} reaches {unescape(owner)} {pin}")
            elif spares[owner][0] != cluster:
                net_faults.append(f"{unescape(net)} of spare_c{cluster} reaches {unescape(owner)} {pin} "
                                  f"of spare_c{spares[owner][0]}")
            elif pin not in signal_pins(owner, ("INPUT",)):
                net_faults.append(f"{unescape(net)} of spare_c{cluster} reaches output {unescape(owner)} {pin}")
    if listed is not None:
        for name, pin in sorted(tie_output.items()):
            count = len(nets_of.get((name, pin), []))
            if count != 1:
                net_faults.append(f"{unescape(name)} {pin} is {'open' if not count else f'on {count} nets'}")
    spare_pins = {pin for name in roles for pin in signal_pins(name, ("INPUT", "OUTPUT", "INOUT"))}
    net_faults += [f"{unescape(net)} takes pin {pin} of every cell" for net, pin in wildcards if pin in spare_pins]
    check("tie nets", net_faults, f"{len(tie_nets)} tie nets, each with one tie cell and inputs of "
          f"its own cluster's spares only", len(tie_nets))

    def own_tie_net(net, cluster):
        drivers = tie_nets.get(net, [])
        return len(drivers) == 1 and tie_cells[drivers[0]][0] == cluster

    def describe(net):
        others = [(owner, pin) for owner, pin in design["nets"][net]
                  if owner not in spares and owner not in tie_cells]
        if others:
            return f"{len(others)} other pins, such as {unescape(others[0][0])} {others[0][1]}"
        drivers = tie_nets.get(net, [])
        if len(drivers) == 1:
            return f"tie net of spare_c{tie_cells[drivers[0]][0]}"
        return f"{len(drivers) or 'no'} tie cells on it"

    # Spare inputs tied
    input_faults = []
    tied_inputs = 0
    for name, (cluster, _) in sorted(unused.items()):
        for pin in signal_pins(name, ("INPUT",)):
            nets = nets_of.get((name, pin), [])
            if not nets:
                input_faults.append(f"{unescape(name)} {pin} is open")
            elif len(nets) > 1:
                input_faults.append(f"{unescape(name)} {pin} is on {len(nets)} nets")
            elif not own_tie_net(nets[0], cluster):
                input_faults.append(f"{unescape(name)} {pin} on {unescape(nets[0])}, not a tie net of "
                                    f"spare_c{cluster} ({describe(nets[0])})")
            else:
                tied_inputs += 1
    check("tie inputs", input_faults, f"{tied_inputs} {'unused ' if listed is not None else ''}spare inputs, "
          f"each on a tie net of its own cluster", tied_inputs)

    # Spare outputs open
    output_faults = []
    outputs = 0
    for name in sorted(unused):
        for pin in signal_pins(name, ("OUTPUT", "INOUT")):
            outputs += 1
            for net in nets_of.get((name, pin), []):
                if len(design["nets"][net]) > 1:
                    other = next(connection for connection in design["nets"][net] if connection != (name, pin))
                    output_faults.append(f"{unescape(name)} {pin} on {unescape(net)} with "
                                         f"{unescape(other[0])} {other[1]}")
    check("outputs open", output_faults, f"{outputs} {'unused ' if listed is not None else ''}spare outputs, "
          f"none on a net with another pin", outputs)

    # Spare flops off the scan and clock nets
    scan_ports = set(rules["scan_ports"])

    def net_kind(net):
        others = [(owner, other) for owner, other in design["nets"][net]
                  if owner not in spares and owner not in tie_cells]
        if not others:
            return None
        clock = any(owner != "PIN" and masters[components[owner]["master"]]["pins"]
                    .get(other, {}).get("use") == "CLOCK" for owner, other in others)
        scan = any((owner == "PIN" and re.sub(r"\[.*", "", unescape(other)) in scan_ports)
                   or (owner != "PIN" and other in ("SE", "SI")) for owner, other in others)
        return "clock" if clock else "scan" if scan else "functional"

    scan_faults = []
    checked = 0
    for name, (cluster, _) in sorted(unused.items()):
        inputs = signal_pins(name, ("INPUT",))
        for pin in SCAN_CLOCK_PINS:
            if pin not in inputs:
                continue
            checked += 1
            for net in nets_of.get((name, pin), []):
                if own_tie_net(net, cluster):
                    continue
                kind = net_kind(net)
                if kind:
                    scan_faults.append(f"{unescape(name)} {pin} on {kind} net {unescape(net)}")
    check("scan and clock", scan_faults, f"{checked} CLK, SE and SI pins of {'unused ' if listed is not None else ''}"
          f"spare flops, none on a scan or clock net", checked)

    # Used spares against the list
    if listed is not None:
        def tie_net(net):
            return (net in tie_nets or TIE_NET_NAME.fullmatch(unescape(net)) is not None
                    or any(owner in components and TIE_MASTER.match(components[owner]["master"])
                           for owner, _ in design["nets"][net]))

        used_faults = [] if listed else [f"{args.used} lists no spare"]
        listed_pins = 0
        special = []
        for plain, entry in sorted(listed.items()):
            name = by_plain.get(plain)
            if name is None:
                used_faults.append(f"{plain} (line {entry['line']}) is not in the DEF")
                continue
            if name in tie_cells:
                used_faults.append(f"{plain} (line {entry['line']}) is a tie cell, which is never used")
                continue
            if name not in spares:
                used_faults.append(f"{plain} (line {entry['line']}) is no spare of spare_mix")
                continue
            cluster = spares[name][0]
            master = components[name]["master"]
            if entry["type"] != master:
                used_faults.append(f"{plain} is {master}, listed as {entry['type']}")
            if entry["cluster"] != f"c{cluster}":
                used_faults.append(f"{plain} is in c{cluster}, listed in {entry['cluster']}")
            pins = signal_pins(name, ("INPUT", "OUTPUT", "INOUT"))
            unknown = [pin for pin in entry["pins"] if pin not in pins]
            if unknown:
                used_faults.append(f"{plain} has no pin {' '.join(unknown)} ({master})")
            for pin in pins:
                nets = nets_of.get((name, pin), [])
                net = unescape(nets[0]) if len(nets) == 1 else ""
                wanted = entry["pins"].get(pin)
                if len(nets) > 1:
                    used_faults.append(f"{plain} {pin} is on {len(nets)} nets")
                elif wanted is None:
                    used_faults.append(f"{plain} {pin} on {net or 'no net'}, not in the list")
                elif wanted != net:
                    kind = net_kind(nets[0]) if nets else None
                    used_faults.append(f"{plain} {pin} on {f'{kind} net ' if kind else ''}{net or 'no net'}, "
                                       f"listed on {wanted or 'no net'}")
                else:
                    listed_pins += 1
                    kind = net_kind(nets[0]) if nets else None
                    if kind in ("clock", "scan"):
                        special.append(f"{plain} {pin} on {kind} net {net}")
                if len(nets) == 1 and tie_net(nets[0]):
                    used_faults.append(f"{plain} {pin} on tie net {net}")
        detail = (f"{len(used)} listed and found ({', '.join(sorted(unescape(name) for name in used))}), "
                  f"{listed_pins} pins on the nets the list names, none on a tie net")
        if special:
            detail += f"; listed on clock or scan nets: {', '.join(special)}"
        check("used spares", used_faults, detail, len(used))

    # Coverage, in half database units to keep every centre on an integer
    sites_by_y = defaultdict(list)
    row_faults = []
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            row_faults.append(f"row site {site} in no LEF")
            continue
        width, height = (round(value * units) for value in sites[site])
        step_x, step_y = step_x or width, step_y or height
        xs = 2 * x + width + 2 * step_x * np.arange(count_x, dtype=np.int64)
        for j in range(count_y):
            sites_by_y[2 * (y + j * step_y) + height].append(xs)
    # The grid's cover counts every spare, used ones too, since an ECO only
    # uses up what the grid placed. The cover that the unused spares leave is
    # reported by type.
    centres = defaultdict(list)
    unused_centres = defaultdict(list)
    for name, (_, kind) in roles.items():
        box = outline(name)
        centres[kind].append((box[0] + box[2], box[1] + box[3]))
        if name not in used:
            unused_centres[kind].append((box[0] + box[2], box[1] + box[3]))
    reach = 2 * round(rules["reach"] * units)
    half = 2 * units
    cover_lines = []
    if row_faults or not sites_by_y:
        check("coverage", row_faults or [f"no rows in {args.def_file}"], "")
    else:
        kinds = list(mix) + list(TIE_KINDS)
        missing = [kind for kind in kinds if not centres.get(kind)]
        found, site_count = coverage(sites_by_y, {kind: centres[kind] for kind in kinds if centres.get(kind)},
                                     reach)
        faults = [f"no {kind} cell anywhere" for kind in missing]

        # Cover left by the unused spares, one line a type
        if listed is not None:
            left, _ = coverage(sites_by_y, {kind: unused_centres[kind] for kind in kinds
                                            if unused_centres.get(kind)}, reach)
            for kind in kinds:
                if kind in left:
                    distance, x, y, beyond = left[kind]
                    where = f"worst_um={distance / half:.3f} x_um={x / half:.3f} y_um={y / half:.3f}"
                else:
                    where, beyond = "worst_um=none x_um=none y_um=none", site_count
                cover_lines.append(f"cover type={kind} {where} beyond_reach={beyond} "
                                   f"reach_um={rules['reach']:g} unused={len(unused_centres.get(kind, []))}")

        if not found:
            faults = [f"no spare or tie cell of any type, {site_count} sites"]
            found = {kind: (0, 0, 0, 0) for kind in kinds}
        worst_kind = max(found, key=lambda kind: found[kind][0])
        distance, x, y, _ = found[worst_kind]
        worst = (f"worst site ({x / half:.3f}, {y / half:.3f}) {distance / half:.3f} um from the nearest "
                 f"{worst_kind}")
        summary = f"{site_count} sites, {worst}, reach {rules['reach']:g} um"
        if listed is not None:
            summary += f", used spares counted ({len(used)} used)"
        short = [f"{kind} {found[kind][3]}" for kind in sorted(found, key=lambda kind: -found[kind][3])
                 if found[kind][3]]
        if short:
            faults.append(f"{summary}; sites out of reach by type: {', '.join(short)}")
        results.append(("coverage", not faults, "; ".join(faults) or summary))

    # Count
    placed = [component for component in components.values() if component["status"] not in (None, "UNPLACED")]
    classes = [masters[component["master"]]["class"] for component in placed]
    taps = sum(1 for cell_class in classes if cell_class == "CORE WELLTAP")
    logic = sum(1 for cell_class in classes if cell_class != "BLOCK" and not cell_class.startswith("CORE SPACER")
                and cell_class != "CORE WELLTAP")
    spare_total = len(roles)
    if logic:
        check("count", [] if spares and tie_cells else ["no spare gates or no tie cells"],
              f"{len(clusters)} clusters, {len(spares)} spares and {len(tie_cells)} tie cells, "
              f"{100 * spare_total / logic:.2f}% of {logic} placed standard cells "
              f"({100 * spare_total / (logic + taps):.2f}% of {logic + taps} with taps)")
    else:
        check("count", ["no placed standard cells"], "")

    failed = 0
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += 0 if ok else 1
    for line in cover_lines:
        print(line)
    print(f"note: {time.time() - started:.1f} s")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
