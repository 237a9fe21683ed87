#!/usr/bin/env python3
"""Parasitics of the hand-off against the netlist that they belong to."""

import argparse
import re
import sys
from collections import defaultdict

from checks import CheckError, Checks, Netlist, plain


def netlist_terminals(netlist):
    """Terminals (port, or instance and pin) of every net."""
    terminals = defaultdict(set)
    for name, (master, connections) in netlist.instances.items():
        for pin, nets in connections.items():
            for bit, net in enumerate(nets):
                if "'" in net:
                    continue
                pin_name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                terminals[net].add((name, pin_name))
    for port in netlist.ports:
        terminals[port].add(("", port))
    return terminals


def read_spef(path):
    """Header, and the terminals and total capacitance of every net."""
    header = {}
    names = {}
    ports = {}
    nets = {}
    current = None
    section = None
    with open(path, encoding="ascii", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            try:
                if keyword == "*D_NET":
                    if current is not None:
                        raise CheckError(f"*D_NET {current} has no *END")
                    current = plain(names.get(words[1], words[1]))
                    if current in nets:
                        raise CheckError(f"net {current} appears twice")
                    nets[current] = {"cap": float(words[2]), "terminals": set(), "sections": set()}
                    section = None
                elif keyword == "*END":
                    if current is None:
                        raise CheckError("*END outside a net")
                    current = None
                elif current is not None:
                    if keyword in ("*CONN", "*CAP", "*RES"):
                        section = keyword
                        nets[current]["sections"].add(keyword)
                    elif section == "*CONN" and keyword in ("*P", "*I"):
                        if keyword == "*P":
                            nets[current]["terminals"].add(("", plain(names.get(words[1], words[1]))))
                        else:
                            instance, pin = words[1].rsplit(":", 1)
                            nets[current]["terminals"].add((plain(names.get(instance, instance)), plain(pin)))
                    elif section in ("*CAP", "*RES"):
                        float(words[-1])
                    else:
                        raise CheckError(f"line not understood in net {current}")
                elif keyword in ("*NAME_MAP", "*PORTS"):
                    section = keyword
                elif section == "*NAME_MAP" and re.fullmatch(r"\*\d+", keyword) and len(words) == 2:
                    names[keyword] = words[1]
                elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                    ports[plain(names.get(keyword, keyword))] = words[1]
                elif section is None and re.fullmatch(r"\*[A-Z_]+", keyword):
                    header[keyword] = " ".join(words[1:])
                else:
                    raise CheckError("line not understood")
            except (CheckError, ValueError, IndexError) as error:
                raise CheckError(f"{path} line {number}: {error}: {line.strip()[:60]}") from error
    if current is not None:
        raise CheckError(f"{path} ends inside net {current}")
    header["ports"] = ports
    return header, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", nargs="+", help="one file for each corner")
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()
    checks = Checks("check_view_spef")

    try:
        netlist = Netlist(args.netlist)
    except (OSError, CheckError) as error:
        checks.judge(False, str(error))
        return checks.finish()
    expected = netlist_terminals(netlist)
    wired = {net: terminals for net, terminals in expected.items() if len(terminals) > 1}

    totals = {}
    for path in args.spef:
        try:
            header, nets = read_spef(path)
        except (OSError, CheckError) as error:
            checks.judge(False, str(error))
            continue
        design = header.get("*DESIGN", "").strip('"')
        units = tuple(header.get(key, "") for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT"))
        checks.judge(design == netlist.name and all(units),
                     f"{path}: design {design}, units {', '.join(units)}")
        problem = sorted(set(header["ports"]) ^ set(netlist.ports))
        checks.judge(not problem, f"{path}: {len(header['ports'])} ports as the netlist's"
                     + (f", not {', '.join(problem[:3])}" if problem else ""))

        unknown = sorted(net for net in nets if net not in expected)
        missing = sorted(net for net in wired if net not in nets)
        checks.judge(not unknown and not missing,
                     f"{path}: {len(nets)} nets, every net of the netlist with two or more terminals among them"
                     + (f", {len(missing)} missing ({', '.join(missing[:3])})" if missing else "")
                     + (f", {len(unknown)} not in the netlist ({', '.join(unknown[:3])})" if unknown else ""))
        different = sorted(net for net, parasitics in nets.items()
                           if net in expected and parasitics["terminals"] != expected[net])
        checks.judge(not different, f"{path}: every net's terminals as in the netlist"
                     + (f", not {len(different)} ({', '.join(different[:3])})" if different else ""))
        incomplete = sorted(net for net, parasitics in nets.items()
                            if parasitics["cap"] <= 0 or not {"*CONN", "*CAP"} <= parasitics["sections"])
        checks.judge(not incomplete, f"{path}: every net with its connections and a capacitance above zero"
                     + (f", not {len(incomplete)} ({', '.join(incomplete[:3])})" if incomplete else ""))
        totals[path] = sum(parasitics["cap"] for parasitics in nets.values())
        print(f"{path}: total capacitance {totals[path]:g} x {units[1]}")

    if len(totals) > 1 and len(set(totals.values())) == 1:
        print("note: the files hold the same parasitics, since the kit's extraction rules have one corner")
    return checks.finish()


if __name__ == "__main__":
    sys.exit(main())
