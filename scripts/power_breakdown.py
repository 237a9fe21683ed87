#!/usr/bin/env python3
"""Power of a sign-off run by group, macro clock edges and clock gating candidates."""

import argparse
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

COEF_MACRO = "fakeram_256x64"
VECTOR_MACRO = "fakeregfile_64x64"
COEF_NAME = re.compile(r"^lane\[(\d+)\]\.u_lane\.coef\[(\d+)\]\.u_coef_ram\.u_macro$")
VECTOR_NAME = re.compile(r"^lane\[(\d+)\]\.u_lane\.u_vec_ram\.u_macro$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
MACRO_CLOCKS = {"coefficient": ["clk"], "vector": ["rclk", "wclk"]}
TOLERANCE = 0.001
CLOCK_SLEW_PS = 20.0
QUIET_SHARE = 0.01
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"power_breakdown: FAIL {message}")
    sys.exit(1)


def need_file(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path


# Sign-off outputs

def read_instances(path):
    rows = {}
    with open(need_file(path)) as table:
        if table.readline().rstrip("\n").split("\t") != HEADER:
            fail(f"{path}: the header is not {' '.join(HEADER)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                rows[fields[0]] = (fields[1], *(float(field) for field in fields[2:]))
            except ValueError:
                fail(f"{path}: cannot read line {number}")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_groups(path):
    """{instance: group} from the sign-off's clock session; a clock cell that is also a register counts as clock."""
    groups = {}
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        match = re.match(r"^GROUP (sequential|clock) (\S+)$", line)
        if match:
            if groups.get(match.group(2)) != "clock":
                groups[match.group(2)] = match.group(1)
        elif not (re.match(r"^CLOCK \S+ \S+ \d+$", line) or line.startswith("[WARNING ")
                  or line.startswith("[INFO ") or line in ("", "SCRIPT FINISHED")):
            fail(f"{path}: cannot read line {number}")
    if "SCRIPT FINISHED" not in path.read_text():
        fail(f"{path}: the clock session did not finish")
    return groups


def read_activity(path):
    """{pin: toggles per second}, pins named INSTANCE.PIN as the sign-off's activity file gives them."""
    rates = {}
    lines = need_file(path).read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY.match(line)
        if not match:
            fail(f"{path}: cannot read line {number}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        try:
            rates[name] = float(match.group(2))
        except ValueError:
            fail(f"{path}: cannot read line {number}")
    else:
        fail(f"{path}: the annotation block at the end is missing")
    return rates


def run_window(run):
    command = need_file(run / "activity" / "run.log.cmd").read_text()
    found = []
    for key in ("period_ns", "so_from_ns", "so_to_ns"):
        # The bench takes the first of repeated plusargs
        match = re.search(rf"\+{key}=([0-9.]+)", command)
        if not match:
            fail(f"{run}/activity/run.log.cmd gives no +{key}")
        found.append(float(match.group(1)))
    return found


def liberty_paths(run):
    script = need_file(run / "power" / "power.tcl").read_text()
    match = re.search(r"^set ::so::libs (.*)$", script, re.M)
    if not match:
        fail(f"{run}/power/power.tcl sets no Liberty list")
    return [need_file(path) for path in re.findall(r'"([^"]*)"', match.group(1))]


# Liberty clock pin energy

def block_at(text, start):
    """The text of the brace block whose opening brace is at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if not depth:
                return text[opening:position + 1]
    fail("unbalanced braces in a Liberty file")


def table_value(block, kind):
    """Energy of a rise_power or fall_power table at the clock slew, linear between points."""
    match = re.search(rf"{kind}\s*\(\s*[\w]*\s*\)\s*\{{", block)
    if not match:
        return None
    table = block_at(block, match.start())
    values = [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", re.search(r"values\s*\((.*?)\)", table, re.S).group(1))]
    index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", table)
    if not index:
        return values[0]
    points = [float(v) for v in index.group(1).split(",")]
    if CLOCK_SLEW_PS <= points[0]:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(points, values), zip(points[1:], values[1:])):
        if x0 <= CLOCK_SLEW_PS <= x1:
            return y0 + (y1 - y0) * (CLOCK_SLEW_PS - x0) / (x1 - x0)
    return values[-1]


def clock_pin_energy(paths, cells):
    """{cell: fJ per CLK transition}: for each supply pin the mean over the pin's internal power states, added."""
    energy = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) not in cells or match.group(1) in energy:
                continue
            cell = block_at(text, match.start())
            pin = re.search(r"\bpin\s*\(\s*\"?CLK\"?\s*\)\s*\{", cell)
            if not pin:
                continue
            pin_block = block_at(cell, pin.start())
            states = {}
            for group in re.finditer(r"internal_power\s*\(\s*\)\s*\{", pin_block):
                block = block_at(pin_block, group.start())
                supply = re.search(r"related_pg_pin\s*:\s*\"?(\w+)", block)
                rise, fall = table_value(block, "rise_power"), table_value(block, "fall_power")
                states.setdefault(supply.group(1) if supply else "", []).append(((rise or 0.0) + (fall or 0.0)) / 2)
            if states:
                energy[match.group(1)] = sum(sum(values) / len(values) for values in states.values())
    missing = sorted(cells - energy.keys())
    if missing:
        fail(f"no CLK internal power in the Liberty files for {', '.join(missing[:3])}")
    return energy


# Tables

def bank_name(instance):
    """RTL register name of a flop: the synthesis suffix and the bit index taken off."""
    name = re.sub(r"\$_\w+_$", "", instance)
    return re.sub(r"\[\d+\]$", "", name)


def print_table(header, rows):
    print("| " + " | ".join(header) + " |")
    print("|" + "|".join("---" for _ in header) + "|")
    for row in rows:
        print("| " + " | ".join(str(cell) for cell in row) + " |")
    print()


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] macro figures")
    parser.add_argument("--instances", help="instance table in place of the run's power/instances.tsv")
    parser.add_argument("--banks", type=int, default=25, help="clock gating candidates listed")
    args = parser.parse_args()
    run = Path(args.run)

    report = json.loads(need_file(run / "report.json").read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{run}/report.json has no figure {key}")
    try:
        config = tomllib.loads(need_file(args.config).read_text())
        macro_mw = {cell: float(value) for cell, value in config["power"]["macro_mw"].items()}
    except (KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"{args.config}: no [power] macro_mw ({error})")
    instances = read_instances(args.instances or run / "power" / "instances.tsv")
    groups = read_groups(run / "power" / "clocks.log")
    rates = read_activity(run / "activity" / "activity.tcl")
    period, window_from, window_to = run_window(run)
    window_ns = figures["workload_ns"]
    if abs(window_ns - (window_to - window_from)) > period:
        fail(f"the report's window of {window_ns:.1f} ns is not the run's {window_from} to {window_to} ns")
    cycles = window_ns / period
    clock_rate = 1e9 / period

    failures = []
    unknown = sorted(name for name in groups if name not in instances)
    if unknown:
        failures.append(f"{len(unknown)} instances of the clock session are not in the instance table, e.g. {unknown[0]}")

    def rate(pin):
        if pin not in rates:
            fail(f"no activity for {pin}")
        return rates[pin]

    # Groups
    sums = {}
    macros = []
    registers = []
    for name, (cell, internal, switching, leakage, total) in instances.items():
        added = 0.0
        if cell in (COEF_MACRO, VECTOR_MACRO):
            if cell not in macro_mw:
                fail(f"{args.config} gives no macro figure for {cell}")
            added = macro_mw[cell] / 1e3
            kind = "coefficient" if cell == COEF_MACRO else "vector"
            edges = [round(rate(f"{name}.{pin}") * window_ns * 1e-9 / 2) for pin in MACRO_CLOCKS[kind]]
            state = "clocked" if any(edges) else "idle"
            group = f"{kind} macros, {state}"
            macros.append((name, kind, edges, total + added))
        elif groups.get(name) == "clock":
            group = "clock gates" if cell.startswith("ICG") else "clock buffers and inverters"
        elif groups.get(name) == "sequential":
            group = "registers"
            registers.append((name, cell))
        elif name.startswith("hold"):
            group = "hold buffers"
        elif PHYSICAL.match(cell):
            group = "fill and tap cells"
        else:
            group = "combinational logic"
        row = sums.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        for index, value in enumerate((1, internal, switching, leakage, added, total + added)):
            row[index] += value

    # Clock pin share of the registers
    energy = clock_pin_energy(liberty_paths(run), {cell for _, cell in registers})
    clock_pins = {name: rate(f"{name}.CLK") * energy[cell] * 1e-15 for name, cell in registers}

    order = ["coefficient macros, clocked", "coefficient macros, idle", "vector macros, clocked", "vector macros, idle",
             "clock buffers and inverters", "clock gates", "registers", "combinational logic", "hold buffers",
             "fill and tap cells"]
    missing = [group for group in sums if group not in order]
    if missing:
        fail(f"unplaced group {missing[0]}")
    grand = [sum(sums[group][index] for group in sums) for index in range(6)]
    signoff_mw = figures["power_mw"]
    print(f"power_breakdown: {run}, {window_from} to {window_to} ns ({cycles:.0f} cycles of {period} ns), "
          f"sign-off power {signoff_mw:.3f} mW")
    print()
    print("Leakage is a column of every group. The macro figure is the fixed power that the sign-off adds to each macro.")
    print()
    rows = []
    for group in order:
        if group not in sums:
            rows.append((group, 0, "0.000", "0.000", "0.000", "0.000", "0.000", "0.0"))
            continue
        count, internal, switching, leakage, added, total = sums[group]
        rows.append((group, count, milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(added),
                     milliwatts(total), f"{100 * total / grand[5]:.1f}"))
        if group == "registers":
            share = sum(clock_pins.values())
            rows.append(("of which clock pins (estimate)", len(clock_pins), "", "", "", "", milliwatts(share),
                         f"{100 * share / grand[5]:.1f}"))
    rows.append(("total", grand[0], *(milliwatts(value) for value in grand[1:]), "100.0"))
    print_table(["group", "instances", "internal mW", "switching mW", "leakage mW", "macro figure mW", "total mW", "%"], rows)
    print(f"The clock pin share is estimated from each register's CLK activity and its Liberty CLK internal energy "
          f"(the mean over states of each supply pin's tables, VDD and VSS added, at {CLOCK_SLEW_PS:.0f} ps slew).")
    print()

    # Macro clock edges by lane and page
    coef = {}
    vector = {}
    for name, kind, edges, total in macros:
        match = COEF_NAME.match(name) if kind == "coefficient" else VECTOR_NAME.match(name)
        if not match:
            fail(f"macro {name} is named neither as a coefficient nor as a vector macro")
        if kind == "coefficient":
            coef[(int(match.group(1)), int(match.group(2)))] = (edges, total)
        else:
            vector[int(match.group(1))] = (edges, total)
    lanes = sorted({lane for lane, _ in coef} | set(vector))
    macro_indices = sorted({index for _, index in coef})
    print(f"Clock edges of each macro in the window of {cycles:.0f} cycles, with its power in mW. Coefficient "
          f"macro M of a lane holds page M / 2, row half M mod 2. The vector macro's edges are read / write.")
    print()
    header = ["lane"] + [f"coef[{index}] page {index // 2}" for index in macro_indices] + ["vector"]
    rows = []
    for lane in lanes:
        cells = [f"{coef[(lane, index)][0][0]} ({milliwatts(coef[(lane, index)][1])})" if (lane, index) in coef else "-"
                 for index in macro_indices]
        if lane in vector:
            cells.append(f"{vector[lane][0][0]} / {vector[lane][0][1]} ({milliwatts(vector[lane][1])})")
        else:
            cells.append("-")
        rows.append([lane, *cells])
    print_table(header, rows)

    # Clock gating candidates
    banks = {}
    for name, cell in registers:
        clock = rate(f"{name}.CLK") / 2
        output = max(rate(f"{name}.QN") if f"{name}.QN" in rates else 0.0, rate(f"{name}.Q") if f"{name}.Q" in rates else 0.0)
        if f"{name}.QN" not in rates and f"{name}.Q" not in rates:
            fail(f"no activity for the output of {name}")
        data = rate(f"{name}.D")
        if clock < 0.99 * clock_rate or output >= QUIET_SHARE * clock_rate:
            continue
        bank = banks.setdefault(bank_name(name), [0, 0.0, 0.0, 0.0, 0.0])
        bank[0] += 1
        bank[1] += instances[name][4]
        bank[2] += clock_pins[name]
        bank[3] = max(bank[3], output / clock_rate)
        bank[4] = max(bank[4], data / clock_rate)
    listed = sorted(banks.items(), key=lambda item: -item[1][1])
    flops = sum(bank[0] for bank in banks.values())
    print(f"Clock gating candidates: {len(banks)} register banks ({flops} flops) whose clock pin toggles every cycle of the "
          f"window and whose output toggles in fewer than {100 * QUIET_SHARE:.0f}% of the cycles, "
          f"{milliwatts(sum(bank[1] for bank in banks.values()))} mW, of it "
          f"{milliwatts(sum(bank[2] for bank in banks.values()))} mW at the clock pins (estimate). "
          f"The {min(args.banks, len(listed))} largest:")
    print()
    rows = [(name, count, milliwatts(power), milliwatts(clock), f"{100 * output:.2f}", f"{100 * data:.2f}")
            for name, (count, power, clock, output, data) in listed[:args.banks]]
    print_table(["register", "flops", "power mW", "clock pins mW", "most output toggles % of cycles",
                 "most D toggles % of cycles"], rows)

    # Total against the sign-off
    total_mw = grand[5] * 1e3
    difference = (total_mw - signoff_mw) / signoff_mw
    for key, group_names in (("clock_power_mw", ["clock buffers and inverters", "clock gates"]),
                             ("sequential_power_mw", ["registers"]),
                             ("macro_power_mw", order[:4])):
        if isinstance(figures.get(key), (int, float)):
            mine = sum(sums[group][5] for group in group_names if group in sums) * 1e3
            print(f"power_breakdown: {key} {figures[key]:.3f} in the report, {mine:.3f} here")
    if abs(difference) > TOLERANCE:
        failures.append(f"the groups add up to {total_mw:.3f} mW, {100 * difference:+.3f}% from the report's "
                        f"{signoff_mw:.3f} mW")
    for failure in failures:
        print(f"power_breakdown: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"power_breakdown: passed, groups add up to {total_mw:.3f} mW, {100 * difference:+.4f}% from the report")


if __name__ == "__main__":
    main()
