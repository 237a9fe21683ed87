#!/usr/bin/env python3
"""Scan capture simulation of the lsv netlist, checked against the synthesized netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

import scan_flush

CHAIN_COUNT = 16
POOL_SIZE = 8192
DENSITIES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97)
COVER_TARGET = 2
SHOWN_FAILURES = 20
HERE = Path(__file__).resolve().parent
BENCH = HERE.parent / "tests" / "capture" / "capture_tb.sv"
MACRO_MODELS = scan_flush.MACRO_MODELS
FLOP_CELL = re.compile(r"^DFFHQNx\d+_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = scan_flush.SCAN_FLOP
REPEATER = scan_flush.REPEATER
REFERENCE_FLOP = "SDFHx1_ASAP7_75t_R"
GATE_CELL = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")

# Macro cells: read data pin, stub of the reference and reason of a masked bit
MACRO_CELLS = {
    "fakeram_256x64": ("rd_out", "capture_ram", "coefficient RAM read data unknown"),
    "fakeregfile_64x64": ("rdata_out", "capture_regfile", "vector register file read data unknown"),
}
READ_BITS = 64

# Inputs of a pattern and outputs compared at the capture edge, each list from
# bit 0 of the bench's packed word. Any other input port is held by the bench.
PATTERN_INPUTS = [("rst_n", 1), ("bist_start", 1), ("step_strobe", 1), ("s_axis_tvalid", 1),
                  ("s_axis_tlast", 1), ("m_axis_tready", 1), ("s_axis_tdata", 128)]
HELD_INPUTS = {"clk", "scan_mode", "scan_en", "bist_mode", "scan_in"}
HELD_VALUES = {"clk": 0, "scan_mode": 1, "scan_en": 0, "bist_mode": 0, "scan_in": 0}
COMPARED_OUTPUTS = [("s_axis_tready", 1), ("m_axis_tvalid", 1), ("m_axis_tlast", 1), ("status_busy", 1),
                    ("status_done", 1), ("status_fallback", 1), ("status_error", 1), ("bist_done", 1),
                    ("bist_pass", 1), ("m_axis_tdata", 128)]
UNCOMPARED_OUTPUTS = {"scan_out"}


def fail(message):
    print(f"capture_sim: FAIL {message}")
    sys.exit(1)


scan_flush.fail = fail


def port_bits(ports):
    return [name if width == 1 else f"{name}[{bit}]" for name, width in ports for bit in range(width)]


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


# Netlist reading

DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^(){}\s]*)\s*\)")
TERM = re.compile(r"^(?:\\(\S+)|(\d+)'[bB]([01]+)|([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?)$")


class Netlist:
    """Ports and instances of a flat netlist, every connection as a list of bit nets."""

    def __init__(self, path):
        self.path = path
        text = path.read_text()
        self.inputs = {}
        self.outputs = {}
        self.widths = {}
        for kind, high, low, names in DECLARATION.findall(text):
            width = abs(int(high) - int(low)) + 1 if high else 1
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if high:
                    self.widths[name] = (int(high), int(low))
                if kind == "input":
                    self.inputs[name] = width
                elif kind == "output":
                    self.outputs[name] = width
        if not self.inputs or not self.outputs:
            fail(f"{path}: no ports found")
        self.instances = []
        for cell, name, body in scan_flush.read_instances(path):
            connections = body.split("(", 1)[1]
            found = PIN.findall(connections)
            if len(found) != len(re.findall(r"\.\w+\s*\(", connections)):
                fail(f"{path}: cannot read the connections of {name}")
            pins = {pin: self.bits(expression) for pin, expression in found}
            self.instances.append((cell, name.lstrip("\\"), pins))

    def bits(self, expression):
        """Bit nets of a connection, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            terms = expression.strip("{} ").split(",")
        else:
            terms = [expression] if expression else []
        bits = []
        for term in terms:
            match = TERM.match(term.strip())
            if not match:
                fail(f"{self.path}: cannot read connection '{term.strip()}'")
            escaped, size, constant, name, first, last = match.groups()
            if escaped:
                bits.append(escaped)
            elif constant:
                bits.extend(f"1'b{bit}" for bit in constant.rjust(int(size), "0")[-int(size):])
            elif first is not None:
                high, low = int(first), int(last if last is not None else first)
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            elif name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(name)
        return bits


def read_chain_listing(path):
    """Flop names of every chain, first flop next to scan_in."""
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        header = re.match(r"^chain (\d+) scan_in\[\1\] scan_out\[\1\] length (\d+)", line)
        if header:
            current = int(header.group(1))
            chains[current] = (int(header.group(2)), [])
        elif line.startswith("  ") and current is not None:
            chains[current][1].append(re.sub(r"\\(.)", r"\1", line.strip()))
        else:
            fail(f"{path}: cannot read line '{line}'")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path}: chains {sorted(chains)} listed, not 0 to {CHAIN_COUNT - 1}")
    for chain, (length, names) in chains.items():
        if len(names) != length:
            fail(f"{path}: chain {chain} is listed with length {length} but {len(names)} flops")
    return [chains[chain][1] for chain in range(CHAIN_COUNT)]


# Chains of the final netlist
# Each chain is traced from its scan_in pin through repeaters and flops to its
# scan_out pin, counting inverters. The bit that a flop takes in is the bit
# put on scan_in, inverted by the flop's polarity: the inverters up to its SI
# pin plus one for each QN before it. The chain's polarity counts all of them
# up to scan_out, so a flop's bit leaves the chain inverted by the sum of both.

def trace_chains(netlist, listing):
    instances = {}
    loads = {}
    for cell, name, pins in netlist.instances:
        instances[name] = (cell, pins)
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((name, pin))

    def reach(net):
        """Scan inputs and ports that the net reaches through repeaters, with inverter parity."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                found.append((current, parity))
            for name, pin in loads.get(current, []):
                cell, pins = instances[name]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append((name, parity))
                elif REPEATER.match(cell) and pin == "A" and "Y" in pins:
                    pending.append((pins["Y"][0], parity ^ cell.startswith("INV")))
        return found

    chains = []
    for chain, names in enumerate(listing):
        polarities = []
        net = f"scan_in[{chain}]"
        polarity = 0
        for position, listed in enumerate(names, 1):
            found = reach(net)
            if len(found) != 1 or found[0][0] != listed:
                fail(f"chain {chain} position {position}: the netlist reaches {[f for f, _ in found]} "
                     f"where the listing has {listed}")
            polarity ^= found[0][1]
            polarities.append(polarity)
            net = instances[listed][1]["QN"][0]
            polarity ^= 1
        found = reach(net)
        if len(found) != 1 or found[0][0] != f"scan_out[{chain}]":
            fail(f"chain {chain}: its last flop reaches {[f for f, _ in found]}, not scan_out[{chain}] alone")
        chains.append((names, np.array(polarities, dtype=np.uint8), polarity ^ found[0][1]))
    return chains


# Cell functions
# The kit's models describe each combinational cell with gate primitives,
# which are read here to evaluate the clock gates' enables bit-parallel.

PRIMITIVE = re.compile(r"^\s*(and|or|not|buf|nand|nor|xor|xnor)\s*\(([^;]*)\);", re.M)


def kit_name(cell):
    for flavor in scan_flush.KIT_FLAVORS:
        if cell.endswith(flavor):
            return cell[: -len(flavor)] + scan_flush.KIT_SUFFIX
    return cell


class CellLibrary:
    def __init__(self, model_dir):
        self.modules, _ = scan_flush.read_kit_blocks(model_dir)
        self.outputs = {}
        self.functions = {}

    def output_pins(self, cell):
        name = kit_name(cell)
        if name not in self.outputs:
            if name not in self.modules:
                fail(f"no model for cell {cell}")
            text = self.modules[name]
            pins = set()
            for declaration in re.findall(r"^\s*output\s+(?:reg\s+)?([^;]+);", text, re.M):
                pins.update(pin.strip() for pin in declaration.split(","))
            self.outputs[name] = pins
        return self.outputs[name]

    def function(self, cell):
        """Primitive operations of a combinational cell, in evaluation order."""
        name = kit_name(cell)
        if name not in self.functions:
            if name not in self.modules:
                fail(f"no model for cell {cell}")
            text = self.modules[name]
            body = text.split("// Function", 1)[-1].split("// Timing", 1)[0]
            operations = []
            for kind, arguments in PRIMITIVE.findall(body):
                terms = [term.strip() for term in arguments.split(",")]
                if kind in ("not", "buf"):
                    operations.extend((kind, output, [terms[-1]]) for output in terms[:-1])
                else:
                    operations.append((kind, terms[0], terms[1:]))
            if not operations or re.search(r"\baltos_", body):
                fail(f"cell {cell} has no combinational function in its model")
            ordered = []
            known = {"1'b0", "1'b1"}
            for declaration in re.findall(r"^\s*input\s+([^;]+);", text, re.M):
                known.update(pin.strip() for pin in declaration.split(","))
            while operations:
                ready = [op for op in operations if all(term in known for term in op[2])]
                if not ready:
                    fail(f"cell {cell}: cannot order the primitives of its model")
                for op in ready:
                    ordered.append(op)
                    known.add(op[1])
                operations = [op for op in operations if op not in ready]
            self.functions[name] = ordered
        return self.functions[name]


def apply(kind, values, full):
    if kind in ("buf", "not"):
        result = values[0]
    elif kind in ("and", "nand"):
        result = full
        for value in values:
            result &= value
    elif kind in ("or", "nor"):
        result = 0
        for value in values:
            result |= value
    else:
        result = 0
        for value in values:
            result ^= value
    return result ^ full if kind in ("not", "nand", "nor", "xnor") else result


# Synthesized netlist as the reference

class Reference:
    def __init__(self, netlist, library, flop_index):
        self.netlist = netlist
        self.library = library
        self.flops = {}
        self.gates = []
        self.macros = []
        self.driver = {}
        for number, (cell, name, pins) in enumerate(netlist.instances):
            if FLOP_CELL.match(cell):
                if name not in flop_index:
                    fail(f"{netlist.path}: flop {name} is on no chain of the listing")
                self.flops[name] = number
            elif cell in MACRO_CELLS:
                self.macros.append(number)
            elif GATE_CELL.match(cell):
                self.gates.append(number)
            if cell in MACRO_CELLS:
                outputs = {MACRO_CELLS[cell][0]}
            else:
                outputs = library.output_pins(cell)
            for pin in outputs:
                for net in pins.get(pin, []):
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = number
        missing = set(flop_index) - set(self.flops)
        if missing:
            fail(f"{netlist.path}: {len(missing)} chain flops are not in the synthesized netlist, "
                 f"e.g. {sorted(missing)[0]}")
        # Coefficient RAMs first, so that each kind has one range of read bits
        self.macros.sort(key=lambda number: (netlist.instances[number][0], netlist.instances[number][1]))
        self.enable_nets = [netlist.instances[number][2]["ENA"][0] for number in self.gates]

    def name(self, number):
        return self.netlist.instances[number][1]

    def is_source(self, number):
        cell = self.netlist.instances[number][0]
        return FLOP_CELL.match(cell) or cell in MACRO_CELLS

    def inputs_of(self, number):
        cell, _, pins = self.netlist.instances[number]
        outputs = self.library.output_pins(cell)
        return [net for pin, nets in pins.items() if pin not in outputs for net in nets]

    def order(self, targets):
        """Combinational instances that drive the target nets, each after its own drivers."""
        ordered = []
        done = set()
        open_instances = set()
        for target in targets:
            stack = [(self.driver.get(target), False)]
            while stack:
                number, expanded = stack.pop()
                if number is None or number in done or self.is_source(number):
                    continue
                if expanded:
                    open_instances.discard(number)
                    done.add(number)
                    ordered.append(number)
                    continue
                if number in open_instances:
                    fail(f"{self.netlist.path}: combinational loop through {self.name(number)}")
                open_instances.add(number)
                stack.append((number, True))
                for net in self.inputs_of(number):
                    driver = self.driver.get(net)
                    if driver is not None and driver not in done:
                        stack.append((driver, False))
        return ordered

    def read_nets(self):
        """(macro position, bit, net) of every read data bit."""
        for position, number in enumerate(self.macros):
            cell, _, pins = self.netlist.instances[number]
            nets = pins[MACRO_CELLS[cell][0]]
            if len(nets) != READ_BITS:
                fail(f"macro {self.name(number)} has {len(nets)} read data bits")
            for bit, net in enumerate(reversed(nets)):
                yield position, bit, net

    def dependencies(self, flop_names, nets):
        """Read data bits (as bit sets) behind each flop's data and clock and behind each net."""
        source = {net: 1 << (position * READ_BITS + bit) for position, bit, net in self.read_nets()}
        flop_targets = []
        for name in flop_names:
            pins = self.netlist.instances[self.flops[name]][2]
            flop_targets.append((pins["D"][0], pins["CLK"][0]))
        targets = [net for pair in flop_targets for net in pair] + nets
        value = dict(source)
        for number in self.order(targets):
            cell, _, pins = self.netlist.instances[number]
            combined = 0
            for net in self.inputs_of(number):
                combined |= value.get(net, 0)
            for pin in self.library.output_pins(cell):
                for net in pins.get(pin, []):
                    value[net] = combined
        flops = [value.get(data, 0) | value.get(clock, 0) for data, clock in flop_targets]
        return flops, [value.get(net, 0) for net in nets]

    def evaluate(self, targets, source_value, full):
        """Two-valued values of the target nets, one bit per candidate pattern."""
        value = {"1'b0": 0, "1'b1": full}
        for number in self.order(targets):
            cell, name, pins = self.netlist.instances[number]
            local = {"1'b0": 0, "1'b1": full}
            for pin, nets in pins.items():
                if len(nets) == 1 and pin not in self.library.output_pins(cell):
                    net = nets[0]
                    if net not in value:
                        value[net] = source_value(net)
                    local[pin] = value[net]
            for kind, output, terms in self.library.function(cell):
                if any(term not in local for term in terms):
                    fail(f"{self.netlist.path}: {name} has an input without a connection")
                local[output] = apply(kind, [local[term] for term in terms], full)
            for pin in self.library.output_pins(cell):
                for net in pins.get(pin, []):
                    value[net] = local[pin]
        return [value[net] if net in value else source_value(net) for net in targets]


# Patterns
# A pool of random candidates at several densities is drawn, the clock gates'
# enables are evaluated on it, and the patterns are picked from it so that
# every gate is seen enabled and disabled at least twice where the pool allows.

def draw_patterns(args, flop_names, reference, input_bits):
    generator = np.random.default_rng(args.seed)
    flops = len(flop_names)
    reset = input_bits.index("rst_n")
    fixed = [("zeros", 0.0, 1), ("ones", 1.0, 1), ("reset", 0.0, 0), ("reset", 1.0, 0),
             ("reset", 0.5, 0), ("reset", 0.5, 0)]
    kinds = [kind for kind, _, _ in fixed]
    densities = [density for _, density, _ in fixed]
    resets = [level for _, _, level in fixed]
    for number in range(POOL_SIZE - len(fixed)):
        kinds.append("random")
        densities.append(DENSITIES[number % len(DENSITIES)])
        resets.append(1)

    # The pool's states are kept packed, one row a candidate
    packed_states = np.zeros((POOL_SIZE, (flops + 7) // 8), dtype=np.uint8)
    for candidate, density in enumerate(densities):
        packed_states[candidate] = np.packbits(generator.random(flops) < density, bitorder="little")
    values = generator.random((POOL_SIZE, len(input_bits))) < np.array(densities)[:, None]
    values[:, reset] = np.array(resets, dtype=bool)

    # Enables of the pool, one bit a candidate
    full = (1 << POOL_SIZE) - 1
    packed_inputs = np.packbits(values, axis=0, bitorder="little")
    flop_of_net = {}
    for index, name in enumerate(flop_names):
        flop_of_net[reference.netlist.instances[reference.flops[name]][2]["QN"][0]] = index
    input_of_net = {bit: index for index, bit in enumerate(input_bits)}
    read_nets = {net for _, _, net in reference.read_nets()}

    def source_value(net):
        if net in flop_of_net:
            index = flop_of_net[net]
            column = (packed_states[:, index // 8] >> (index % 8)) & 1
            return int.from_bytes(np.packbits(column, bitorder="little").tobytes(), "little") ^ full
        if net in input_of_net:
            return int.from_bytes(packed_inputs[:, input_of_net[net]].tobytes(), "little")
        if net in read_nets:
            return int.from_bytes(generator.bytes(POOL_SIZE // 8), "little")
        held = re.sub(r"\[\d+\]$", "", net)
        if held in HELD_VALUES:
            return full if HELD_VALUES[held] else 0
        fail(f"{reference.netlist.path}: net {net} has no driver")

    enable_words = reference.evaluate(reference.enable_nets, source_value, full)
    enables = np.array([np.unpackbits(np.frombuffer(value.to_bytes(POOL_SIZE // 8, "little"), dtype=np.uint8),
                                      bitorder="little") for value in enable_words]).T.astype(bool)

    # The fixed patterns, the random ones with most and fewest gates enabled,
    # then greedily those that add most gate states seen fewer than twice
    seen = np.zeros((2, enables.shape[1]), dtype=int)
    chosen = []

    def take(candidate):
        chosen.append(candidate)
        seen[1] += enables[candidate]
        seen[0] += ~enables[candidate]

    for candidate in range(len(fixed)):
        take(candidate)
    randoms = np.arange(len(fixed), POOL_SIZE)
    counts = enables[randoms].sum(axis=1)
    take(int(randoms[np.argmax(counts)]))
    take(int(randoms[np.argmin(counts)]))
    while len(chosen) < args.patterns:
        wanted = seen < COVER_TARGET
        gains = (enables & wanted[1]).sum(axis=1) + (~enables & wanted[0]).sum(axis=1)
        gains[chosen] = 0
        gains[:len(fixed)] = 0
        best = int(np.argmax(gains))
        if gains[best] == 0:
            break
        take(best)
    picked = len(chosen) - len(fixed)
    for candidate in randoms:
        if len(chosen) >= args.patterns:
            break
        if candidate not in chosen:
            take(int(candidate))
    if len(chosen) > args.patterns:
        fail(f"{len(chosen)} patterns are needed for the fixed ones and the clock gates, "
             f"more than the {args.patterns} asked for")

    states = np.unpackbits(packed_states[chosen], axis=1, count=flops, bitorder="little")
    covered = int((seen > 0).sum())
    kinds = [kinds[c] for c in chosen]
    summary = ", ".join(f"{kind} {kinds.count(kind)}" for kind in dict.fromkeys(kinds))
    summary += f", of which {picked} picked for the clock gates"
    return (states, values[chosen].astype(np.uint8), kinds, enables[chosen].astype(np.uint8), summary, covered)


# Bench files

def escaped(name):
    return f"\\{name} "


def write_reference(reference, flop_index, path):
    """The synthesized netlist as module lsv_reference, with loadable flops and macro stubs.

    Each flop becomes the kit's scan flop, whose SI the bench drives with the
    flop's pattern bit and whose SE follows the bench's reference_load.
    """
    text = reference.netlist.path.read_text()
    text, count = re.subn(r"^module\s+lsv\s*\(", "module lsv_reference(", text, flags=re.M)
    if count != 1:
        fail(f"{reference.netlist.path}: module lsv not found once")
    macro_position = {reference.name(number): position for position, number in enumerate(reference.macros)}

    def replace(match):
        indent, cell, name = match.group(1), match.group(2), match.group(3).lstrip("\\")
        if FLOP_CELL.match(cell):
            return (f"{indent}{REFERENCE_FLOP} {match.group(3)}{match.group(4)}.SE(capture_tb.reference_load), "
                    f".SI(capture_tb.reference_state[{flop_index[name]}]),")
        if cell in MACRO_CELLS:
            stub = MACRO_CELLS[cell][1]
            return f"{indent}{stub} #(.INDEX({macro_position[name]})) {match.group(3)}{match.group(4)}"
        return match.group(0)

    header = re.compile(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)
    text = header.sub(replace, text)
    replaced = text.count("(capture_tb.reference_load)")
    if replaced != len(flop_index):
        fail(f"{reference.netlist.path}: {replaced} flops replaced, not {len(flop_index)}")
    path.write_text(f"// Generated by scripts/capture_sim.py from {reference.netlist.path}\n" + text)


def write_probes(work, source, flop_names, final_flops, reference, final_macros):
    header = f"// Generated by scripts/capture_sim.py for {source}\n"
    (work / "capture_sizes.svh").write_text(
        header + f"localparam int Flops = {len(flop_names)};\n"
        f"localparam int Gates = {len(reference.gates)};\nlocalparam int Macros = {len(reference.macros)};\n")
    for name in flop_names:
        if name not in final_flops:
            fail(f"{source}: chain flop {name} is not in the netlist")
    lines = [header, "task automatic sample_loaded();\n"]
    for index, name in enumerate(flop_names):
        lines.append(f"  loaded[{index}] = ~dut.{escaped(name)}.QN;\n")
        lines.append(f"  reference_loaded[{index}] = ~reference.{escaped(name)}.QN;\n")
    lines.append("endtask\n\ntask automatic sample_expected();\n")
    for index, name in enumerate(flop_names):
        lines.append(f"  expected[{index}] = ~reference.{escaped(name)}.QN;\n")
    lines.append("endtask\n\ntask automatic sample_read_data();\n")
    for position, number in enumerate(reference.macros):
        cell, name, _ = reference.netlist.instances[number]
        if final_macros.get(name) != cell:
            fail(f"{source}: macro {name} ({cell}) is not in the netlist")
        lines.append(f"  read_data[{position}] = dut.{escaped(name)}.{MACRO_CELLS[cell][0]};\n")
    lines.append("endtask\n\ntask automatic sample_enables();\n")
    for position, number in enumerate(reference.gates):
        lines.append(f"  enables[{position}] = reference.{escaped(reference.name(number))}.ENA;\n")
    lines.append("endtask\n")
    (work / "capture_probes.svh").write_text("".join(lines))


def bit_lines(rows):
    """Rows of bits, bit 0 first, as lines of characters with bit 0 last."""
    return "\n".join("".join("01"[bit] for bit in row[::-1]) for row in rows) + "\n"


def write_stimulus(work, chains, flop_index, states, values, shift):
    """scan_in words for every shift cycle: each pattern loaded, then an unload behind the last."""
    patterns = len(states)
    words = np.zeros(((patterns + 1) * shift, CHAIN_COUNT), dtype=np.uint8)
    for chain, (names, polarities, _) in enumerate(chains):
        length = len(names)
        indices = np.array([flop_index[name] for name in names])
        for pattern in range(patterns):
            # The bit put on scan_in before shift edge k + 1 ends at position shift - k
            rows = pattern * shift + shift - np.arange(1, length + 1)
            words[rows, chain] = states[pattern, indices] ^ polarities
    (work / "load.mem").write_text(bit_lines(words))
    (work / "states.mem").write_text(bit_lines(states))
    (work / "inputs.mem").write_text(bit_lines(values))
    return len(words)


# Results

CODES = np.full(256, 2, dtype=np.uint8)
CODES[ord("0")] = 0
CODES[ord("1")] = 1


def codes(line):
    """0, 1 or 2 (unknown) for each bit of a %b line, bit 0 first."""
    return CODES[np.frombuffer(line.encode()[::-1], dtype=np.uint8)]


def read_unload(path, cycles):
    lines = path.read_text().split()
    if len(lines) != cycles:
        fail(f"{path}: {len(lines)} lines of scan_out where {cycles} were expected")
    for number, line in enumerate(lines):
        if len(line) != CHAIN_COUNT or set(line) - set("01xXzZ"):
            fail(f"{path}: cannot read line {number + 1} '{line}'")
    return np.array([codes(line) for line in lines])


def read_captures(path, patterns, sizes):
    """Per pattern: the lines the bench writes at its capture edge, as bit codes."""
    records = []
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] == "pattern":
            current = {"read": {}}
            records.append(current)
            if int(words[1]) != len(records) - 1:
                fail(f"{path}: line {number} names pattern {words[1]} out of order")
        elif current is not None and len(words) == 2 and words[0] in sizes:
            if len(words[1]) != sizes[words[0]]:
                fail(f"{path}: line {number} has {len(words[1])} bits of {words[0]}, not {sizes[words[0]]}")
            current[words[0]] = codes(words[1])
        elif current is not None and len(words) == 3 and words[0] == "read" and len(words[2]) == READ_BITS:
            current["read"][int(words[1])] = codes(words[2])
        else:
            fail(f"{path}: cannot read line {number} '{line[:80]}'")
    if len(records) != patterns:
        fail(f"{path}: {len(records)} patterns recorded where {patterns} were captured")
    for pattern, record in enumerate(records):
        if set(record) != set(sizes) | {"read"}:
            fail(f"{path}: pattern {pattern} lacks {sorted(set(sizes) - set(record))}")
    return records


def unknown_reads(record, macros):
    """Read data bits that the netlist's macros showed as unknown, as a bit set."""
    unknown = 0
    for position in range(macros):
        if position not in record["read"]:
            fail(f"read data of macro {position} not recorded")
        for bit in np.nonzero(record["read"][position] == 2)[0]:
            unknown |= 1 << (position * READ_BITS + int(bit))
    return unknown


def mask_reason(hit, kind_ranges):
    kinds = [reason for reason, bits in kind_ranges if hit & bits]
    return " and ".join(kinds)


# Main check

def run_check(args):
    started = time.monotonic()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist_path = Path(args.netlist)
    reference_path = Path(args.reference)
    for path in [netlist_path, reference_path, Path(args.chains), BENCH, *MACRO_MODELS]:
        if not path.is_file():
            fail(f"missing file {path}")
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set, so the kit's cell models cannot be found")
    model_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    command = shlex.split(args.sim)
    if not command:
        fail("no simulator command")
    if args.patterns < 1:
        fail(f"{args.patterns} patterns asked for")

    # Chains and flops
    listing = read_chain_listing(Path(args.chains))
    final = Netlist(netlist_path)
    chains = trace_chains(final, listing)
    flop_names = [name for names in listing for name in names]
    flop_index = {name: index for index, name in enumerate(flop_names)}
    if len(flop_index) != len(flop_names):
        fail(f"{args.chains} lists a flop twice")
    shift = max(len(names) for names in listing)

    # Ports
    input_bits = port_bits(PATTERN_INPUTS)
    output_bits = port_bits(COMPARED_OUTPUTS)
    library = CellLibrary(model_dir)
    synthesized = Netlist(reference_path)
    for netlist in (final, synthesized):
        functional = {port: width for port, width in netlist.inputs.items() if port not in HELD_INPUTS}
        if functional != dict(PATTERN_INPUTS):
            fail(f"{netlist.path}: functional inputs {sorted(functional)} differ from the bench's")
        compared = {port: width for port, width in netlist.outputs.items() if port not in UNCOMPARED_OUTPUTS}
        if compared != dict(COMPARED_OUTPUTS):
            fail(f"{netlist.path}: outputs {sorted(compared)} differ from the bench's")
    reference = Reference(synthesized, library, flop_index)
    final_flops = {name for cell, name, _ in final.instances if SCAN_FLOP.match(cell)}
    off_chain = final_flops - set(flop_names)
    if any(not name.startswith("spare_") for name in off_chain):
        fail(f"scan flops on no chain that are no spares, e.g. {sorted(n for n in off_chain if not n.startswith('spare_'))[0]}")
    final_macros = {name: cell for cell, name, _ in final.instances if cell in MACRO_CELLS}
    if len(final_macros) != len(reference.macros):
        fail(f"{len(final_macros)} macros in the netlist, {len(reference.macros)} in the synthesized netlist")
    print(f"netlist {netlist_path}: {len(flop_names)} flops on {CHAIN_COUNT} chains, "
          f"{len(off_chain)} spare flops on none, {len(final_macros)} macros")
    print(f"reference {reference_path}: {len(reference.flops)} flops, {len(reference.gates)} clock gates, "
          f"{len(reference.macros)} macros")

    # Read data behind each flop, output and clock gate enable
    flop_depends, net_depends = reference.dependencies(flop_names, output_bits + reference.enable_nets)
    output_depends = net_depends[:len(output_bits)]
    enable_depends = net_depends[len(output_bits):]
    kind_ranges = []
    for cell, (_, _, reason) in MACRO_CELLS.items():
        bits = 0
        for position, number in enumerate(reference.macros):
            if reference.netlist.instances[number][0] == cell:
                bits |= ((1 << READ_BITS) - 1) << (position * READ_BITS)
        kind_ranges.append((reason, bits))
    print(f"behind macro read data: {sum(1 for d in flop_depends if d)} flops, "
          f"{sum(1 for d in output_depends if d)} outputs, {sum(1 for d in enable_depends if d)} clock gate enables")

    # Patterns
    states, values, kinds, predicted, summary, covered = draw_patterns(args, flop_names, reference, input_bits)
    patterns = len(states)
    print(f"patterns {patterns} ({summary}), seed {args.seed}; by evaluation they show "
          f"{covered} of the {2 * len(reference.gates)} enabled and disabled gate states")

    # Bench files
    models = work / "cells.v"
    cells = {cell for cell, _, _ in final.instances} | {cell for cell, _, _ in synthesized.instances}
    connected = {cell for cell, _, pins in final.instances + synthesized.instances if pins}
    cells = (cells - set(MACRO_CELLS) - {c for c in cells if FLOP_CELL.match(c)}) | {REFERENCE_FLOP}
    connected.add(REFERENCE_FLOP)
    scan_flush.write_cell_models(cells, connected, model_dir, models)
    reference_copy = work / "reference.v"
    write_reference(reference, flop_index, reference_copy)
    write_probes(work, netlist_path, flop_names, final_flops, reference, final_macros)
    cycles = write_stimulus(work, chains, flop_index, states, values, shift)
    file_list = work / "files.f"
    sources = [models, *MACRO_MODELS, netlist_path, reference_copy, BENCH]
    file_list.write_text(f"+incdir+{work.resolve()}\n" + "\n".join(str(p.resolve()) for p in sources) + "\n")

    # Simulation
    unload_path = work / "unload.txt"
    capture_path = work / "capture.txt"
    for path in (unload_path, capture_path):
        if path.exists():
            path.unlink()
    command += [f"+work={work.resolve()}", f"+patterns={patterns}", f"+shift={shift}"]
    log_path = work / "sim.log"
    simulated = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"simulation ran past {args.timeout} s (log {log_path})")
        except OSError as error:
            fail(f"simulator could not start: {error}")
    simulated = time.monotonic() - simulated
    if status != 0:
        fail(f"simulation exited with {status} (log {log_path})")
    if f"capture_tb: {patterns} patterns captured in {cycles} shift cycles" not in log_path.read_text():
        fail(f"simulation did not finish its patterns (log {log_path})")
    unload = read_unload(unload_path, cycles)
    sizes = {"loaded": len(flop_names), "reference_loaded": len(flop_names), "expected": len(flop_names),
             "enables": len(reference.gates),
             "final": len(output_bits), "reference": len(output_bits)}
    records = read_captures(capture_path, patterns, sizes)

    failures = []

    # Load: every flop of both netlists holds its pattern bit before the capture edge
    wrong_loads = {}
    for key, netlist in (("loaded", "netlist"), ("reference_loaded", "reference")):
        loaded = np.array([record[key] for record in records])
        wrong_load = np.argwhere(loaded != states)
        wrong_loads[netlist] = len(wrong_load)
        if len(wrong_load):
            pattern, index = wrong_load[0]
            failures.append(f"{plural(len(wrong_load), 'flop state')} of the {netlist} differ from the pattern "
                            f"before the capture edge, first {flop_names[index]} in pattern {pattern}")

    # Unloaded response, each bit turned back into the captured value of its flop
    captured = np.full((patterns, len(flop_names)), 2, dtype=np.uint8)
    for chain, (names, polarities, chain_polarity) in enumerate(chains):
        length = len(names)
        indices = np.array([flop_index[name] for name in names])
        positions = length - np.arange(length)
        for pattern in range(patterns):
            rows = (pattern + 1) * shift + np.arange(length)
            seen = unload[rows, chain]
            flip = polarities[positions - 1] ^ chain_polarity
            captured[pattern, indices[positions - 1]] = np.where(seen == 2, 2, seen ^ flip)
    expected = np.array([record["expected"] for record in records])
    if args.flip_expected:
        pattern = patterns // 2
        index = int(np.nonzero(expected[pattern] != 2)[0][0])
        expected[pattern, index] ^= 1
        print(f"capture_sim: expected value of {flop_names[index]} in pattern {pattern} flipped")

    masked = {}
    unexplained = []
    for pattern, record in enumerate(records):
        unknown = unknown_reads(record, len(reference.macros))
        for index in np.nonzero(expected[pattern] == 2)[0]:
            hit = flop_depends[index] & unknown
            if hit:
                reason = mask_reason(hit, kind_ranges)
                masked[reason] = masked.get(reason, 0) + 1
            else:
                unexplained.append((pattern, index))
    known = expected != 2
    wrong = np.argwhere(known & (captured != 2) & (captured != expected))
    unknown_seen = np.argwhere(known & (captured == 2))
    compared = int(known.sum())
    behind_reads = np.array([bool(depends) for depends in flop_depends])
    compared_behind = int((known & behind_reads[None, :]).sum())
    position_of = {name: (chain, position) for chain, names in enumerate(listing)
                   for position, name in enumerate(names, 1)}

    def describe(pattern, index):
        chain, position = position_of[flop_names[index]]
        return (f"pattern {pattern} ({kinds[pattern]}) flop {flop_names[index]} chain {chain} "
                f"position {position}: expected {'01x'[expected[pattern, index]]}, "
                f"unloaded {'01x'[captured[pattern, index]]}")

    for pattern, index in [*wrong[:SHOWN_FAILURES], *unknown_seen[:SHOWN_FAILURES]]:
        print(f"mismatch {describe(pattern, index)}")
    failing = {}
    for pattern, index in [*wrong, *unknown_seen]:
        failing.setdefault(int(index), []).append(int(pattern))
    for index, failed in sorted(failing.items())[:SHOWN_FAILURES]:
        chain, position = position_of[flop_names[index]]
        print(f"failing flop {flop_names[index]} chain {chain} position {position} in "
              f"{plural(len(failed), 'pattern')}: {' '.join(str(pattern) for pattern in failed)}")
    if len(wrong):
        flops = len({index for _, index in wrong})
        failures.append(f"{plural(len(wrong), 'mismatched bit')} at {plural(flops, 'flop')}, "
                        f"first {describe(*wrong[0])}")
    if len(unknown_seen):
        flops = len({index for _, index in unknown_seen})
        failures.append(f"{plural(len(unknown_seen), 'unknown unloaded bit')} where the expected value is "
                        f"known, at {plural(flops, 'flop')}, first {describe(*unknown_seen[0])}")
    if unexplained:
        pattern, index = unexplained[0]
        failures.append(f"{plural(len(unexplained), 'expected bit')} unknown without unknown read data "
                        f"behind it, first {flop_names[index]} in pattern {pattern}")

    # Outputs at the capture edge
    output_compared = 0
    output_masked = {}
    output_wrong = []
    for pattern, record in enumerate(records):
        unknown = unknown_reads(record, len(reference.macros))
        for bit, (seen, wanted) in enumerate(zip(record["final"], record["reference"])):
            if wanted == 2:
                hit = output_depends[bit] & unknown
                if hit:
                    reason = mask_reason(hit, kind_ranges)
                    output_masked[reason] = output_masked.get(reason, 0) + 1
                else:
                    output_wrong.append(f"{output_bits[bit]} unknown in the reference in pattern {pattern}")
            else:
                output_compared += 1
                if seen != wanted:
                    output_wrong.append(f"{output_bits[bit]} is {'01x'[seen]}, expected {'01x'[wanted]} "
                                        f"in pattern {pattern}")
    if output_wrong:
        failures.append(f"{plural(len(output_wrong), 'output bit')} wrong at the capture edge, "
                        f"first {output_wrong[0]}")

    # Clock gates
    enables = np.array([record["enables"] for record in records])
    gate_names = [reference.name(number) for number in reference.gates]
    print()
    print(f"{'clock gate':<52} {'enabled':>7} {'disabled':>8} {'unknown':>7}")
    both_ways = 0
    for gate, name in enumerate(gate_names):
        on, off, unknown = (int((enables[:, gate] == level).sum()) for level in (1, 0, 2))
        both_ways += on > 0 and off > 0
        print(f"{name.replace('.g_x1.u_icg', ''):<52} {on:>7} {off:>8} {unknown:>7}")
    independent = np.array([not depends for depends in enable_depends])
    disagree = np.argwhere((enables != 2) & (enables != predicted) & independent[None, :])
    if len(disagree):
        pattern, gate = disagree[0]
        failures.append(f"{plural(len(disagree), 'gate enable')} differ from the pattern selection's "
                        f"evaluation, first {gate_names[gate]} in pattern {pattern}")

    # Summary
    toggled = int(((expected == 0).any(axis=0) & (expected == 1).any(axis=0)).sum())
    unloaded = patterns * len(flop_names)
    print()
    print(f"patterns                   {patterns} ({summary})")
    print(f"shift cycles               {cycles}, {shift} a pattern")
    print(f"flop states loaded         {unloaded}, differing from the pattern: {wrong_loads['netlist']} in "
          f"the netlist, {wrong_loads['reference']} in the reference")
    print(f"unloaded bits              {unloaded}")
    print(f"  compared                 {compared}, of which {compared_behind} behind macro read data")
    for reason, count in sorted(masked.items()):
        print(f"  masked, {reason:<40} {count}")
    print(f"  unknown without a cause  {len(unexplained)}")
    print(f"  mismatched               {len(wrong)}, unknown where known {len(unknown_seen)}")
    print(f"output bits                {patterns * len(output_bits)}, compared {output_compared}")
    for reason, count in sorted(output_masked.items()):
        print(f"  masked, {reason:<40} {count}")
    print(f"flops seen 0 and 1         {toggled} of {len(flop_names)}")
    print(f"clock gates                {both_ways} of {len(gate_names)} seen enabled and disabled")
    print(f"run time                   {time.monotonic() - started:.0f} s, of which simulation {simulated:.0f} s")

    for failure in failures:
        print(f"capture_sim: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"capture_sim: passed, {patterns} patterns, {compared} bits compared, seed {args.seed}")


# Bad input: one flop's data input tied low

def cut_flop(args):
    listing = read_chain_listing(Path(args.chains))
    name = listing[args.chain][args.position - 1]
    text = Path(args.netlist).read_text()
    match = re.search(r"^\s*SDF\S+\s+" + re.escape(escaped(name)) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not match or len(re.findall(r"\.D\(", match.group(1))) != 1:
        fail(f"flop {name} with one D pin is not in {args.netlist}")
    instance = re.sub(r"\.D\([^)]*\)", ".D(1'b0)", match.group(0))
    Path(args.out).write_text(text[:match.start()] + instance + text[match.end():])
    print(f"capture_sim: D of {name} (chain {args.chain}, position {args.position}) tied low in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="capture patterns through every chain")
    check.add_argument("--netlist", required=True, help="final netlist")
    check.add_argument("--chains", required=True, help="chain listing that the flow writes")
    check.add_argument("--reference", required=True, help="synthesized netlist before scan insertion")
    check.add_argument("--work", required=True)
    check.add_argument("--sim", required=True, help="simulator command, reading the file list WORK/files.f")
    check.add_argument("--patterns", type=int, default=64)
    check.add_argument("--seed", type=int, default=1)
    check.add_argument("--timeout", type=int, default=1200, help="seconds")
    check.add_argument("--flip-expected", action="store_true",
                       help="flip one known expected bit, which must fail the run")

    cutter = commands.add_parser("cut", help="write a copy with one flop's data input tied low")
    cutter.add_argument("--netlist", required=True)
    cutter.add_argument("--chains", required=True)
    cutter.add_argument("--chain", type=int, required=True)
    cutter.add_argument("--position", type=int, required=True, help="counted from 1 at scan_in")
    cutter.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "check":
        run_check(args)
    else:
        cut_flop(args)


if __name__ == "__main__":
    main()
