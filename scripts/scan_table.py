#!/usr/bin/env python3
"""Scan chains of the final netlist, traced from their ports, as reStructuredText."""

import argparse
import re
import sys
from pathlib import Path

from pin_table import TableError, list_table, pin_centre, read_def

CHAIN_COUNT = 16
LENGTH_SPREAD = 10

# Scan flops by master: the clock edge they take and whether the scan output inverts
SCAN_FLOPS = {
    re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$"): ("rising", True),
    re.compile(r"^SDFLx\d+_ASAP7_75t_(R|L|SL)$"): ("falling", True),
}
SCAN_OUTPUT = "QN"
REPEATERS = {
    re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(R|L|SL)$"): False,
    re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$"): True,
}

NAME = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE_START = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(" + NAME + r")\s*\((.*)$")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s,{}]+)?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b[^;]*;\s*$")


def plain(name):
    return name.replace("\\", "").strip()


# Netlist

def read_netlist(path):
    """Instances of the one module, as name: (master, {pin: net})."""
    path = Path(path)
    if not path.is_file():
        raise TableError(f"missing file {path}")
    instances = {}
    current = None
    in_header = False
    modules = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if current is not None:
            current[3].append(line)
        elif not line.strip() or line.strip() == "endmodule":
            continue
        elif in_header:
            in_header = not line.strip().endswith(");")
            continue
        elif line.startswith("module "):
            modules += 1
            in_header = not line.strip().endswith(");")
            continue
        elif DECLARATION.match(line):
            continue
        else:
            match = INSTANCE_START.match(line)
            if not match:
                raise TableError(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            current = (match.group(1), plain(match.group(2)), number, [match.group(3)])
        if not line.rstrip().endswith(");"):
            continue

        master, name, first, body = current
        text = " ".join(body).strip()[:-2]
        pins = {}
        for part in CONNECTION.finditer(text):
            pins[part.group(1)] = plain(part.group(2) or "")
        leftover = CONNECTION.sub("", text).replace(",", "").strip()
        if leftover:
            raise TableError(f"{path}:{first}: cannot read '{leftover[:80]}' in instance {name}")
        if name in instances:
            raise TableError(f"{path}:{first}: instance {name} appears twice")
        instances[name] = (master, pins)
        current = None
    if current is not None:
        raise TableError(f"{path}: instance {current[1]} is not closed")
    if modules != 1:
        raise TableError(f"{path}: {modules} modules where one was expected")
    return instances


def kind(master, table):
    for pattern, value in table.items():
        if pattern.match(master):
            return value
    return None


def chain_loads(instances):
    """Scan inputs and repeater inputs by the net that drives them."""
    loads = {}
    for name, (master, pins) in instances.items():
        # Spare cells are tied and on no chain
        if name.startswith("spare_"):
            continue
        if kind(master, SCAN_FLOPS) is not None:
            if "SI" not in pins or SCAN_OUTPUT not in pins:
                raise TableError(f"scan flop {name} lacks its SI or {SCAN_OUTPUT} connection")
            loads.setdefault(pins["SI"], []).append((name, "SI"))
        elif kind(master, REPEATERS) is not None:
            if "A" not in pins or "Y" not in pins:
                raise TableError(f"repeater {name} lacks its A or Y connection")
            loads.setdefault(pins["A"], []).append((name, "A"))
    return loads


def follow(net, instances, loads):
    """Scan inputs and scan_out ports reached from a net through repeaters, with the inversions on the way."""
    flops = []
    ports = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            ports.append((current, inversions))
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            if pin == "SI":
                flops.append((name, inversions))
            else:
                pending.append((pins["Y"], inversions + int(kind(master, REPEATERS))))
    return flops, ports


def trace_chain(chain, instances, loads):
    """The flops of one chain in shift order, their clock edges, the inversions from scan_in to scan_out
    and the inverters between neighbouring flops."""
    order = []
    edges = set()
    inversions = 0
    inverted_hops = []
    net = f"scan_in[{chain}]"
    on_chain = set()
    while True:
        flops, ports = follow(net, instances, loads)
        if ports and (flops or len(ports) > 1):
            raise TableError(f"chain {chain}: net {net} reaches {len(flops)} scan inputs and {len(ports)} ports")
        if ports:
            port, extra = ports[0]
            if port != f"scan_out[{chain}]":
                raise TableError(f"chain {chain} ends at {port}")
            if not order:
                raise TableError(f"chain {chain} holds no flop")
            return order, edges, inversions + extra, inverted_hops
        if len(flops) != 1:
            raise TableError(f"chain {chain}: net {net} after flop {len(order)} reaches {len(flops)} scan inputs")
        flop, extra = flops[0]
        if flop in on_chain:
            raise TableError(f"chain {chain} loops back to {flop}")
        on_chain.add(flop)
        master, pins = instances[flop]
        edge, inverts = kind(master, SCAN_FLOPS)
        edges.add(edge)
        if order and extra:
            inverted_hops.append(extra)
        inversions += extra + int(inverts)
        order.append(flop)
        net = pins[SCAN_OUTPUT]


# Chain listing from the scan stitch

def read_listing(path):
    path = Path(path)
    if not path.is_file():
        raise TableError(f"missing file {path}")
    chains = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.match(r"^chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+) output (Q|QN)$", line)
        if header:
            current = int(header.group(1))
            if int(header.group(2)) != current or int(header.group(3)) != current or current in chains:
                raise TableError(f"{path}:{number}: cannot read '{line}'")
            chains[current] = {"length": int(header.group(4)), "flops": []}
        elif line.startswith("  ") and current is not None and len(line.split()) == 1:
            chains[current]["flops"].append(plain(line))
        else:
            raise TableError(f"{path}:{number}: cannot read '{line}'")
    for chain, entry in chains.items():
        if len(entry["flops"]) != entry["length"]:
            raise TableError(f"{path}: chain {chain} is listed with length {entry['length']} "
                             f"but {len(entry['flops'])} flops")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--layout", required=True, help="commit whose layout the files are")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        units, _, pins = read_def(args.def_file)
        pins = {pin.name: pin for pin in pins}
        listing = read_listing(args.chains)
        instances = read_netlist(args.netlist)
        loads = chain_loads(instances)

        if sorted(listing) != list(range(CHAIN_COUNT)):
            raise TableError(f"{args.chains} lists chains {sorted(listing)}, not 0 to {CHAIN_COUNT - 1}")
        rows = []
        lengths = []
        inverted_hops = []
        for chain in range(CHAIN_COUNT):
            order, edges, inversions, hops = trace_chain(chain, instances, loads)
            inverted_hops += hops
            listed = listing[chain]["flops"]
            if len(order) != len(listed):
                raise TableError(f"chain {chain}: {len(order)} flops in the netlist, {len(listed)} listed")
            for position, (traced, named) in enumerate(zip(order, listed)):
                if traced != named:
                    raise TableError(f"chain {chain}: flop {position} is {traced} in the netlist, {named} listed")
            if len(edges) != 1:
                raise TableError(f"chain {chain} mixes clock edges {sorted(edges)}")
            ports = []
            for port in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
                if port not in pins:
                    raise TableError(f"{args.def_file} has no pin {port}")
                ports.append(pin_centre(pins[port])[1] / units)
            polarity = "inverted" if inversions % 2 else "as shifted in"
            rows.append([str(chain), f"{ports[0]:.3f}", f"{ports[1]:.3f}", str(len(order)), edges.pop(),
                         polarity, f"``{order[0]}``", f"``{order[-1]}``"])
            lengths.append(len(order))
            print(f"chain {chain:2d}  {len(order)} flops  {polarity:13s}  {order[0]}  ...  {order[-1]}")

        scan_flops = sum(1 for name, (master, _) in instances.items()
                         if kind(master, SCAN_FLOPS) is not None and not name.startswith("spare_"))
        if scan_flops != sum(lengths):
            raise TableError(f"{scan_flops - sum(lengths)} scan flops of the netlist are on no chain")
        if max(lengths) - min(lengths) > LENGTH_SPREAD:
            raise TableError(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than {LENGTH_SPREAD}")
    except TableError as error:
        print(f"scan_table: FAIL {error}")
        return 1

    lines = [
        f".. Generated by scripts/scan_table.py from {args.netlist}, {args.def_file} and {args.chains},",
        f"   the layout of commit {args.layout}.",
        "",
    ]
    lines += list_table(["Chain", "``scan_in`` x (um)", "``scan_out`` x (um)", "Length", "Clock edge",
                         "At ``scan_out``", "First flop", "Last flop"], rows)
    odd_hops = sum(1 for count in inverted_hops if count % 2)
    lines += ["", f"{sum(lengths)} scan flops on {CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)} flops. "
              f"{len(inverted_hops)} of the paths between neighbouring flops pass through inverters, "
              f"{odd_hops} of them through an odd number."]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"scan_table: {sum(lengths)} flops on {CHAIN_COUNT} chains, lengths {min(lengths)} to {max(lengths)}, "
          f"{len(inverted_hops)} paths between flops through inverters, {odd_hops} odd, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
