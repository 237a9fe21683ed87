#!/usr/bin/env python3
"""Timing model of the block against its flat timing in the same mode and corner."""

import argparse
import re
import sys

from checks import CheckError, Checks
from reports import derates, read_flat_report, read_sdc_text

# Model and flat figures agree within this much
TOLERANCE_PS = 5.0
MACROS = ("fakeram_256x64", "fakeregfile_64x64")

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def attribute(self, name):
        values = self.attributes.get(name)
        return values[0] if values else None

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        yield token, match.start()
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"Liberty not understood at line {line}")


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        if index >= len(stream):
            raise CheckError("Liberty ends inside a group")
        token = stream[index][0]
        index += 1
        return token

    def arguments():
        words = []
        while (token := take()) != ")":
            if token != ",":
                words.append(token.strip('"'))
        return words

    def body(group):
        while (name := take()) != "}":
            token = take()
            if token == ":":
                value = take()
                if take() != ";":
                    raise CheckError(f"no ';' after the attribute {name}")
                group.attributes.setdefault(name, []).append(value.strip('"'))
            elif token == "(":
                words = arguments()
                token = take()
                if token == "{":
                    child = Group(name, words)
                    group.children.append(child)
                    body(child)
                elif token == ";":
                    group.attributes.setdefault(name, []).append(words)
                else:
                    raise CheckError(f"'{token}' after {name}(...) not understood")
            else:
                raise CheckError(f"'{token}' after {name} not understood")

    kind = take()
    if take() != "(":
        raise CheckError("the file does not open with a library group")
    library = Group(kind, arguments())
    if take() != "{":
        raise CheckError("the library group has no body")
    body(library)
    if index != len(stream):
        raise CheckError("text after the library group")
    return library


def numbers(text):
    try:
        return [float(word) for word in text.replace("\\", "").split(",")]
    except ValueError as error:
        raise CheckError(f"table row not understood: {text[:60]}") from error


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    for low in range(len(points) - 1):
        if x <= points[low + 1] or low == len(points) - 2:
            span = points[low + 1] - points[low]
            return values[low] + (values[low + 1] - values[low]) * (x - points[low]) / span
    raise CheckError("empty table index")


class Model:
    def __init__(self, path):
        with open(path, encoding="ascii", errors="replace") as handle:
            self.library = parse_liberty(handle.read())
        if self.library.kind != "library":
            raise CheckError(f"{path} holds no library")
        self.templates = {group.args[0]: group for group in self.library.groups("lu_table_template")}
        cells = self.library.groups("cell")
        if len(cells) != 1:
            raise CheckError(f"{path} has {len(cells)} cells, not one")
        self.cell = cells[0]
        self.pins = {}
        for pin in self.cell.groups("pin"):
            self.pins[pin.args[0]] = pin
        for bus in self.cell.groups("bus"):
            for pin in bus.groups("pin"):
                self.pins[pin.args[0]] = pin

    def units(self):
        load = self.library.attribute("capacitive_load_unit")
        return self.library.attribute("time_unit"), "".join(load) if load else None

    def table(self, group, variables):
        """Value of a table at the given index variables."""
        template = self.templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] != "scalar" and template is None:
            raise CheckError(f"table template {group.args[0]} is not defined")
        rows = [numbers(row) for row in group.attribute("values")]
        axes = []
        for axis in ("1", "2"):
            index = group.attribute(f"index_{axis}") or (template and template.attribute(f"index_{axis}"))
            name = template and template.attribute(f"variable_{axis}")
            if index is not None:
                if name not in variables:
                    raise CheckError(f"no value for the table variable {name}")
                axes.append((numbers(index[0]), variables[name]))
        if not axes:
            return rows[0][0]
        if len(axes) == 1:
            line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
            return interpolate(axes[0][0], line, axes[0][1])
        column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
        return interpolate(axes[0][0], column, axes[0][1])

    def arcs(self, pin_name, timing_type):
        pin = self.pins.get(pin_name)
        if pin is None:
            raise CheckError(f"the model has no pin {pin_name}")
        found = [timing for timing in pin.groups("timing") if timing.attribute("timing_type") == timing_type]
        if not found:
            raise CheckError(f"{pin_name} has no {timing_type} arc")
        return found

    def values(self, pin_name, timing_type, kinds, variables):
        results = []
        for timing in self.arcs(pin_name, timing_type):
            for table in timing.children:
                if table.kind in kinds:
                    results.append(self.table(table, variables))
        if not results:
            raise CheckError(f"the {timing_type} arc of {pin_name} has no {' or '.join(kinds)} table")
        return results


def through_macro(path):
    cells = {cell for cell in path["cells"] if cell in MACROS}
    return f" (through {', '.join(sorted(cells))}: estimate)" if cells else ""


def compare(checks, label, model_value, flat_value, extra=""):
    difference = model_value - flat_value
    text = (f"{label}: model {model_value:.1f} ps, flat {flat_value:.1f} ps, "
            f"difference {difference:+.1f} ps{extra}")
    checks.judge(abs(difference) <= TOLERANCE_PS, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("flat_report")
    parser.add_argument("--sdc", required=True, help="the constraints that both were timed with")
    parser.add_argument("--name", required=True, help="mode and corner, for the output")
    args = parser.parse_args()
    checks = Checks("check_view_liberty")

    try:
        model = Model(args.liberty)
        flat = read_flat_report(args.flat_report)
        constraints = read_sdc_text(args.sdc)
        early, late = derates(constraints)
    except (OSError, CheckError) as error:
        checks.judge(False, f"{args.name}: {error}")
        return checks.finish()

    name = args.name
    drivers = re.findall(r"^\s*set_driving_cell\b.*$", constraints, re.M)
    checks.judge(not drivers, f"{name} constraints without set_driving_cell"
                 + (f", not: {drivers[0][:60]}" if drivers else ""))
    checks.judge(model.units() == ("1ps", "1fF"), f"{name} units: time {model.units()[0]}, "
                 f"capacitance {model.units()[1]}")
    print(f"{name}: tolerance {TOLERANCE_PS:g} ps; clock-to-output arcs of the model are "
          f"nominal and get the constraints' derates ({early:g} early, {late:g} late)")

    # Pins against the ports
    ports = flat["ports"]
    missing = sorted(port for port in ports if port not in model.pins)
    extra = sorted(pin for pin in model.pins if pin not in ports)
    wrong = sorted(port for port, (direction, _) in ports.items()
                   if port in model.pins and model.pins[port].attribute("direction") != direction)
    checks.judge(not missing and not extra and not wrong,
                 f"{name} pins: {len(model.pins)} in the model, {len(ports)} ports"
                 + (f", missing {' '.join(missing[:5])}" if missing else "")
                 + (f", not ports {' '.join(extra[:5])}" if extra else "")
                 + (f", direction differs {' '.join(wrong[:5])}" if wrong else ""))
    for port, (_, group) in sorted(ports.items()):
        if group == "ungrouped":
            checks.judge(False, f"{name} port {port} is in no budget group")
    reported = {(group, side) for group, _, side in flat["groups"]}
    for group in sorted({group for _, group in ports.values()} - {"none", "ungrouped"}):
        for side in ("max", "min"):
            if (group, side) not in reported:
                checks.judge(False, f"{name} {group}: no {side} path report")

    # Worst port of every group
    for (group, direction, side), path in sorted(flat["groups"].items()):
        label = f"{name} {group} {'setup' if side == 'max' else 'hold'}" if direction == "in" \
            else f"{name} {group} clock-to-output {side}"
        try:
            if path is None:
                raise CheckError("no path in the flat timing")
            port = path["port"]
            clock = {"related_pin_transition": path["clock_slew"],
                     "input_net_transition": path["clock_slew"]}
            if direction == "in":
                variables = dict(clock, constrained_pin_transition=path["port_slew"])
                timing_type = "setup_rising" if side == "max" else "hold_rising"
                values = model.values(port, timing_type, ("rise_constraint", "fall_constraint"), variables)
                model_value = max(values)
                # Model checks leave out the clock uncertainty, which the chip sets itself
                if side == "max":
                    flat_value = path["edge"] + path["uncertainty"] - path["port_arrival"] - path["slack"]
                else:
                    flat_value = path["port_arrival"] - path["slack"] - path["uncertainty"] - path["edge"]
            else:
                if path["load"] is None:
                    raise CheckError("no load on the port's net in the flat timing")
                variables = dict(clock, total_output_net_capacitance=path["load"])
                values = model.values(port, "rising_edge", ("cell_rise", "cell_fall"), variables)
                model_value = max(values) * late if side == "max" else min(values) * early
                flat_value = path["port_arrival"] - path["launch_edge"]
            compare(checks, f"{label} {port}", model_value, flat_value, through_macro(path))
        except CheckError as error:
            checks.judge(False, f"{label}: {error}")

    # Clock pin
    try:
        clock_pin = model.pins.get("clk")
        if clock_pin is None or clock_pin.attribute("clock") != "true":
            raise CheckError("the model has no clock pin clk")
        if flat["clock_load"] is None or flat["latency"] is None:
            raise CheckError("the flat timing gives no load or latency of the clk net")
        capacitance = float(clock_pin.attribute("capacitance") or 0)
        flat_load = flat["clock_load"]
        ranges = [float(value) for kind in ("rise_capacitance_range", "fall_capacitance_range")
                  for value in (clock_pin.attribute(kind) or [])]
        low, high = (min(ranges), max(ranges)) if ranges else (capacitance, capacitance)
        checks.judge(capacitance > 0 and low - 0.01 <= flat_load <= high + 0.01,
                     f"{name} clk capacitance: model {capacitance:.3f} fF ({low:.3f} to {high:.3f}), "
                     f"flat load of the clk net {flat_load:.3f} fF")
        slew = {"input_net_transition": 0.0}
        insertion_min = min(model.values("clk", "min_clock_tree_path", ("cell_rise",), slew)) * early
        insertion_max = max(model.values("clk", "max_clock_tree_path", ("cell_rise",), slew)) * late
        latency_min, latency_max = flat["latency"]
        compare(checks, f"{name} clk insertion, earliest clock pin", insertion_min, latency_min)
        compare(checks, f"{name} clk insertion, latest clock pin", insertion_max, latency_max)
    except CheckError as error:
        checks.judge(False, f"{name} clk: {error}")

    print(f"note: {name}: figures that rest on the macros' typical-only views are estimates, "
          "among them the model's minimum period and any path marked as through a macro")
    return checks.finish()


if __name__ == "__main__":
    sys.exit(main())
