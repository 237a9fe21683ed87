#!/usr/bin/env python3
"""Netlists of the hand-off against the final netlist and DEF."""

import argparse
import re
import sys

from checks import CheckError, Checks, Netlist, read_components

SUPPLIES = {"VDD": "inout", "VSS": "inout"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")


def differences(expected, found, what):
    """Text naming a few of the items that differ, or an empty one."""
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    changed = sorted(key for key in set(expected) & set(found) if expected[key] != found[key])
    parts = []
    if missing:
        parts.append(f"{len(missing)} {what} missing ({', '.join(missing[:3])})")
    if extra:
        parts.append(f"{len(extra)} {what} extra ({', '.join(extra[:3])})")
    if changed:
        parts.append(f"{len(changed)} {what} differ ({', '.join(changed[:3])})")
    return "; ".join(parts)


def signal_connections(netlist):
    return {name: (master, {pin: nets for pin, nets in connections.items() if pin not in SUPPLIES})
            for name, (master, connections) in netlist.instances.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the netlist without physical cells")
    parser.add_argument("physical", help="the netlist with physical cells and supplies")
    parser.add_argument("--final", required=True, help="the final netlist of the flow")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    args = parser.parse_args()
    checks = Checks("check_view_netlist")

    try:
        final = Netlist(args.final)
        netlist = Netlist(args.netlist)
        physical = Netlist(args.physical)
        components = read_components(args.def_file)
    except (OSError, CheckError) as error:
        checks.judge(False, str(error))
        return checks.finish()

    # Netlist for simulation and timing
    problem = differences(final.ports, netlist.ports, "ports")
    checks.judge(netlist.name == "lsv" and not problem,
                 f"{args.netlist}: module {netlist.name}, {len(netlist.ports)} ports as the final netlist"
                 + (f": {problem}" if problem else ""))
    problem = differences(final.masters(), netlist.masters(), "masters")
    checks.judge(not problem, f"{args.netlist}: {len(netlist.instances)} cells of "
                 f"{len(netlist.masters())} masters, counted as the final netlist" + (f": {problem}" if problem else ""))
    problem = differences(final.instances, netlist.instances, "instances")
    checks.judge(not problem, f"{args.netlist}: every instance with the final netlist's master and connections"
                 + (f": {problem}" if problem else ""))

    # Scan inserted: every flop is a scan flop
    masters = netlist.masters()
    flops = sum(count for master, count in masters.items() if FLOP.match(master))
    scan_flops = sum(count for master, count in masters.items() if SCAN_FLOP.match(master))
    checks.judge(flops and flops == scan_flops, f"{args.netlist}: {scan_flops} scan flops of {flops} flops")

    # Netlist with the physical cells
    expected_ports = dict(final.ports, **SUPPLIES)
    problem = differences(expected_ports, physical.ports, "ports")
    checks.judge(physical.name == "lsv" and not problem,
                 f"{args.physical}: module {physical.name}, the final netlist's ports with VDD and VSS"
                 + (f": {problem}" if problem else ""))
    problem = differences(components, physical.masters(), "masters")
    checks.judge(not problem, f"{args.physical}: {len(physical.instances)} cells of {len(components)} masters, "
                 "counted as the final DEF's components" + (f": {problem}" if problem else ""))
    logical = {name: cell for name, cell in signal_connections(physical).items() if not PHYSICAL.match(cell[0])}
    problem = differences(final.instances, logical, "instances")
    checks.judge(not problem, f"{args.physical}: every logic instance with the final netlist's master and "
                 "connections" + (f": {problem}" if problem else ""))
    fill = sum(count for master, count in physical.masters().items() if PHYSICAL.match(master))
    checks.judge(fill == len(physical.instances) - len(final.instances),
                 f"{args.physical}: {fill} fill and tap cells beside the logic")
    unpowered = sorted(name for name, (master, connections) in physical.instances.items()
                       if any(connections.get(pin) != [pin] for pin in SUPPLIES))
    checks.judge(not unpowered, f"{args.physical}: every cell's VDD and VSS on the supplies"
                 + (f", not {len(unpowered)} ({', '.join(unpowered[:3])})" if unpowered else ""))

    return checks.finish()


if __name__ == "__main__":
    sys.exit(main())
