#!/usr/bin/env python3
"""Metal-only ECO patch of the routed lsv netlist, mapped onto its spare cells."""

import argparse
import itertools
import os
import re
import sys
import time
from collections import defaultdict

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch as base  # noqa: E402

EcoError = base.EcoError
SPARE_NAME = re.compile(r"spare_(c\d{2,})_([a-z0-9]+)_(\d+)$")
SPARE_TIE = re.compile(r"spare_(c\d{2,})_(tiehi|tielo|hi|lo)$")
SCAN_PINS = ("SI", "SE")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Placement from the routed DEF, cell sizes from the LEF

def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in base.read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_placement(path, sizes):
    text = base.read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise EcoError(f"{path} has no units or no COMPONENTS section")
    scale = float(units.group(1))
    places = {}
    masters = {}
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        name = unescape(name)
        places[name] = (int(x) / scale + width / 2, int(y) / scale + height / 2)
        masters[name] = master
    if not places:
        raise EcoError(f"no placed components in {path}")
    return places, masters


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Truth tables over the literals of one fix

class Mapper:
    """Smallest network of spare types for a function of a few literals."""

    def __init__(self, library, kinds, variables):
        self.variables = variables
        self.rows = 1 << variables
        self.full = (1 << self.rows) - 1
        self.gates = []
        for kind, master_name in kinds:
            master = library.master(master_name)
            if master.kind != "comb" or len(master.outputs) != 1:
                continue
            arity = len(master.inputs)
            table = {}
            for row in range(1 << arity):
                arguments = [np.array([(row >> index) & 1], dtype=np.uint64) for index in range(arity)]
                table[row] = int(master.evaluate(np.zeros(1, np.uint64), np.ones(1, np.uint64), *arguments)[0][0]) & 1
            self.gates.append((kind, master_name, master.inputs, master.outputs[0], table))

    def literal(self, index):
        return sum(1 << row for row in range(self.rows) if (row >> index) & 1)

    def apply(self, table, arity, inputs):
        result = 0
        for row in range(self.rows):
            key = 0
            for position, signal in enumerate(inputs):
                key |= ((signal >> row) & 1) << position
            result |= table[key] << row
        return result

    def solve(self, ones, zeros, literals, critical):
        """literals: list of (truth table, label, depth of the critical input); cheapest network or None."""
        def matches(value):
            return (value & ones) == ones and (value & zeros) == 0

        def cost(network, depth):
            return (len(network), depth)

        best = None
        first = {}
        for kind, master_name, pins, output, table in self.gates:
            arity = len(pins)
            for chosen in itertools.permutations(range(len(literals)), arity):
                value = self.apply(table, arity, [literals[index][0] for index in chosen])
                depth = max(literals[index][2] for index in chosen) + 1
                network = [(kind, master_name, pins, output, [literals[index][1] for index in chosen])]
                if value not in first or cost(network, depth) < cost(*first[value]):
                    first[value] = (network, depth)
                if matches(value) and (best is None or cost(network, depth) < cost(*best)):
                    best = (network, depth)
        if best is not None:
            return best
        for inner, (inner_network, inner_depth) in first.items():
            signals = list(literals) + [(inner, "@0", inner_depth)]
            last = len(signals) - 1
            for kind, master_name, pins, output, table in self.gates:
                arity = len(pins)
                for chosen in itertools.permutations(range(len(signals)), arity):
                    if last not in chosen:
                        continue
                    value = self.apply(table, arity, [signals[index][0] for index in chosen])
                    if not matches(value):
                        continue
                    depth = max(signals[index][2] for index in chosen) + 1
                    network = inner_network + [(kind, master_name, pins, output,
                                                [signals[index][1] for index in chosen])]
                    if best is None or cost(network, depth) < cost(*best):
                        best = (network, depth)
        return best


# Rectification

class SparePatch:
    def __init__(self, options, library, old, new, places, def_masters):
        self.options = options
        self.library = library
        self.old_full = old
        self.new = new
        self.places = places
        self.def_masters = def_masters
        self.log = []

    def run(self):
        self.split_spares()
        clock = self.options.clock
        self.stimulus = base.Stimulus(self.options.seed, self.options.patterns // 64, self.options.held, clock)
        self.old_design = base.Design(self.old, self.library, clock)
        self.new_design = base.Design(self.new, self.library, clock)
        self.old_values = base.simulate(self.old_design, self.stimulus)
        self.new_values = base.simulate(self.new_design, self.stimulus)
        self.compare()
        self.index()
        self.find_cuts()
        self.choose_fix()

    def split_spares(self):
        """The old netlist without its spare cells and tie nets, and the spares by cluster."""
        self.old = self.old_full.copy()
        self.spares = {}
        for name in list(self.old.cells):
            match = SPARE_NAME.fullmatch(name)
            if match:
                cell = self.old.cells.pop(name)
                self.spares[name] = (match.group(1), match.group(2), cell.master)
            elif SPARE_TIE.fullmatch(name):
                del self.old.cells[name]
        used = set()
        for cell in self.old.cells.values():
            used.update(cell.pins.values())
        self.old.nets = {net for net in self.old.nets if net in used or net in self.old.direction}
        if not self.spares:
            raise EcoError("the old netlist has no spare cells")
        for name in self.spares:
            if name not in self.places:
                raise EcoError(f"spare {name} is not placed in the DEF")
        self.tie_nets = {net for name, cell in self.old_full.cells.items() if SPARE_TIE.fullmatch(name)
                         for net in cell.pins.values()}
        for name, (cluster, _, _) in self.spares.items():
            master = self.library.master(self.old_full.cells[name].master)
            for pin in master.inputs:
                net = self.old_full.cells[name].pins.get(pin)
                if net not in self.tie_nets:
                    raise EcoError(f"spare {name} pin {pin} is on {net}, not on a tie net: it is in use")

    def compare(self):
        old, new = self.old_design, self.new_design
        self.old_points = base.compare_points(old, self.options.ignore_port)
        self.new_points = base.compare_points(new, self.options.ignore_port)
        if set(self.old_points) != set(self.new_points):
            difference = sorted(base.point_label(key) for key in set(self.old_points) ^ set(self.new_points))
            raise EcoError(f"the compare points differ: {difference[:5]} (a metal-only patch adds no register)")
        self.targets = {key: base.point_value(new, self.new_values, point) for key, point in self.new_points.items()}
        self.changed = []
        for key in sorted(self.old_points, key=base.point_order):
            value = base.point_value(old, self.old_values, self.old_points[key])
            if value is None or self.targets[key] is None:
                raise EcoError(f"compare point {base.point_label(key)} has no value")
            if not np.array_equal(value, self.targets[key]):
                self.changed.append(key)
        if not self.changed:
            raise EcoError("no compare point differs: nothing to patch")

    def index(self):
        design = self.old_design
        self.inputs_of = {}
        self.readers = defaultdict(list)
        for name, master in design.masters.items():
            if master.kind != "comb" or name in design.clock_cells:
                continue
            nets = [design.pin_net(name, pin) for pin in master.inputs]
            self.inputs_of[name] = nets
            for net in nets:
                self.readers[net].append(name)
        self.level = {}
        for name in self.inputs_of:
            self.level_of(name)
        self.points_by_net = defaultdict(list)
        for key, point in self.old_points.items():
            net = base.point_net(design, point)
            if net is not None:
                self.points_by_net[net].append(key)
        self.signatures = defaultdict(list)
        for net, value in enumerate(self.old_values):
            if value is None or net in design.clock_nets:
                continue
            name = design.net_names[net]
            if name in self.tie_nets:
                continue
            self.signatures[base.signature_key(value)].append(net)

    def level_of(self, name):
        stack = [name]
        while stack:
            cell = stack[-1]
            if cell in self.level:
                stack.pop()
                continue
            pending = []
            depth = 0
            for net in self.inputs_of[cell]:
                source = self.old_design.driver[net]
                if source is None or source[0] not in self.inputs_of:
                    continue
                if source[0] in self.level:
                    depth = max(depth, self.level[source[0]] + 1)
                else:
                    pending.append(source[0])
            if pending:
                stack.extend(pending)
            else:
                self.level[cell] = depth
                stack.pop()

    def resimulate(self, overrides):
        design = self.old_design
        values = dict(overrides)
        cells = set()
        stack = list(overrides)
        while stack:
            net = stack.pop()
            for cell in self.readers.get(net, ()):
                if cell in cells:
                    continue
                cells.add(cell)
                for pin in design.masters[cell].outputs:
                    output = design.pin_net(cell, pin)
                    if output is not None:
                        stack.append(output)
        zero, one = self.stimulus.zero, self.stimulus.one
        for cell in sorted(cells, key=lambda name: self.level[name]):
            master = design.masters[cell]
            arguments = [values.get(net, self.old_values[net]) for net in self.inputs_of[cell]]
            for pin, value in zip(master.outputs, master.evaluate(zero, one, *arguments)):
                output = design.pin_net(cell, pin)
                if output is not None and output not in overrides:
                    values[output] = value
        return values

    def fanout_points(self, net):
        values = self.resimulate({net: self.old_values[net]})
        return {key for changed in values for key in self.points_by_net.get(changed, ())}

    # Cut points: old nets whose value alone, given per pattern, can make every compare point right
    def find_cuts(self):
        design = self.old_design
        cone = set()
        stack = [base.point_net(design, self.old_points[key]) for key in self.changed]
        while stack:
            net = stack.pop()
            if net is None or net in cone:
                continue
            cone.add(net)
            source = design.driver[net]
            if source is not None and source[0] in self.inputs_of:
                stack.extend(self.inputs_of[source[0]])
        words = self.options.patterns // 64
        self.cuts = []
        for net in sorted(cone, key=lambda net: design.net_names[net]):
            if self.old_values[net] is None or design.driver[net] is None or design.port_loads[net]:
                continue
            if not [load for load in design.loads[net] if load[1] not in SCAN_PINS]:
                continue
            good = []
            for forced in (self.stimulus.zero, self.stimulus.one):
                values = self.resimulate({net: forced})
                reached = {key for changed in values for key in self.points_by_net.get(changed, ())}
                if not set(self.changed) <= reached:
                    good = None
                    break
                right = np.full(words, ~np.uint64(0))
                for changed in values:
                    for key in self.points_by_net.get(changed, ()):
                        right &= ~(values[changed] ^ self.targets[key])
                good.append(right)
            if good is None or (~good[0] & ~good[1]).any():
                continue
            must_one = good[1] & ~good[0]
            must_zero = good[0] & ~good[1]
            others = len(self.fanout_points(net) - set(self.changed))
            self.cuts.append((net, must_zero, must_one, others))
        self.log.append(f"cut points that can carry the whole change: "
                        f"{', '.join(design.net_names[net] for net, *_ in self.cuts) or 'none'}")
        if not self.cuts:
            raise EcoError("no single net of the old netlist can carry the change")

    def literal_classes(self):
        """Signature classes of old nets that also appear in the new netlist's cone of the change."""
        design, new = self.old_design, self.new_design
        cone = set()
        stack = [base.point_net(new, self.new_points[key]) for key in self.changed]
        while stack:
            net = stack.pop()
            if net is None or net in cone:
                continue
            cone.add(net)
            source = new.driver[net]
            if source is not None and source[0] != "<port>" and new.masters[source[0]].kind == "comb":
                stack.extend(new.pin_net(source[0], pin) for pin in new.masters[source[0]].inputs)
        classes = {}
        for net in cone:
            value = self.new_values[net]
            if value is None:
                continue
            for candidate in (value, ~value):
                members = self.signatures.get(base.signature_key(candidate))
                if members:
                    key = base.signature_key(self.old_values[members[0]])
                    classes[key] = members
        return list(classes.values())

    def choose_fix(self):
        design = self.old_design
        classes = self.literal_classes()
        self.log.append(f"literal classes from the new netlist's cone: {len(classes)}")
        kinds = sorted({(kind, master) for _, kind, master in self.spares.values()})
        found = []
        for cut, must_zero, must_one, others in self.cuts:
            cut_value = self.old_values[cut]
            complements = self.signatures.get(base.signature_key(~cut_value), [])
            for first, second in itertools.combinations(range(len(classes)), 2):
                operands = [cut_value, self.old_values[classes[first][0]], self.old_values[classes[second][0]]]
                ones = zeros = 0
                conflict = False
                for row in range(8):
                    mask = np.full(len(cut_value), ~np.uint64(0))
                    for index, value in enumerate(operands):
                        mask &= value if (row >> index) & 1 else ~value
                    need_one = bool((mask & must_one).any())
                    need_zero = bool((mask & must_zero).any())
                    if need_one and need_zero:
                        conflict = True
                        break
                    ones |= need_one << row
                    zeros |= need_zero << row
                if not conflict:
                    found.append((others, cut, complements, classes[first], classes[second], ones, zeros))
        if not found:
            raise EcoError("no function of a cut net and two literals carries the change")
        mapper = Mapper(self.library, kinds, 3)
        best = None
        for others, cut, complements, first, second, ones, zeros in found:
            literals = [(mapper.literal(0), "cut", 1), (mapper.literal(1), "first", 0), (mapper.literal(2), "second", 0)]
            if complements:
                literals.append((mapper.full ^ mapper.literal(0), "~cut", 1))
            for index, members in ((1, first), (2, second)):
                value = self.old_values[members[0]]
                if self.signatures.get(base.signature_key(~value)):
                    literals.append((mapper.full ^ mapper.literal(index), f"~{literals[index][1]}", 0))
            solution = mapper.solve(ones, zeros, literals, "cut")
            if solution is None:
                continue
            network, depth = solution
            rank = (others, len(network), depth, design.net_names[cut])
            if best is None or rank < best[0]:
                best = (rank, cut, complements, first, second, network, ones, zeros)
        if best is None:
            raise EcoError("no network of spare types carries the change")
        self.fix = best

    # Spares and nets of the chosen fix
    def bind(self):
        design = self.old_design
        _, cut, complements, first, second, network, _, _ = self.fix
        self.cut = cut
        cut_name = design.net_names[cut]
        self.cut_readers = sorted((load for load in design.loads[cut] if load[1] not in SCAN_PINS),
                                  key=lambda load: base.natural_key(load[0]))
        anchors = [self.cell_place(cell) for cell, _ in self.cut_readers]
        anchors.append(self.cell_place(design.driver[cut][0]))
        needed = defaultdict(int)
        for kind, *_ in network:
            needed[kind] += 1
        clusters = defaultdict(list)
        for name, (cluster, kind, _) in self.spares.items():
            clusters[cluster].append(name)
        best = None
        for cluster, names in sorted(clusters.items()):
            free = defaultdict(list)
            for name in sorted(names, key=base.natural_key):
                free[self.spares[name][1]].append(name)
            if any(len(free[kind]) < count for kind, count in needed.items()):
                continue
            centre = tuple(np.mean([self.places[name] for name in names], axis=0))
            reach = max(distance(centre, anchor) for anchor in anchors)
            if best is None or reach < best[0]:
                best = (reach, cluster, centre, free)
        if best is None:
            raise EcoError("no cluster holds the spare types of the fix")
        self.reach, self.cluster, centre, free = best

        def nearest(members):
            def rank(net):
                places = [self.cell_place(cell) for cell, _ in design.loads[net]]
                source = design.driver[net]
                if source is not None and source[0] != "<port>":
                    places.append(self.cell_place(source[0]))
                return (min(distance(centre, place) for place in places) if places else 1e9,
                        base.natural_key(design.net_names[net]))
            usable = [net for net in members if net not in design.clock_nets and design.driver[net] is not None
                      and design.driver[net][0] != "<port>"]
            if not usable:
                usable = list(members)
            return design.net_names[min(usable, key=rank)]

        def complement_members(members):
            return self.signatures.get(base.signature_key(~self.old_values[members[0]]), [])

        nets = {"cut": cut_name, "first": nearest(first), "second": nearest(second)}
        if complements:
            nets["~cut"] = nearest(complements)
        for label, members in (("first", first), ("second", second)):
            opposite = complement_members(members)
            if opposite:
                nets[f"~{label}"] = nearest(opposite)
        prefix = self.options.net_prefix
        self.gates = []
        self.new_nets = []
        for index, (kind, master_name, pins, output, sources) in enumerate(network):
            spare = free[kind].pop(0)
            if index == len(network) - 1:
                output_net = f"{prefix}_{len(network) - 1}"
            else:
                output_net = f"{prefix}_{index}"
            self.new_nets.append(output_net)
            connections = []
            for pin, source in zip(pins, sources):
                net = nets[source] if not source.startswith("@") else f"{prefix}_{source[1:]}"
                connections.append((pin, net))
            connections.append((output, output_net))
            self.gates.append((spare, kind, self.spares[spare][2], connections))
        self.fix_net = self.new_nets[-1]

    def cell_place(self, cell):
        if cell not in self.places:
            raise EcoError(f"cell {cell} is not placed in the DEF")
        return self.places[cell]

    def net_reach(self, net_name, place):
        """Distance from a place to the nearest pin of an old net."""
        design = self.old_design
        net = design.net_id.get(net_name)
        if net is None:
            return None
        cells = [cell for cell, _ in design.loads[net]]
        source = design.driver[net]
        if source is not None and source[0] != "<port>":
            cells.append(source[0])
        return min(distance(place, self.cell_place(cell)) for cell in cells) if cells else None

    # Output
    def patch_lines(self):
        design = self.old_design
        cut_name = design.net_names[self.cut]
        lines = [f"# Computed by eco/spare_patch.py from {os.path.basename(self.options.old)} and "
                 f"{os.path.basename(self.options.new)}; do not edit",
                 f"# Cut net {cut_name}: its readers move to {self.fix_net}, driven by spares of cluster "
                 f"{self.cluster}", ""]
        lines += [f"eco_net {base.tcl_word(net)}" for net in self.new_nets]
        lines.append("")
        for spare, kind, master, connections in self.gates:
            lines += [f"eco_connect {spare} {pin} {base.tcl_word(net)}" for pin, net in connections]
        lines.append("")
        lines += [f"eco_connect {base.tcl_word(cell)} {pin} {base.tcl_word(self.fix_net)}"
                  for cell, pin in self.cut_readers]
        return lines

    def moves(self):
        moves = []
        for spare, _, _, connections in self.gates:
            moves += [(spare, pin, net) for pin, net in connections]
        moves += [(cell, pin, self.fix_net) for cell, pin in self.cut_readers]
        return moves

    def spare_rows(self):
        design = self.old_design
        cut_name = design.net_names[self.cut]
        rows = []
        for spare, kind, master, connections in self.gates:
            place = self.places[spare]
            reaches = []
            for pin, net in connections:
                if net in self.new_nets:
                    if net == self.fix_net:
                        reaches += [distance(place, self.cell_place(cell)) for cell, _ in self.cut_readers]
                    continue
                reach = self.net_reach(net, place)
                if reach is not None:
                    reaches.append(reach)
            pins = ";".join(f"{pin}={net}" for pin, net in connections)
            cuts = f"{cut_name} -> {self.fix_net}" if any(net == cut_name for _, net in connections) \
                or any(net == self.fix_net for _, net in connections) else ""
            rows.append((spare, master, self.spares[spare][0], pins, f"{max(reaches):.1f}" if reaches else "", cuts))
        return rows

    # Self-check on the full netlist, spares included
    def self_check(self):
        patched = self.old_full.copy()
        for net in self.new_nets:
            patched.nets.add(net)
        for cell, pin, net in self.moves():
            patched.cells[cell].pins[pin] = net
        used = set()
        for cell in patched.cells.values():
            used.update(cell.pins.values())
        patched.nets = {net for net in patched.nets if net in used or net in patched.direction}
        clock = self.options.clock
        design = base.Design(patched, self.library, clock)
        points = {key: point for key, point in base.compare_points(design, self.options.ignore_port).items()
                  if not (key[0] == "register" and SPARE_NAME.fullmatch(key[1]))}
        if set(points) != set(self.new_points):
            raise EcoError("self-check: the patched netlist's compare points differ from the new netlist's")
        results = []
        for seed in (self.options.seed, self.options.seed + 1):
            stimulus = base.Stimulus(seed, self.options.patterns // 64, self.options.held, clock)
            values = base.simulate(design, stimulus)
            new_values = base.simulate(self.new_design, stimulus)
            wrong = [base.point_label(key) for key in sorted(points, key=base.point_order)
                     if not np.array_equal(base.point_value(design, values, points[key]),
                                           base.point_value(self.new_design, new_values, self.new_points[key]))]
            if wrong:
                raise EcoError(f"self-check with seed {seed}: {len(wrong)} points differ, such as {wrong[:3]}")
            results.append(seed)
        return results


def write_outputs(options, builder, seeds, started):
    design = builder.old_design
    lines = builder.patch_lines()
    with open(options.out + ".partial", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    rows = builder.spare_rows()
    with open(options.spares + ".partial", "w") as handle:
        handle.write(f"# Spares used by the patch, computed by eco/spare_patch.py; do not edit\n")
        handle.write("spare,type,cluster,pins,distance_um,cuts\n")
        for row in rows:
            handle.write(",".join(row) + "\n")
    _, cut, _, first, second, network, ones, zeros = builder.fix
    summary = [
        "Metal-only ECO patch",
        "",
        f"Old netlist {os.path.basename(options.old)} ({len(builder.spares)} spares left out of the comparison), "
        f"new netlist {os.path.basename(options.new)}.",
        f"Signatures from {options.patterns} random patterns (seed {options.seed}); "
        f"held inputs {', '.join(f'{port}={value}' for port, value in sorted(options.held.items()))}.",
        "Equal signatures are no proof: the equivalence checks of the ECO'd layout against the new RTL are.",
        "",
        f"Changed compare points: {len(builder.changed)}",
    ]
    summary += [f"  {base.point_label(key)}" for key in builder.changed]
    summary += ["", *builder.log, "",
                f"Cut net: {design.net_names[cut]} ({len(builder.cut_readers)} functional readers, "
                f"{builder.fix[0][0]} unchanged compare points behind it)",
                f"Literals: first class {len(first)} nets, second class {len(second)} nets",
                f"Function rows (cut, first, second as bits 0 to 2): ones {ones:08b}, zeros {zeros:08b}",
                f"Cluster {builder.cluster}, reach to the cut's pins {builder.reach:.1f} um",
                "", "Spares used", ""]
    summary += [f"  {row[0]:<24} {row[1]:<22} {row[3]}" for row in rows]
    summary += ["", f"Self-check: every compare point equal to the new netlist with seeds "
                f"{' and '.join(str(seed) for seed in seeds)} ({time.time() - started:.1f} s)"]
    with open(options.summary + ".partial", "w") as handle:
        handle.write("\n".join(summary) + "\n")
    for path in (options.out, options.spares, options.summary):
        os.replace(path + ".partial", path)


def main():
    parser = argparse.ArgumentParser(description="Compute a metal-only ECO patch on spare cells.")
    parser.add_argument("--old", required=True, help="routed netlist with its spares")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the old netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the cells' sizes")
    parser.add_argument("--lib-dir", required=True, help="folder with the ASAP7 NLDM Liberty files")
    parser.add_argument("--out", required=True, help="patch to write (Tcl)")
    parser.add_argument("--spares", required=True, help="list of the spares used (CSV)")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--net-prefix", default="eco_net")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clock", action="append", default=None)
    parser.add_argument("--hold", action="append", default=None)
    parser.add_argument("--ignore-port", action="append", default=None)
    options = parser.parse_args()
    options.clock = options.clock or ["clk"]
    options.ignore_port = options.ignore_port or ["scan_out"]
    started = time.time()
    for path in (options.out, options.spares, options.summary):
        if os.path.exists(path):
            os.remove(path)
    try:
        options.held = base.parse_held(options.hold or ["scan_en=0"])
        library = base.Library(options.lib_dir, options.corner, 4)
        old = base.read_netlist(options.old, library)
        new = base.read_netlist(options.new, library)
        places, def_masters = read_placement(options.def_file, read_sizes(options.lef))
        builder = SparePatch(options, library, old, new, places, def_masters)
        builder.run()
        builder.bind()
        seeds = builder.self_check()
        write_outputs(options, builder, seeds, started)
    except EcoError as error:
        print(f"spare_patch: {error}", file=sys.stderr)
        return 1
    print(f"spare_patch: {len(builder.changed)} changed points, cut {builder.old_design.net_names[builder.cut]}, "
          f"{len(builder.gates)} spares of cluster {builder.cluster}; self-check passed "
          f"({time.time() - started:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
