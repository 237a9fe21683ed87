#!/usr/bin/env python3
"""Scan shift simulation of the lsv netlist through every chain."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAIN_COUNT = 16
LENGTH_SPREAD = 10
LEARN_WINDOW = 256
SEARCH_MARGIN = 64
KIT_SUFFIX = "_ASAP7_75t_R"
KIT_FLAVORS = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
HERE = Path(__file__).resolve().parent
BENCH = HERE.parent / "tests" / "scan" / "scan_flush_tb.sv"
MACRO_MODELS = [HERE.parent / "tb" / "macros" / "fakeram_256x64.v",
                HERE.parent / "tb" / "macros" / "fakeregfile_64x64.v"]


def fail(message):
    print(f"scan_flush: FAIL {message}")
    sys.exit(1)


# Netlist reading

def read_instances(netlist):
    """Yield (cell, name, text) for each instance of the top module."""
    cell = None
    for line in netlist.read_text().splitlines():
        if cell is None:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name, lines = match.group(1), match.group(2), [line]
        else:
            lines.append(line)
        if line.rstrip().endswith(");"):
            yield cell, name, "\n".join(lines)
            cell = None
    if cell is not None:
        fail(f"{netlist}: instance {name} is not closed")


def read_chain_listing(path):
    """Chain lengths from the listing's headers, each checked against its flop lines."""
    lengths = {}
    members = {}
    current = None
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        header = re.match(r"^chain (\d+) scan_in\[\1\] scan_out\[\1\] length (\d+)", line)
        if header:
            current = int(header.group(1))
            lengths[current] = int(header.group(2))
            members[current] = 0
        elif line.startswith("  ") and current is not None:
            members[current] += 1
        else:
            fail(f"{path}: cannot read line '{line}'")
    for chain, length in lengths.items():
        if members[chain] != length:
            fail(f"{path}: chain {chain} is listed with length {length} but {members[chain]} flops")
    return lengths


# Cell models
# The kit ships models of its RVT cells only. The LVT and SLVT cells behave
# the same, so each one gets a renamed copy of its RVT model. Physical cells
# (taps, fill, decaps) have no model and get an empty module.

def read_kit_blocks(model_dir):
    modules = {}
    primitives = {}
    for path in sorted(model_dir.glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    if not modules or not primitives:
        fail(f"no cell models found in {model_dir}")
    return modules, primitives


def write_cell_models(cells, connected, model_dir, out_path):
    modules, primitives = read_kit_blocks(model_dir)
    blocks = []
    missing = []
    for cell in sorted(cells):
        flavor = next((f for f in KIT_FLAVORS if cell.endswith(f)), None)
        kit_name = cell[: -len(flavor)] + KIT_SUFFIX if flavor else None
        if kit_name in modules:
            block = re.sub(r"^module\s+\w+", f"module {cell}", modules[kit_name], count=1)
            blocks.append(f"`celldefine\n{block}\n`endcelldefine\n")
        elif cell not in connected:
            blocks.append(f"module {cell};\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        fail(f"no model for cells {', '.join(missing)}")
    with open(out_path, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for name in sorted(primitives):
            out.write(primitives[name] + "\n\n")
        out.write("\n".join(blocks))


# Stimulus and response

def make_stimulus(limit, seed):
    """0011 repeated, then random words, as lists of 16 bits per cycle."""
    generator = random.Random(seed)
    words = []
    for cycle in range(limit):
        bit = (cycle >> 1) & 1
        words.append([bit] * CHAIN_COUNT)
    for _ in range(3 * limit):
        words.append([generator.getrandbits(1) for _ in range(CHAIN_COUNT)])
    return words


def read_response(path, cycles):
    lines = path.read_text().split()
    if len(lines) != cycles:
        fail(f"{path}: {len(lines)} lines of scan_out where {cycles} were expected")
    response = []
    for number, line in enumerate(lines):
        if len(line) != CHAIN_COUNT or set(line) - set("01xXzZ"):
            fail(f"{path}: cannot read line {number + 1} '{line}'")
        response.append(line[::-1].lower())
    return response


def learn_chain(stimulus, response, chain, limit):
    """Lengths and polarities that reproduce the learning window exactly."""
    start = 2 * limit
    window = range(start, start + LEARN_WINDOW)
    fits = []
    for length in range(1, limit + 1):
        for inverted in (0, 1):
            expected = (str(stimulus[j - length][chain] ^ inverted) for j in window)
            if all(response[j][chain] == bit for j, bit in zip(window, expected)):
                fits.append((length, inverted))
    return fits


def check_chain(stimulus, response, chain, length, inverted):
    """Wrong and unknown bits from the first cycle the chain has been filled."""
    wrong = []
    unknown = []
    for j in range(length, len(response)):
        seen = response[j][chain]
        if seen not in "01":
            unknown.append(j)
        elif int(seen) != stimulus[j - length][chain] ^ inverted:
            wrong.append(j)
    return wrong, unknown


# Bad inputs
# The flops are found by tracing the chain in the netlist from its scan input,
# through buffers and inverters, because the chain listing can come from
# another layout run. "tie" ties the scan input of one flop high, which cuts
# its chain there. "swap" swaps the scan inputs of that flop and the next one,
# which leaves the chain one flop short and the flop looping on itself.

PIN = re.compile(r"\.(\w+)\(\s*([^(){},]+?)\s*\)")
REPEATER = re.compile(r"^(BUF|HB\d|INV)\w*_ASAP7_75t_(R|L|SL)$")


def next_flop(net, loads, instances):
    """The scan flop whose SI the net reaches through repeaters."""
    found = set()
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.add(name)
            elif REPEATER.match(cell) and pin == "A" and "Y" in pins:
                pending.append(pins["Y"])
    if len(found) != 1:
        fail(f"net {net} reaches {len(found)} scan inputs")
    return found.pop()


def break_chain(netlist, mode, chain, position, out_path):
    instances = {}
    loads = {}
    for cell, name, text in read_instances(netlist):
        pins = dict(PIN.findall(text))
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    order = []
    net = f"scan_in[{chain}]"
    while len(order) < position + 1:
        flop = next_flop(net, loads, instances)
        order.append(flop)
        net = instances[flop][1]["QN"]
    first, second = order[position - 1], order[position]

    text = netlist.read_text()
    if mode == "tie":
        text = set_scan_input(text, first, "1'b1")
        change = f"SI of {first} tied high"
    else:
        first_net = instances[first][1]["SI"]
        second_net = instances[second][1]["SI"]
        text = set_scan_input(set_scan_input(text, first, second_net), second, first_net)
        change = f"SI of {first} and {second} swapped"
    out_path.write_text(text)
    print(f"scan_flush: {change} (chain {chain}, flop {position}) in {out_path}")


def set_scan_input(text, name, net):
    match = re.search(r"^\s*SDF\S+\s+" + re.escape(name) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not match or len(re.findall(r"\.SI\(", match.group(1))) != 1:
        fail(f"flop {name} with one SI pin is not in the netlist")
    instance = re.sub(r"\.SI\([^)]*\)", f".SI({net})", match.group(0))
    return text[:match.start()] + instance + text[match.end():]


# Main check

def run_check(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(args.netlist)
    for path in [netlist, Path(args.chains), BENCH, *MACRO_MODELS]:
        if not path.is_file():
            fail(f"missing file {path}")
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set, so the kit's cell models cannot be found")
    model_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    command = shlex.split(args.sim)
    if not command:
        fail("no simulator command")

    listed = read_chain_listing(Path(args.chains))
    if len(listed) != CHAIN_COUNT:
        fail(f"{args.chains} lists {len(listed)} chains, not {CHAIN_COUNT}")

    # Netlist cells
    cells = set()
    connected = set()
    scan_flops = 0
    spare_flops = 0
    for cell, name, text in read_instances(netlist):
        cells.add(cell)
        if "." in text.split("(", 1)[1]:
            connected.add(cell)
        if SCAN_FLOP.match(cell):
            # Spare flops are kept off the chains
            if name.startswith("spare_"):
                spare_flops += 1
            else:
                scan_flops += 1
    cells -= {"fakeram_256x64", "fakeregfile_64x64"}
    models = work / "cells.v"
    write_cell_models(cells, connected, model_dir, models)

    # Stimulus
    limit = max(listed.values()) + SEARCH_MARGIN
    stimulus = make_stimulus(limit, args.seed)
    stimulus_path = work / "stimulus.mem"
    with open(stimulus_path, "w") as out:
        for word in stimulus:
            out.write("".join(str(bit) for bit in reversed(word)) + "\n")

    # Simulation
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(p.resolve()) for p in [models, *MACRO_MODELS, netlist, BENCH]) + "\n")
    response_path = work / "scan_out.txt"
    if response_path.exists():
        response_path.unlink()
    command += [
        f"+stimulus={stimulus_path}", f"+out={response_path}", f"+cycles={len(stimulus)}"]
    log_path = work / "sim.log"
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"simulation ran past {args.timeout} s (log {log_path})")
        except OSError as error:
            fail(f"simulator could not start: {error}")
    if status != 0:
        fail(f"simulation exited with {status} (log {log_path})")
    if f"scan_flush_tb: {len(stimulus)} cycles shifted" not in log_path.read_text():
        fail(f"simulation did not finish its shift (log {log_path})")
    response = read_response(response_path, len(stimulus))

    # Chains
    failures = []
    lengths = {}
    print(f"{'chain':>5} {'length':>6} {'listed':>6} {'output':>8} {'checked':>7} {'wrong':>5} {'unknown':>7}")
    for chain in range(CHAIN_COUNT):
        fits = learn_chain(stimulus, response, chain, limit)
        if len(fits) == 1:
            length, inverted = fits[0]
            lengths[chain] = length
        else:
            # No single fit, so the bits are judged against the listed length.
            failures.append(f"chain {chain}: {len(fits)} lengths and polarities up to {limit} "
                            "reproduce the flushed pattern")
            length = listed[chain]
            inverted = min((0, 1), key=lambda i: len(check_chain(stimulus, response, chain, length, i)[0]))
        wrong, unknown = check_chain(stimulus, response, chain, length, inverted)
        polarity = "inverted" if inverted else "true"
        shown = str(length) if chain in lengths else "-"
        print(f"{chain:>5} {shown:>6} {listed[chain]:>6} {polarity:>8} {len(response) - length:>7} "
              f"{len(wrong):>5} {len(unknown):>7}")
        if wrong:
            failures.append(f"chain {chain}: {len(wrong)} wrong bits, first at cycle {wrong[0]}")
        if unknown:
            failures.append(f"chain {chain}: {len(unknown)} unknown bits, first at cycle {unknown[0]}")
        if chain in lengths and length != listed[chain]:
            failures.append(f"chain {chain}: {length} flops shifted, {listed[chain]} listed")

    if len(lengths) == CHAIN_COUNT:
        spread = max(lengths.values()) - min(lengths.values())
        total = sum(lengths.values())
        print(f"lengths {min(lengths.values())} to {max(lengths.values())}, {total} flops on chains, "
              f"{scan_flops} scan flops in the netlist beside {spare_flops} spare flops")
        if spread > LENGTH_SPREAD:
            failures.append(f"chain lengths differ by {spread} flops, more than {LENGTH_SPREAD}")
        if total != scan_flops:
            failures.append(f"{total} flops on chains but {scan_flops} scan flops in the netlist")

    for failure in failures:
        print(f"scan_flush: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"scan_flush: passed, {CHAIN_COUNT} chains, {len(stimulus)} shift cycles, seed {args.seed}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="shift a pattern through every chain")
    check.add_argument("--netlist", required=True)
    check.add_argument("--chains", required=True, help="chain listing that the flow writes")
    check.add_argument("--work", required=True)
    check.add_argument("--sim", required=True, help="simulator command, reading the file list WORK/files.f")
    check.add_argument("--seed", type=int, default=1)
    check.add_argument("--timeout", type=int, default=600, help="seconds")

    breaker = commands.add_parser("break", help="write a copy with one chain cut")
    breaker.add_argument("--netlist", required=True)
    breaker.add_argument("--mode", choices=["tie", "swap"], required=True)
    breaker.add_argument("--chain", type=int, required=True)
    breaker.add_argument("--position", type=int, required=True)
    breaker.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "check":
        run_check(args)
    else:
        break_chain(Path(args.netlist), args.mode, args.chain, args.position, Path(args.out))


if __name__ == "__main__":
    main()
