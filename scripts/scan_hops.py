#!/usr/bin/env python3
"""Scan hops and their hold buffers by clock-gate domain and clock arrival, from the table of scan_hops.tcl."""

import argparse
import collections
import sys

COLUMNS = ["kind", "launch", "capture", "launch_domain", "capture_domain", "launch_ps", "capture_ps",
           "difference_ps", "hold_buffers", "other_buffers", "length_um"]
NUMBERS = {"launch_ps": float, "capture_ps": float, "difference_ps": float, "hold_buffers": int,
           "other_buffers": int, "length_um": float}
# Upper edges of the arrival difference bins (ps), capture minus launch
EDGES = [-10.0, -2.0, 2.0, 5.0, 10.0, 20.0, 40.0]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_table(path):
    rows = []
    try:
        table = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            fail(f"{path}: header {header} is not {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            for name, kind in NUMBERS.items():
                try:
                    row[name] = kind(row[name])
                except ValueError:
                    fail(f"{path}:{number}: {name} {row[name]!r} is no number")
            if row["kind"] not in ("hop", "port"):
                fail(f"{path}:{number}: kind {row['kind']!r} is neither hop nor port")
            rows.append(row)
    if not rows:
        fail(f"{path}: no scan hop")
    return rows


def bin_name(value):
    low = None
    for edge in EDGES:
        if value < edge:
            return f"< {edge:g}" if low is None else f"{low:g} to {edge:g}"
        low = edge
    return f">= {EDGES[-1]:g}"


def direction(row, domain_mean):
    launch, capture = row["launch_domain"], row["capture_domain"]
    if launch == capture:
        return "same domain"
    if domain_mean[launch] < domain_mean[capture]:
        return "earlier -> later"
    return "later -> earlier"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--pairs", type=int, default=20, help="domain pairs listed by name")
    args = parser.parse_args()
    rows = read_table(args.table)
    hops = [row for row in rows if row["kind"] == "hop"]
    ports = [row for row in rows if row["kind"] == "port"]

    # Every flop captures exactly once, so the capture side gives each domain's flops
    arrivals = collections.defaultdict(list)
    for row in rows:
        arrivals[row["capture_domain"]].append(row["capture_ps"])
    domain_mean = {domain: sum(values) / len(values) for domain, values in arrivals.items()}
    for row in hops:
        if row["launch_domain"] not in domain_mean:
            fail(f"launch domain {row['launch_domain']} of {row['launch']} captures no scan flop")

    buffered = [row for row in hops if row["hold_buffers"]]
    print(f"scan hops {len(hops)}, with hold buffers {len(buffered)}, "
          f"hold buffers {sum(row['hold_buffers'] for row in hops)}, "
          f"other buffers {sum(row['other_buffers'] for row in hops)}, "
          f"hop length {sum(row['length_um'] for row in hops):.0f} um")
    print(f"scan_in ports {len(ports)}, with hold buffers {sum(1 for row in ports if row['hold_buffers'])}, "
          f"hold buffers {sum(row['hold_buffers'] for row in ports)}")
    print(f"clock-gate domains {len(domain_mean)} (clk for flops clocked from the root without a gate)")

    print()
    print("Hops by direction, by the domains' mean arrival")
    print(f"{'direction':20} {'hops':>6} {'buffered':>9} {'buffers':>8}")
    for name in ("same domain", "earlier -> later", "later -> earlier"):
        group = [row for row in hops if direction(row, domain_mean) == name]
        print(f"{name:20} {len(group):6d} {sum(1 for row in group if row['hold_buffers']):9d} "
              f"{sum(row['hold_buffers'] for row in group):8d}")

    print()
    print("Hops by the flops' own arrival difference (capture minus launch, ps)")
    print(f"{'difference':14} {'hops':>6} {'buffered':>9} {'buffers':>8}")
    bins = collections.defaultdict(lambda: [0, 0, 0])
    for row in hops:
        entry = bins[bin_name(row["difference_ps"])]
        entry[0] += 1
        entry[1] += bool(row["hold_buffers"])
        entry[2] += row["hold_buffers"]
    for name in [bin_name(edge - 0.5) for edge in EDGES] + [bin_name(EDGES[-1])]:
        count, hit, buffers = bins[name]
        print(f"{name:14} {count:6d} {hit:9d} {buffers:8d}")

    print()
    print("Hops by domain crossing and the flops' arrival difference")
    print(f"{'hop':14} {'difference':14} {'hops':>6} {'buffered':>9} {'buffers':>8}")
    for crossing in ("same domain", "across domains"):
        for name, low, high in (("< -2", None, -2.0), ("-2 to 2", -2.0, 2.0), (">= 2", 2.0, None)):
            group = [row for row in hops
                     if (row["launch_domain"] != row["capture_domain"]) == (crossing == "across domains")
                     and (low is None or row["difference_ps"] >= low)
                     and (high is None or row["difference_ps"] < high)]
            print(f"{crossing:14} {name:14} {len(group):6d} {sum(1 for row in group if row['hold_buffers']):9d} "
                  f"{sum(row['hold_buffers'] for row in group):8d}")

    print()
    print("Buffered hops by pair of clock-gate domains (mean arrival of each domain's flops, ps)")
    pairs = collections.defaultdict(list)
    for row in buffered:
        pairs[(row["launch_domain"], row["capture_domain"])].append(row)
    ranked = sorted(pairs.items(), key=lambda item: -sum(row["hold_buffers"] for row in item[1]))
    print(f"{'launch domain':48} {'arrival':>7}  {'capture domain':48} {'arrival':>7} {'hops':>5} {'buffers':>7} "
          f"{'mean difference':>15}")
    for (launch, capture), group in ranked[:args.pairs]:
        difference = sum(row["difference_ps"] for row in group) / len(group)
        print(f"{launch:48} {domain_mean[launch]:7.1f}  {capture:48} {domain_mean[capture]:7.1f} {len(group):5d} "
              f"{sum(row['hold_buffers'] for row in group):7d} {difference:15.1f}")
    rest = [row for _, group in ranked[args.pairs:] for row in group]
    if rest:
        print(f"{'other pairs (' + str(len(ranked) - args.pairs) + ')':113} {len(rest):5d} "
              f"{sum(row['hold_buffers'] for row in rest):7d}")

    print()
    print("scan_in ports: first flop's arrival against the registers' mean arrival (ps)")
    print(f"{'port':12} {'first flop':56} {'domain':44} {'difference':>10} {'buffers':>7} {'length':>7}")
    for row in sorted(ports, key=lambda row: int(row["launch"].split("[")[1].rstrip("]"))):
        print(f"{row['launch']:12} {row['capture']:56} {row['capture_domain']:44} {row['difference_ps']:10.1f} "
              f"{row['hold_buffers']:7d} {row['length_um']:7.1f}")


if __name__ == "__main__":
    main()
