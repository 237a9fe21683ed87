#!/usr/bin/env python3
"""Compare two DEFs of one design: which nets changed, on which layers, and nothing else."""

import argparse
import collections
import sys

from def_text import DefFile, item_layers, net_parts, wiring_items, wiring_lengths


def fill_count(entries):
    return sum(1 for text in entries.values() if text.split()[2].startswith("FILLER"))


def compare_section(name, before, after, lines):
    """Entries of a section that must not change; returns the count that did."""
    old = before.entry_map(name)
    new = after.entry_map(name)
    changed = [key for key in old if key in new and old[key] != new[key]]
    missing = [key for key in old if key not in new]
    extra = [key for key in new if key not in old]
    faults = len(changed) + len(missing) + len(extra)
    note = ""
    if name == "COMPONENTS":
        note = f", {fill_count(old)} fillers"
    lines.append(f"{name:<16} {len(old):>7} entries{note}: "
                 + ("identical" if faults == 0 else
                    f"{len(changed)} changed, {len(missing)} missing, {len(extra)} added"))
    for key in (changed + missing + extra)[:10]:
        lines.append(f"    {key}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="DEF before the change")
    parser.add_argument("after", help="DEF after the change")
    parser.add_argument("--expect", help="net table (first column the net) of the nets that may change")
    parser.add_argument("--report", help="file that gets the report as well")
    args = parser.parse_args()

    before = DefFile(args.before)
    after = DefFile(args.after)
    lines = [f"before: {args.before}", f"after:  {args.after}", ""]
    faults = 0

    # Everything but the signal nets must be the same
    old_header = [line for line in before.header() if line.strip() and not line.startswith("#")]
    new_header = [line for line in after.header() if line.strip() and not line.startswith("#")]
    header_same = old_header == new_header
    lines.append(f"{'header':<16} {len(old_header):>7} lines: {'identical' if header_same else 'differs'}")
    faults += 0 if header_same else 1
    sections = [part.name for part in before.parts if not isinstance(part, str)]
    if sections != [part.name for part in after.parts if not isinstance(part, str)]:
        lines.append("section order differs")
        faults += 1
    for name in sections:
        if name != "NETS":
            faults += compare_section(name, before, after, lines)
    for name in ("SPECIALNETS", "COMPONENTS"):
        if name not in before.sections:
            lines.append(f"{name}: missing from {args.before}")
            faults += 1

    # Signal nets: text first, then connections and metal where the text differs
    old_nets = before.entry_map("NETS")
    new_nets = after.entry_map("NETS")
    identical = sum(1 for key in old_nets if new_nets.get(key) == old_nets[key])
    changed = {}
    for key in list(old_nets) + [key for key in new_nets if key not in old_nets]:
        old_text = old_nets.get(key)
        new_text = new_nets.get(key)
        if old_text == new_text:
            continue
        old_pins, old_props, old_wiring = net_parts(old_text) if old_text else ([], "", "")
        new_pins, new_props, new_wiring = net_parts(new_text) if new_text else ([], "", "")
        old_items = wiring_items(old_wiring)
        new_items = wiring_items(new_wiring)
        kinds = []
        if old_text is None:
            kinds.append("added")
        elif new_text is None:
            kinds.append("removed")
        else:
            if old_pins != new_pins:
                kinds.append("pins")
            if old_props != new_props:
                kinds.append("properties")
            if old_items != new_items:
                kinds.append("metal")
        if not kinds:
            continue
        layers = set()
        for item in (old_items - new_items) + (new_items - old_items):
            layers |= item_layers(item)
        changed[key] = (kinds, len(old_pins), len(new_pins), wiring_lengths(old_items),
                        wiring_lengths(new_items), layers)

    lines.append(f"{'NETS':<16} {len(old_nets):>7} entries before, {len(new_nets)} after: "
                 f"{identical} identical in text, {len(changed)} changed")
    if changed:
        lines.append("")
        lines.append(f"{'net':<40} {'change':<18} {'pins':>9} {'length um':>19}  layers changed")
        layer_totals = collections.Counter()
        for key, (kinds, old_count, new_count, old_lengths, new_lengths, layers) in changed.items():
            old_total = sum(old_lengths.values()) / 1000
            new_total = sum(new_lengths.values()) / 1000
            lines.append(f"{key:<40} {','.join(kinds):<18} {old_count:>4}>{new_count:<4} "
                         f"{old_total:>9.3f}>{new_total:<9.3f}  {' '.join(sorted(layers))}")
            for layer in layers:
                layer_totals[layer] += 1
        lines.append("")
        lines.append("nets changed by layer: "
                     + ", ".join(f"{layer} {count}" for layer, count in sorted(layer_totals.items())))

    if args.expect:
        with open(args.expect) as handle:
            rows = [line.split("\t")[0].strip() for line in handle if line.strip()]
        expected = {name if "\\" in name else name.replace("[", "\\[").replace("]", "\\]")
                    for name in rows[1:]}
        unexpected = sorted(set(changed) - expected)
        unchanged = sorted(expected - set(changed))
        lines.append("")
        lines.append(f"nets that may change: {len(expected)}; changed outside them: {len(unexpected)}")
        for key in unexpected[:20]:
            lines.append(f"    unexpected: {key}")
        if unchanged:
            lines.append("listed but unchanged: " + " ".join(unchanged))
        faults += len(unexpected)

    lines.append("")
    lines.append("compare: " + ("PASS" if faults == 0 else f"FAIL, {faults} differences outside the nets"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.exit(0 if faults == 0 else 1)


if __name__ == "__main__":
    main()
