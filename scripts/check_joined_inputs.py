#!/usr/bin/env python3
"""Cells with two or more inputs on one net in gate-level netlists."""

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def read_lef(paths):
    """Input signal pins of each macro, and the macros whose outputs are tie levels."""
    inputs = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    inputs[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    inputs[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    inputs[macro][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    inputs[macro][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not inputs:
        raise ValueError("no MACRO in the LEF files")
    return {
        name: {pin for pin, info in pins.items()
               if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")}
        for name, pins in inputs.items()
    }


def read_netlist(path):
    """Cell instances of the netlist's one module: (name, master, {pin: net})."""
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read())
                  if not token.startswith(("//", "/*"))]
    cells = []
    position = 0
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    modules = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            modules += 1
        if token == "endmodule":
            position += 1
            continue
        if token in keywords or token == ";":
            if token == "assign":
                raise ValueError(f"{path}: assign statement, nets are not joined through it")
            while position < len(tokens) and tokens[position] != ";":
                position += 1
            position += 1
            continue
        # master instance ( .PIN(net), ... );
        master, name = token, tokens[position + 1]
        if tokens[position + 2] != "(":
            raise ValueError(f"{path}: cannot read the statement at {master} {name}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise ValueError(f"{path}: cannot read the pins of {name}")
            pin = tokens[position + 1]
            position += 3
            net = []
            while tokens[position] != ")":
                net.append(tokens[position])
                position += 1
            pins[pin] = "".join(net)
            position += 1
        if tokens[position + 1] != ";":
            raise ValueError(f"{path}: no ';' after {name}")
        position += 2
        cells.append((name, master, pins))
    if modules != 1:
        raise ValueError(f"{path}: {modules} modules, expected one")
    if not cells:
        raise ValueError(f"{path}: no cells")
    return cells


def joined_cells(cells, inputs):
    """Cells with two or more signal inputs on one net, tie levels and constants aside."""
    tied = set()
    for _, master, pins in cells:
        if master.startswith("TIE"):
            tied.update(pins.values())
    found = []
    unknown = set()
    for name, master, pins in cells:
        if master not in inputs:
            unknown.add(master)
            continue
        by_net = collections.defaultdict(list)
        for pin, net in pins.items():
            if pin in inputs[master] and net and net not in tied and "'" not in net:
                by_net[net].append(pin)
        for net, joined in sorted(by_net.items()):
            if len(joined) > 1:
                found.append((name, master, sorted(joined), net))
    if unknown:
        raise ValueError("masters missing from the LEF files: " + " ".join(sorted(unknown)))
    return found


def print_table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(str(value).rjust(width) if column else str(value).ljust(width)
                        for column, (value, width) in enumerate(zip(row, widths))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="NETLIST, or STAGE=NETLIST for a record")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--record", action="store_true",
                        help="list every stage and the stage where each cell first appears")
    args = parser.parse_args()

    try:
        inputs = read_lef(args.lef)
        stages = []
        for item in args.netlists:
            stage, _, path = item.rpartition("=")
            stages.append((stage or path, path, joined_cells(read_netlist(path), inputs)))
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL joined inputs: cannot check: {error}")
        return 1

    if args.record:
        first_seen = {}
        for stage, _, found in stages:
            for name, _, _, _ in found:
                first_seen.setdefault(name, stage)
        names = [stage for stage, _, _ in stages]

        print("Cells with two or more inputs on one net, by the first stage that has them so")
        rows = [["stage", "total"] + names]
        for stage, _, found in stages:
            origins = collections.Counter(first_seen[name] for name, _, _, _ in found)
            rows.append([stage, len(found)] + [origins[origin] for origin in names])
        print_table(rows)

        print("\nBy cell type")
        rows = [["cell"] + names]
        counts = [collections.Counter(master for _, master, _, _ in found) for _, _, found in stages]
        for master in sorted(set().union(*counts)):
            rows.append([master] + [count[master] for count in counts])
        rows.append(["total"] + [len(found) for _, _, found in stages])
        print_table(rows)

        print("\nCells first joined after synthesis, as the last stage that has them joined")
        last = {}
        for stage, _, found in stages:
            for name, master, joined, net in found:
                last[name] = (stage, master, joined, net)
        for name, origin in first_seen.items():
            if origin != names[0]:
                stage, master, joined, net = last[name]
                print(f"{origin}: {name} ({master}) {', '.join(joined)} on {net}, last at {stage}")

        print("\nNetlists")
        for stage, path, _ in stages:
            print(f"{stage} {path}")
        return 0

    failed = 0
    for stage, path, found in stages:
        for name, master, joined, net in found:
            print(f"FAIL joined inputs: {name} ({master}) has {', '.join(joined)} on net {net}")
        failed += len(found)
        print(f"{path}: {len(found)} cells with two or more inputs on one net")
    print("FAIL joined inputs" if failed else "PASS joined inputs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
