#!/usr/bin/env python3
"""Memory collar structure of the flat netlist, from the macro pins out"""

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict


# Liberty

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.functions = {}
        self.buses = {}
        self.sequential = False


def read_liberty(paths, wanted):
    """Cell types by name, for the cells in wanted only."""
    cells = {}
    bus_types = {}
    group_pattern = re.compile(r"^\s*(cell|pin|bus|type|ff|latch|statetable)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute_pattern = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        stack = []
        cell = None
        with open_text(path) as stream:
            for line in stream:
                group = group_pattern.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).strip()
                    if kind == "cell":
                        cell = CellType(name) if name in wanted and name not in cells else None
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell.sequential = True
                    stack.append((kind, name))
                elif stack:
                    attribute = attribute_pattern.match(line)
                    kind, name = stack[-1]
                    if attribute:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        if kind == "type" and key in ("bit_from", "bit_to"):
                            bus_types.setdefault(name, {})[key] = int(value)
                        elif cell is not None and kind in ("pin", "bus"):
                            pin_attribute(cell, kind, name, key, value, bus_types)
                        elif cell is not None and kind == "cell" and key == "clock_gating_integrated_cell":
                            cell.sequential = True
                opened = line.count("{") - (1 if group else 0)
                closed = line.count("}")
                for _ in range(max(opened, 0)):
                    stack.append(("", ""))
                for _ in range(closed):
                    if not stack:
                        break
                    kind, name = stack.pop()
                    if kind == "cell" and cell is not None:
                        cells[cell.name] = cell
                        cell = None
    return cells


def pin_attribute(cell, kind, name, key, value, bus_types):
    if key == "direction":
        target = cell.outputs if value == "output" else cell.inputs
        if name not in target:
            target.append(name)
    elif key == "function":
        cell.functions[name] = value
    elif key == "clock" and value == "true":
        cell.clocks.add(name)
    elif key == "bus_type" and kind == "bus":
        bounds = bus_types.get(value, {})
        if "bit_from" in bounds and "bit_to" in bounds:
            cell.buses[name] = (bounds["bit_from"], bounds["bit_to"])


# Boolean functions of Liberty, evaluated on a dict of pin values

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&|+^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(text)
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", token == "1")
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position[0] != len(tokens):
        raise ValueError(text)
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left and right
    if kind == "or":
        return left or right
    return left != right


# Netlist

class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


def read_netlist(path):
    """Ports, vector ranges and instances of the one module in a flat netlist."""
    with open_text(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+)\s*\(", text)
    if len(modules) != 1:
        raise SystemExit(f"FAIL netlist: expected one flat module, found {len(modules)}")
    body = text[text.index(";") + 1:text.rindex("endmodule")]

    ports = {}
    ranges = {}
    instances = []
    identifier = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
    for statement in split_statements(body):
        declaration = re.match(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            names = [name.strip() for name in declaration.group(4).split(",") if name.strip()]
            for name in names:
                if declaration.group(2) is not None:
                    ranges[name] = (int(declaration.group(2)), int(declaration.group(3)))
                if kind != "wire":
                    ports[name] = kind
            continue
        if statement.startswith("assign"):
            raise SystemExit("FAIL netlist: assign statements are not supported by this check")
        header = re.match(r"^" + identifier + r"\s+" + identifier + r"\s*\((.*)\)$", statement, re.S)
        if not header:
            raise SystemExit(f"FAIL netlist: unparsed statement: {statement[:120]}")
        instance = Instance(net_name(header.group(2).strip()), header.group(1))
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", header.group(3)):
            instance.pins[pin] = connection.strip()
        instances.append(instance)
    return ports, ranges, instances


def split_statements(body):
    statement = []
    for part in re.split(r"(;)", body):
        if part == ";":
            text = "".join(statement).strip()
            if text:
                yield text
            statement = []
        else:
            statement.append(part)


def expand(connection, ranges):
    """Bit nets of a pin connection, most significant first."""
    if connection == "":
        return []
    if connection.startswith("{"):
        parts = [part.strip() for part in connection[1:-1].split(",")]
    else:
        parts = [connection]
    bits = []
    for part in parts:
        if re.match(r"^\d+'[bB][01]+$", part):
            bits.extend("1'b" + digit for digit in part.split("'")[1][1:])
        elif part in ranges:
            high, low = ranges[part]
            step = -1 if high >= low else 1
            bits.extend(f"{part}[{index}]" for index in range(high, low + step, step))
        else:
            bits.append(part)
    return bits


def net_name(bit):
    return bit[1:] if bit.startswith("\\") else bit


class Design:
    def __init__(self, netlist, liberty):
        self.ports, ranges, instances = read_netlist(netlist)
        masters = {instance.master for instance in instances}
        self.types = read_liberty(liberty, masters)

        # Taps, fill and decaps have no Liberty and no signal pins
        missing = masters - set(self.types)
        physical = [instance for instance in instances if instance.master in missing]
        connected = sorted({instance.master for instance in physical if instance.pins})
        if connected:
            raise SystemExit("FAIL liberty: no cell for " + " ".join(connected))
        instances = [instance for instance in instances if instance.master not in missing]

        self.instances = {}
        self.bit_pins = defaultdict(list)
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_nets = {}
        for instance in instances:
            cell = self.types[instance.master]
            self.instances[instance.name] = instance
            for pin, connection in instance.pins.items():
                bits = [net_name(bit) for bit in expand(connection, ranges)]
                if pin in cell.buses:
                    high, low = cell.buses[pin]
                    width = abs(high - low) + 1
                    if len(bits) != width:
                        raise SystemExit(f"FAIL netlist: {instance.name}.{pin} has {len(bits)} bits, Liberty {width}")
                    step = -1 if high >= low else 1
                    names = [f"{pin}[{index}]" for index in range(high, low + step, step)]
                elif len(bits) == 1:
                    names = [pin]
                elif not bits:
                    continue
                else:
                    raise SystemExit(f"FAIL netlist: {instance.name}.{pin} has {len(bits)} bits on a scalar pin")
                base = pin
                for name, bit in zip(names, bits):
                    self.pin_nets[(instance.name, name)] = bit
                    self.bit_pins[instance.name].append(name)
                    if base in cell.outputs:
                        self.driver[bit] = (instance.name, name)
                    elif base in cell.inputs:
                        self.loads[bit].append((instance.name, name))
                    else:
                        raise SystemExit(f"FAIL liberty: {instance.master} has no pin {base}")
        self.port_bits = set()
        for port, kind in self.ports.items():
            for bit in expand(port, ranges):
                self.port_bits.add(bit)
                if kind == "input":
                    self.driver[bit] = ("", bit)
        # Functions of combinational cells by master and output pin
        self.functions = {}
        for name, cell in self.types.items():
            if cell.outputs and not cell.sequential and all(pin in cell.functions for pin in cell.outputs):
                for pin in cell.outputs:
                    self.functions[(name, pin)] = parse_function(cell.functions[pin])
        self.combinational_masters = {master for master, _ in self.functions}

    def cell(self, instance_name):
        return self.types[self.instances[instance_name].master]

    def combinational(self, instance_name):
        return self.instances[instance_name].master in self.combinational_masters

    def function(self, instance_name, pin):
        return self.functions[(self.instances[instance_name].master, pin)]

    def outputs(self, instance_name):
        cell = self.cell(instance_name)
        return [pin for pin in cell.outputs if (instance_name, pin) in self.pin_nets]

    def inputs(self, instance_name):
        cell = self.cell(instance_name)
        return [pin for pin in cell.inputs if (instance_name, pin) in self.pin_nets]

    def transparent(self, instance_name):
        """Polarity of a buffer (0) or inverter (1), None for any other cell."""
        if not self.combinational(instance_name):
            return None
        pins = self.inputs(instance_name)
        outputs = self.cell(instance_name).outputs
        if len(pins) != 1 or len(outputs) != 1:
            return None
        function = self.function(instance_name, outputs[0])
        low = evaluate(function, {pins[0]: False})
        high = evaluate(function, {pins[0]: True})
        if (low, high) == (False, True):
            return 0
        if (low, high) == (True, False):
            return 1
        return None

    def through_buffers(self, net):
        """Net and polarity after walking back through buffers and inverters."""
        polarity = 0
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            instance_name, _ = self.driver[net]
            if not instance_name:
                break
            step = self.transparent(instance_name)
            if step is None:
                break
            polarity ^= step
            net = self.pin_nets[(instance_name, self.inputs(instance_name)[0])]
        return net, polarity


# Checks

MACRO_INPUTS = {
    "fakeram_256x64": ["ce_in", "we_in", "addr_in", "wd_in"],
    "fakeregfile_64x64": ["ren_in", "raddr_in", "wen_in", "waddr_in", "wdata_in", "wmask_in"],
}
MACRO_OUTPUTS = {
    "fakeram_256x64": ["rd_out"],
    "fakeregfile_64x64": ["rdata_out"],
}
SOURCE_TEST_PORT = "test port"
SOURCE_TEST_REGISTER = "test register"
SOURCE_REGISTER = "register"
SOURCE_MACRO = "macro"
SOURCE_PORT = "port"
SOURCE_CONSTANT = "constant"


class CollarCheck:
    def __init__(self, design, select_port, test_ports, test_registers, select_inverted=False, select_name=None):
        self.design = design
        self.select_port = select_port
        self.select_inverted = select_inverted
        self.select_name = select_name or select_port
        self.test_ports = set(test_ports)
        self.test_registers = [re.compile(pattern) for pattern in test_registers]
        self.cone_cache = {}
        self.failures = []

    def is_test_register(self, instance_name):
        return any(pattern.search(instance_name) for pattern in self.test_registers)

    def source_kind(self, net):
        """Class of a net that no combinational cell drives."""
        design = self.design
        if net in ("1'b0", "1'b1"):
            return SOURCE_CONSTANT
        if net not in design.driver:
            return "undriven"
        instance_name, _ = design.driver[net]
        if not instance_name:
            return SOURCE_TEST_PORT if net in self.test_ports else SOURCE_PORT
        master = design.instances[instance_name].master
        if master in MACRO_OUTPUTS:
            return SOURCE_MACRO
        if self.is_test_register(instance_name):
            return SOURCE_TEST_REGISTER
        return SOURCE_REGISTER

    def cone(self, net):
        """Classes of the sources in the combinational fan-in cone of a net."""
        if net in self.cone_cache:
            return self.cone_cache[net]
        design = self.design
        sources = set()
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in self.cone_cache:
                sources |= self.cone_cache[current]
                continue
            driver = design.driver.get(current)
            if driver and driver[0] and design.combinational(driver[0]):
                pins = design.inputs(driver[0])
                if not pins:
                    sources.add(SOURCE_CONSTANT)
                for pin in pins:
                    stack.append(design.pin_nets[(driver[0], pin)])
            else:
                sources.add(self.source_kind(current))
        self.cone_cache[net] = frozenset(sources)
        return self.cone_cache[net]

    def constant_value(self, net):
        """Value of a net tied through buffers and inverters, else None."""
        design = self.design
        root, polarity = design.through_buffers(net)
        if root in ("1'b0", "1'b1"):
            return (root == "1'b1") != bool(polarity)
        driver = design.driver.get(root)
        if driver and driver[0] and design.combinational(driver[0]) and not design.inputs(driver[0]):
            value = evaluate(design.function(driver[0], driver[1]), {})
            return value != bool(polarity)
        return None

    def select_polarity(self, net):
        """Polarity of a net that is the select port through buffers and inverters, else None."""
        root, polarity = self.design.through_buffers(net)
        return polarity if root == self.select_port else None

    def select_cells(self, net):
        """Non-buffer cells in the fan-in cone of a net that read the select."""
        design = self.design
        found = set()
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            driver = design.driver.get(current)
            if not (driver and driver[0] and design.combinational(driver[0])):
                continue
            instance_name = driver[0]
            if design.transparent(instance_name) is not None:
                if self.select_polarity(current) is not None:
                    continue
            for pin in design.inputs(instance_name):
                input_net = design.pin_nets[(instance_name, pin)]
                if design.transparent(instance_name) is None and self.select_polarity(input_net) is not None:
                    found.add(instance_name)
                else:
                    stack.append(input_net)
        return found

    def fail(self, macro, pin, reason):
        self.failures.append(f"FAIL {macro}/{pin}: {reason}")

    # The kit has no mux cell, so synthesis builds the collar's 2:1 mux from one
    # AO, OA or OAI cell, or from gates that read the select and one cell that
    # joins them. One level is such a stage driving the pin through buffers
    # alone, with no other cell in the cone reading the select. Its function
    # must pass only functional inputs with the select low and only collar
    # registers or constants with it high.
    def check_input(self, macro, pin, net):
        design = self.design
        selecting = self.select_cells(net)
        if not selecting:
            self.fail(macro, pin, f"no cell in its cone reads {self.select_name}")
            return None
        root, _ = design.through_buffers(net)
        driver = design.driver.get(root)
        if not (driver and driver[0] and design.combinational(driver[0])):
            self.fail(macro, pin, "the pin is not driven by logic through buffers alone")
            return None
        combining = driver[0]

        # The stage is the combining cell and the cells right behind it that read the select
        feeders = {}
        feeder_pins = {}
        for input_pin in design.inputs(combining):
            input_root, polarity = design.through_buffers(design.pin_nets[(combining, input_pin)])
            source = design.driver.get(input_root)
            if source and source[0] in selecting and source[0] != combining:
                feeders[input_pin] = (source[0], polarity)
                feeder_pins[input_pin] = source[1]
        stage = {combining} | {cell for cell, _ in feeders.values()}
        deeper = selecting - stage
        if deeper:
            self.fail(macro, pin, f"{len(deeper)} more cells read {self.select_name} behind the selection stage: " + " ".join(sorted(deeper)[:3]))
            return None

        # Leaves of the stage, each a net after buffers and inverters
        leaves = {}
        for cell in stage:
            for input_pin in design.inputs(cell):
                if cell == combining and input_pin in feeders:
                    continue
                leaf, _ = design.through_buffers(design.pin_nets[(cell, input_pin)])
                if leaf not in leaves:
                    leaves[leaf] = self.classify_leaf(leaf)
        kinds = Counter(leaves.values())
        for leaf, kind in leaves.items():
            if kind not in ("select", "test", "functional", "constant"):
                self.fail(macro, pin, f"selection input {leaf} is {kind}")
                return None
        if not kinds["functional"]:
            self.fail(macro, pin, "the selection stage has no functional input")
            return None

        def output(values):
            def pin_value(cell, input_pin):
                leaf, polarity = design.through_buffers(design.pin_nets[(cell, input_pin)])
                return values[leaf] != bool(polarity)

            inputs = {}
            for input_pin in design.inputs(combining):
                if input_pin in feeders:
                    feeder, polarity = feeders[input_pin]
                    feeder_inputs = {name: pin_value(feeder, name) for name in design.inputs(feeder)}
                    inputs[input_pin] = evaluate(design.function(feeder, feeder_pins[input_pin]), feeder_inputs) != bool(polarity)
                else:
                    inputs[input_pin] = pin_value(combining, input_pin)
            return evaluate(design.function(combining, driver[1]), inputs)

        fixed = {leaf: self.constant_value(leaf) for leaf, kind in leaves.items() if kind == "constant"}
        data = [leaf for leaf, kind in leaves.items() if kind in ("test", "functional")]
        for mode, kept, ignored in ((0, "functional", "test"), (1, "test", "functional")):
            values = dict(fixed)
            values[self.select_port] = (mode == 1) != self.select_inverted
            for leaf in data:
                if leaves[leaf] == ignored and depends(output, values, leaf, data):
                    self.fail(macro, pin, f"in {kept} mode the stage still passes {leaf}")
                    return None
            passed = [leaf for leaf in data if leaves[leaf] == kept and depends(output, values, leaf, data)]
            if kinds[kept] and not passed:
                self.fail(macro, pin, f"in {kept} mode the stage passes none of its {kept} inputs")
                return None

        # Cells that the functional input passes: one, or two for a gate-built mux
        functional_depth = 1
        for feeder, _ in feeders.values():
            for input_pin in design.inputs(feeder):
                leaf, _ = design.through_buffers(design.pin_nets[(feeder, input_pin)])
                if leaves.get(leaf) == "functional":
                    functional_depth = 2
        names = sorted(re.sub(r"_ASAP7_75t_\w+$", "", design.instances[cell].master) for cell in stage)
        return functional_depth, "+".join(names)

    def classify_leaf(self, net):
        if net == self.select_port:
            return "select"
        sources = self.cone(net) - {SOURCE_CONSTANT}
        if not sources:
            return "constant" if self.constant_value(net) is not None else "mixed constant"
        if sources == {SOURCE_TEST_REGISTER}:
            if self.source_kind(net) != SOURCE_TEST_REGISTER:
                return "test logic after its collar register"
            return "test"
        if sources & {SOURCE_TEST_REGISTER, SOURCE_TEST_PORT, "undriven"}:
            return "mixed (" + ", ".join(sorted(sources)) + ")"
        return "functional"

    # Read data: forward to the first registers, test logic only as a tap
    def check_output(self, macro, pin, net):
        design = self.design
        forward = {}
        stack = [(net, 0)]
        captures = []
        taps = 0
        while stack:
            current, depth = stack.pop()
            if forward.get(current, -1) >= depth:
                continue
            forward[current] = depth
            for instance_name, load_pin in design.loads.get(current, []):
                if design.combinational(instance_name):
                    step = 0 if design.transparent(instance_name) is not None else 1
                    for output in design.outputs(instance_name):
                        stack.append((design.pin_nets[(instance_name, output)], depth + step))
                elif self.is_test_register(instance_name):
                    taps += 1
                elif design.instances[instance_name].master in MACRO_INPUTS:
                    self.fail(macro, pin, f"read data reaches macro pin {instance_name}/{load_pin}")
                    return None
                elif load_pin != "D":
                    self.fail(macro, pin, f"read data reaches {instance_name}/{load_pin}, not a data pin")
                    return None
                else:
                    captures.append((instance_name, depth))
            if current in design.port_bits:
                self.fail(macro, pin, f"read data reaches port {current}")
                return None
        if not captures:
            self.fail(macro, pin, "read data reaches no functional register")
            return None

        # Logic on the way to a capture register
        functional = self.functional_cells(forward, captures)
        for instance_name in functional:
            for input_pin in design.inputs(instance_name):
                input_net = design.pin_nets[(instance_name, input_pin)]
                if input_net in forward:
                    continue
                sources = self.cone(input_net)
                bad = sources & {SOURCE_TEST_PORT, SOURCE_TEST_REGISTER, "undriven"}
                if bad:
                    self.fail(macro, pin, f"{instance_name}.{input_pin} on the read path has {', '.join(sorted(bad))} in its cone")
                    return None
        return max(depth for _, depth in captures), len(captures), taps

    def functional_cells(self, forward, captures):
        """Cells of the forward cone that lie on a path to a capture register."""
        design = self.design
        cells = set()
        stack = [design.pin_nets[(instance_name, "D")] for instance_name, _ in captures]
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited or current not in forward:
                continue
            visited.add(current)
            driver = design.driver.get(current)
            if driver and driver[0] and design.combinational(driver[0]):
                cells.add(driver[0])
                for input_pin in design.inputs(driver[0]):
                    stack.append(design.pin_nets[(driver[0], input_pin)])
        return cells


def depends(output, fixed, leaf, data):
    """Whether the output depends on leaf, with the fixed leaves held."""
    others = [other for other in data if other != leaf]
    for pattern in range(1 << len(others)):
        values = dict(fixed)
        for index, other in enumerate(others):
            values[other] = bool(pattern >> index & 1)
        values[leaf] = False
        low = output(values)
        values[leaf] = True
        if output(values) != low:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--select", default="bist_mode")
    parser.add_argument("--select-register", help="the selects come from the one register whose name matches this pattern and whose D is the select port through buffers")
    parser.add_argument("--test-port", action="append", default=[])
    parser.add_argument("--test-register", action="append", default=[])
    parser.add_argument("--macros", type=int, default=36)
    arguments = parser.parse_args()

    design = Design(arguments.netlist, arguments.liberty)
    test_ports = arguments.test_port or ["bist_mode", "scan_en", "scan_mode"]
    test_registers = arguments.test_register or [r"(^|\.)u_bist\.", r"\.u_coef_ram\.", r"\.u_vec_ram\.", r"^bist_start_taken"]
    # The patterns must name something, or the check would pass on nothing
    if arguments.select not in design.ports:
        raise SystemExit(f"FAIL select port {arguments.select} is not a port of the netlist")
    select_net, inverted, select_name = arguments.select, False, arguments.select
    if arguments.select_register:
        pattern = re.compile(arguments.select_register)
        registers = [name for name in design.instances if pattern.search(name)]
        if len(registers) != 1:
            raise SystemExit(f"FAIL {len(registers)} instances match {arguments.select_register}, not one select register")
        register = registers[0]
        if design.combinational(register):
            raise SystemExit(f"FAIL select register {register} is no register")
        data, _ = design.through_buffers(design.pin_nets.get((register, "D"), ""))
        if data != arguments.select:
            raise SystemExit(f"FAIL select register {register} takes {data or 'nothing'} at D, not {arguments.select} through buffers")
        outputs = [pin for pin in design.outputs(register) if (register, pin) in design.pin_nets]
        if len(outputs) != 1 or outputs[0] not in ("Q", "QN"):
            raise SystemExit(f"FAIL select register {register} drives {outputs}, not one Q or QN")
        select_net, inverted, select_name = design.pin_nets[(register, outputs[0])], outputs[0] == "QN", register
        test_registers = [pattern for pattern in test_registers] + [re.escape(register)]
        print(f"select: {select_name}/{outputs[0]} on net {select_net}, D from port {arguments.select}")
    check = CollarCheck(design, select_net, test_ports, test_registers, inverted, select_name)
    for pattern in check.test_registers:
        if not any(pattern.search(name) for name in design.instances):
            raise SystemExit(f"FAIL test register pattern {pattern.pattern} matches no instance")

    macros = sorted(name for name, instance in design.instances.items() if instance.master in MACRO_INPUTS)
    print(f"{'macro':44} {'inputs':>6} {'passed':>6} {'1 cell':>6} {'2 cells':>7} {'read':>5} {'passed':>6} {'depth':>5} {'taps':>5}")
    stages = Counter()
    totals = Counter()
    for macro in macros:
        master = design.instances[macro].master
        counts = Counter()
        for base in MACRO_INPUTS[master]:
            pins = [pin for pin in design.bit_pins[macro] if pin == base or pin.startswith(base + "[")]
            if not pins:
                check.fail(macro, base, "pin is not connected")
            for pin in sorted(pins):
                counts["inputs"] += 1
                result = check.check_input(macro, pin, design.pin_nets[(macro, pin)])
                if result:
                    counts["inputs passed"] += 1
                    counts[f"depth {result[0]}"] += 1
                    stages[result[1]] += 1
        for base in MACRO_OUTPUTS[master]:
            pins = [pin for pin in design.bit_pins[macro] if pin.startswith(base + "[")]
            if not pins:
                check.fail(macro, base, "read data is not connected")
            for pin in sorted(pins):
                counts["read"] += 1
                result = check.check_output(macro, pin, design.pin_nets[(macro, pin)])
                if result:
                    counts["read passed"] += 1
                    counts["depth"] = max(counts["depth"], result[0])
                    counts["taps"] += 1 if result[2] else 0
        totals.update(counts)
        print(f"{macro:44} {counts['inputs']:6d} {counts['inputs passed']:6d} {counts['depth 1']:6d} {counts['depth 2']:7d}"
              f" {counts['read']:5d} {counts['read passed']:6d} {counts['depth']:5d} {counts['taps']:5d}")

    print()
    print("selection stages by cells")
    for name, count in stages.most_common():
        print(f"  {count:6d}  {name}")
    if len(macros) != arguments.macros:
        check.failures.append(f"FAIL macros: {len(macros)} in the netlist, {arguments.macros} expected")
    for line in check.failures[:50]:
        print(line)
    if len(check.failures) > 50:
        print(f"... {len(check.failures) - 50} more failures")
    print(f"{len(macros)} macros: {totals['inputs passed']} of {totals['inputs']} input pins and"
          f" {totals['read passed']} of {totals['read']} read-data bits pass")
    if check.failures:
        print(f"check_collar: FAILED, {len(check.failures)} pins break the rule")
        return 1
    print("check_collar: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
