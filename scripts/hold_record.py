#!/usr/bin/env python3
"""Input-port and functional D pin hold buffers against their setup paths and clock structure,
from the two corner tables of hold_record.tcl."""

import argparse
import collections
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_classes import classify  # noqa: E402

NEAR_CRITICAL_PS = 50.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: {text!r} is no number")


def read_table(path):
    table = {"buffer": {}, "endpoint": {}, "register": {}}
    with open(path) as lines:
        for line_number, line in enumerate(lines, start=1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{line_number}"
            kind = fields[0]
            if kind == "mean" and len(fields) == 3:
                table["mean"] = number(fields[1], where)
            elif kind in ("worst_setup", "worst_hold") and len(fields) == 2:
                table[kind] = number(fields[1], where)
            elif kind == "buffer" and len(fields) == 7:
                name, delay, slack, start, end, pins = fields[1:]
                row = {"slack": None if slack == "-" else number(slack, where),
                       "start": start, "end": end, "pins": pins.split(",") if pins != "-" else []}
                table["buffer"][(name, delay)] = row
            elif kind == "endpoint" and len(fields) == 6:
                end, delay, slack, start, pins = fields[1:]
                table["endpoint"][(end, delay)] = {
                    "slack": None if slack == "-" else number(slack, where),
                    "start": start, "pins": pins.split(",") if pins != "-" else []}
            elif kind == "register" and len(fields) == 10:
                name, arrival, leaf, gate, master, at, leaf_at, gate_at, tree = fields[1:]
                table["register"][name] = {
                    "arrival": None if arrival == "-" else number(arrival, where),
                    "leaf": leaf, "gate": gate, "master": master,
                    "at": at, "leaf_at": leaf_at, "gate_at": gate_at, "tree": tree.split(",")}
            else:
                fail(f"{where}: line not understood: {line.strip()[:80]!r}")
    for key in ("mean", "worst_setup", "worst_hold"):
        if key not in table:
            fail(f"{path}: no {key} line")
    if not table["buffer"]:
        fail(f"{path}: no hold buffer")
    return table


def is_hold_pin(pin):
    return pin.startswith("hold")


def cell_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def distance(a, b):
    if a == "-" or b == "-":
        return None
    (ax, ay), (bx, by) = (map(float, a.split(",")), map(float, b.split(",")))
    return math.hypot(ax - bx, ay - by)


def shared_cells(first, second):
    count = 0
    while count < min(len(first), len(second)) and first[count] == second[count]:
        count += 1
    return count


def lane_pattern(name):
    if name == "-":
        return "free clock"
    return re.sub(r"\.g_x1\.u_icg$", "", re.sub(r"\[\d+\]", "[n]", name))


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else float("nan")


def input_ports(fast, slow, out):
    worst = slow["worst_setup"]
    rows = []
    for (name, delay), short in fast["buffer"].items():
        if delay != "min" or short["slack"] is None:
            continue
        start, end = short["start"], short["end"]
        kind, _ = classify({"startpoint": start, "endpoint": end,
                            "endpoint_kind": "port" if "/" not in end else end.rsplit("/", 1)[1],
                            "buffer": name})
        if kind != "input port":
            continue
        pins = short["pins"]
        if f"{name}/A" not in pins:
            fail(f"{name}: its own path at the fast corner does not pass its input")
        # Buffered net: the driver ahead of the chain of hold buffers
        index = pins.index(f"{name}/A") - 1
        while index > 0 and is_hold_pin(pins[index]):
            index -= 1
        driver = pins[index]
        chain = [pin for pin in pins if is_hold_pin(pin) and pin.endswith("/A")]

        setup = slow["buffer"].get((name, "max"))
        if setup is None:
            fail(f"{name}: no slow-corner row")
        long = slow["endpoint"].get((end, "max"))
        if long is None:
            if setup["slack"] is not None:
                fail(f"{name}: no slow-corner row for {end}")
            long = {"pins": [], "start": "-", "slack": None}
        # An endpoint that functional mode does not time has no long path to share
        long_all = long["pins"]
        short_pins = [pin for pin in pins if not is_hold_pin(pin)]
        long_pins = [pin for pin in long_all if not is_hold_pin(pin)]
        tail = 0
        while (tail < min(len(short_pins), len(long_pins))
               and short_pins[-1 - tail] == long_pins[-1 - tail]):
            tail += 1
        join = short_pins[-tail] if tail else "-"
        branch_input = short_pins[-tail - 1] if 0 < tail < len(short_pins) else "-"
        shared_nets = sum(1 for pin in short_pins[len(short_pins) - tail:]
                          if "/" not in pin or pin.endswith(("/Y", "/QN", "/Q")))
        head = 0
        if long["start"] == start:
            while (head < min(len(short_pins), len(long_pins)) - tail
                   and short_pins[head] == long_pins[head]):
                head += 1
        leave = short_pins[head - 1] if head else "-"
        on_long = f"{name}/A" in long_all
        near = setup["slack"] is not None and setup["slack"] <= worst + NEAR_CRITICAL_PS
        register = fast["register"].get(cell_of(end))
        arrival = None if register is None or register["arrival"] is None else register["arrival"] - fast["mean"]
        rows.append({
            "buffer": name, "group": re.sub(r"\[.*", "", start), "port": start, "end": end,
            "driver": driver, "chain": len(chain), "join": join, "branch_input": branch_input,
            "leave": leave, "shared_nets": shared_nets, "on_long": on_long,
            "setup_slack": setup["slack"], "near": near, "long_start": long["start"],
            "long_slack": long["slack"], "hold_slack": short["slack"], "arrival": arrival})

    groups = collections.defaultdict(list)
    for row in rows:
        groups[row["group"]].append(row)
    print("Input-port hold buffers at the fast corner (flow constraints), setup at the slow corner "
          f"(functional constraints), worst setup {worst:.2f} ps, near-critical within "
          f"{NEAR_CRITICAL_PS:.0f} ps (slack at most {worst + NEAR_CRITICAL_PS:.2f} ps)", file=out)
    print(f"Mean register clock arrival at the fast corner {fast['mean']:.2f} ps", file=out)
    print("", file=out)
    header = ("group", "buffers", "nets", "endpoints", "on port net", "on shared tail", "on short branch",
              "last net shared", "near-critical", "arrival min", "arrival median", "arrival max",
              "hold slack median")
    print("\t".join(header), file=out)
    for group, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        nets = {row["driver"] for row in members}
        ends = {row["end"] for row in members}
        on_port = sum(1 for row in members if "/" not in row["driver"])
        on_tail = sum(1 for row in members if row["on_long"])
        last_net = sum(1 for row in members if row["shared_nets"] == 1)
        near = sum(1 for row in members if row["near"])
        arrivals = [row["arrival"] for row in members if row["arrival"] is not None]
        print("\t".join(str(value) for value in (
            group, len(members), len(nets), len(ends), on_port, on_tail, len(members) - on_tail,
            last_net, near,
            f"{min(arrivals):+.1f}" if arrivals else "-", f"{median(arrivals):+.1f}" if arrivals else "-",
            f"{max(arrivals):+.1f}" if arrivals else "-",
            f"{median([row['hold_slack'] for row in members]):.1f}")), file=out)
    print("", file=out)
    ends_last = {row["end"] for row in rows if row["shared_nets"] == 1}
    print(f"Endpoints whose short and long paths share only the last net (join at the D pin's driver): "
          f"{len(ends_last)} of {len({row['end'] for row in rows})}", file=out)
    print(f"Buffers on the shared last net of such an endpoint: "
          f"{sum(1 for row in rows if row['shared_nets'] == 1 and row['on_long'])}", file=out)
    print(f"Buffers on a net that the endpoint's worst setup path also uses: "
          f"{sum(1 for row in rows if row['on_long'])} of {len(rows)}", file=out)
    print(f"Buffers on a net used by a near-critical setup path: {sum(1 for row in rows if row['near'])}", file=out)
    print("", file=out)
    print("Per buffer", file=out)
    print("\t".join(("buffer", "port", "endpoint", "buffered net driver", "chain", "short leaves long at",
                     "joins long at", "short branch input", "nets shared up to the D pin", "on long path",
                     "setup slack through", "near-critical", "long path start", "endpoint setup slack",
                     "hold slack", "capture arrival - mean")), file=out)
    for row in sorted(rows, key=lambda row: (row["group"], row["port"], row["buffer"])):
        print("\t".join(str(value) for value in (
            row["buffer"], row["port"], row["end"], row["driver"], row["chain"], row["leave"], row["join"],
            row["branch_input"], row["shared_nets"], "yes" if row["on_long"] else "no",
            f"{row['setup_slack']:.2f}" if row["setup_slack"] is not None else "-",
            "yes" if row["near"] else "no", row["long_start"],
            f"{row['long_slack']:.2f}" if row["long_slack"] is not None else "-", f"{row['hold_slack']:.2f}",
            f"{row['arrival']:+.2f}" if row["arrival"] is not None else "-")), file=out)
    return rows


def functional_pins(fast, slow, out):
    worst = slow["worst_setup"]
    pairs = collections.defaultdict(list)
    for (name, delay), short in fast["buffer"].items():
        if delay != "min" or short["slack"] is None:
            continue
        start, end = short["start"], short["end"]
        if "/" not in start or "/" not in end or end.rsplit("/", 1)[1] != "D":
            continue
        launch = fast["register"].get(cell_of(start))
        capture = fast["register"].get(cell_of(end))
        if launch is None or capture is None:
            fail(f"{name}: no clock row for {cell_of(start)} or {cell_of(end)}")
        if launch["arrival"] is None or capture["arrival"] is None:
            fail(f"{name}: no clock arrival at {cell_of(start)} or {cell_of(end)}")
        setup = slow["buffer"].get((name, "max"))
        pairs[(lane_pattern(launch["gate"]), lane_pattern(capture["gate"]))].append({
            "buffer": name, "launch": launch, "capture": capture, "start": start, "end": end,
            "skew": capture["arrival"] - launch["arrival"], "hold_slack": short["slack"],
            "near": setup is not None and setup["slack"] is not None
            and setup["slack"] <= worst + NEAR_CRITICAL_PS})

    print("", file=out)
    print("Functional D pin hold buffers by pair of clock-gate domains (launch, capture), fast corner; "
          f"arrivals against the mean {fast['mean']:.2f} ps", file=out)
    print("\t".join(("launch domain", "capture domain", "buffers", "launch arrival median",
                     "capture arrival median", "skew median", "skew max", "same leaf", "same gate",
                     "capture gate to flop median um", "capture leaf to flop median um",
                     "capture gates", "capture leaves", "gate masters", "shared clock cells median",
                     "clock paths split at", "capture cells after split median", "near-critical")), file=out)
    for (launch, capture), members in sorted(pairs.items(), key=lambda item: -len(item[1])):
        same_leaf = sum(1 for row in members if row["launch"]["leaf"] == row["capture"]["leaf"])
        same_gate = sum(1 for row in members if row["launch"]["gate"] == row["capture"]["gate"])
        gate_distance = median([distance(row["capture"]["gate_at"], row["capture"]["at"]) for row in members])
        leaf_distance = median([distance(row["capture"]["leaf_at"], row["capture"]["at"]) for row in members])
        shared = [shared_cells(row["launch"]["tree"], row["capture"]["tree"]) for row in members]
        splits = collections.Counter(row["launch"]["tree"][count - 1] if count else "clk"
                                     for row, count in zip(members, shared))
        after = [len(row["capture"]["tree"]) - count for row, count in zip(members, shared)]
        print("\t".join(str(value) for value in (
            launch, capture, len(members),
            f"{median([row['launch']['arrival'] for row in members]) - fast['mean']:+.1f}",
            f"{median([row['capture']['arrival'] for row in members]) - fast['mean']:+.1f}",
            f"{median([row['skew'] for row in members]):+.1f}",
            f"{max(row['skew'] for row in members):+.1f}",
            same_leaf, same_gate, f"{gate_distance:.1f}", f"{leaf_distance:.1f}",
            len({row["capture"]["gate"] for row in members}),
            len({row["capture"]["leaf"] for row in members}),
            ",".join(sorted({row["capture"]["master"] for row in members})),
            f"{median(shared):.0f}", ", ".join(f"{cell} {count}" for cell, count in splits.most_common(2)),
            f"{median(after):.0f}", sum(1 for row in members if row["near"]))), file=out)
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow")
    parser.add_argument("fast")
    args = parser.parse_args()
    slow = read_table(args.slow)
    fast = read_table(args.fast)
    ports = input_ports(fast, slow, sys.stdout)
    pairs = functional_pins(fast, slow, sys.stdout)
    if not ports and not pairs:
        fail("neither an input-port nor a functional D pin hold buffer")
    print(f"hold record: {len(ports)} input-port buffers, "
          f"{sum(len(members) for members in pairs.values())} functional D pin buffers")


if __name__ == "__main__":
    main()
