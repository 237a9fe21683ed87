#!/usr/bin/env python3
"""Static IR drop in the BIST mode, derived from the functional sign-off figures."""

import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

import numpy


def fail(message):
    print(f"FAIL {message}")
    print("check_ir_bist: FAILED")
    sys.exit(1)


# Sign-off report

def report_figures(path):
    """Functional power and drop figures of a sign-off report."""
    if not os.path.exists(path):
        fail(f"no sign-off report {path}")
    with open(path) as stream:
        report = json.load(stream)
    checks = report.get("checks", {})
    for check in ("power", "ir"):
        status = checks.get(check, {}).get("status")
        if status not in ("pass", "fail"):
            fail(f"the report's {check} check did not run (status {status})")
    # The report's own figures first, then those of the two checks
    figures = {}
    for check in ("ir", "power"):
        for name, figure in checks[check].get("figures", {}).items():
            figures[name] = figure.get("value") if isinstance(figure, dict) else figure
    figures.update(report.get("figures", {}))
    wanted = ("power_mw", "macro_power_mw", "ir_drop_pct")
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail("the report has no figure " + ", ".join(missing))
    return {name: float(figures[name]) for name in wanted}


def read_instances(path):
    """Power of every instance in watts, and its cell."""
    if not os.path.exists(path):
        fail(f"no instance power table {path}")
    power = {}
    cells = {}
    with open(path) as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        if not rows.fieldnames or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            fail(f"{path} lacks the columns instance, cell and total_w")
        for row in rows:
            try:
                power[row["instance"]] = float(row["total_w"])
            except ValueError:
                fail(f"{path}: unparsed power {row['total_w']} of {row['instance']}")
            cells[row["instance"]] = row["cell"]
    if not power:
        fail(f"{path} lists no instance")
    return power, cells


def read_voltages(path):
    """Location (um) and voltage of each instance's supply pin."""
    if not os.path.exists(path):
        fail(f"no voltage map {path}")
    pins = []
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, [])
        columns = {name.strip(): index for index, name in enumerate(header)}
        needed = ("Instance", "X location", "Y location", "Voltage")
        if any(name not in columns for name in needed):
            fail(f"{path} lacks the columns " + ", ".join(needed))
        for row in rows:
            try:
                pins.append((row[columns["Instance"]].replace("\\", ""),
                             float(row[columns["X location"]]), float(row[columns["Y location"]]),
                             float(row[columns["Voltage"]])))
            except (ValueError, IndexError):
                fail(f"{path}: unparsed line {','.join(row)[:100]}")
    if not pins:
        fail(f"{path} holds no pin")
    return pins


# Macro power from Liberty

def macro_liberty(path):
    """Energy of one clock pulse (pJ) on each clock pin, leakage (mW) and supply (V)."""
    if not os.path.exists(path):
        fail(f"no Liberty file {path}")
    with open(path) as stream:
        text = stream.read()
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r"voltage_unit\s*:\s*\"?([\d.]+)\s*(\w+)\"?", text)
    leakage_unit = re.search(r"leakage_power_unit\s*:\s*\"?([\d.]+)\s*(\w+)\"?", text)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)", text, re.M)
    supply = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    if not (capacitance and voltage and leakage_unit and leakage and supply):
        fail(f"{path}: units, leakage or voltage not found")
    farads = {"ff": 1e-15, "pf": 1e-12}
    volts = {"V": 1.0, "mV": 1e-3}
    watts = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "W": 1.0}
    try:
        energy_unit = float(capacitance.group(1)) * farads[capacitance.group(2).lower()] \
            * float(voltage.group(1)) * volts[voltage.group(2)]
        leakage_mw = float(leakage.group(1)) * float(leakage_unit.group(1)) * watts[leakage_unit.group(2)] * 1e3
    except KeyError as error:
        fail(f"{path}: unknown unit {error}")

    # Each clock pin's rise and fall energy, at the largest slew in the table
    pulses = {}
    for pin in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{", text):
        body = text[pin.end():pin.end() + 2000]
        if not re.match(r"[^}]*clock\s*:\s*true", body):
            continue
        energies = []
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]*)\"", body)
            if not table:
                fail(f"{path}: clock pin {pin.group(1)} has no {edge}")
            energies.append(max(float(value) for value in table.group(1).split(",")))
        pulses[pin.group(1)] = sum(energies) * energy_unit * 1e12
    if not pulses:
        fail(f"{path}: no clock pin with internal power")
    return pulses, leakage_mw, float(supply.group(1)) * volts[voltage.group(2)]


# BIST groups of the memory map: page g's pair in every lane and lane g's vector macro
COEF_MACRO = re.compile(r"^lane\[(\d+)\]\.u_lane\.coef\[(\d+)\]\.u_coef_ram\.u_macro$")
VECTOR_MACRO = re.compile(r"^lane\[(\d+)\]\.u_lane\.u_vec_ram\.u_macro$")
PAGE_MACROS = 2


def bist_group(name):
    coef = COEF_MACRO.match(name)
    if coef:
        return int(coef.group(2)) // PAGE_MACROS
    vector = VECTOR_MACRO.match(name)
    if vector:
        return int(vector.group(1))
    return None


def smoothed(xs, ys, weights, edges_x, edges_y, radius):
    """Power density on a grid, spread by a Gaussian of the given radius."""
    grid, _, _ = numpy.histogram2d(xs, ys, bins=(edges_x, edges_y), weights=weights)
    centres_x = (edges_x[:-1] + edges_x[1:]) / 2
    centres_y = (edges_y[:-1] + edges_y[1:]) / 2
    kernel_x = numpy.exp(-((centres_x[:, None] - centres_x[None, :]) / radius) ** 2 / 2)
    kernel_y = numpy.exp(-((centres_y[:, None] - centres_y[None, :]) / radius) ** 2 / 2)
    return kernel_x @ grid @ kernel_y.T


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run with the power and ir checks")
    parser.add_argument("--config", default="signoff/lsv.toml")
    parser.add_argument("--limits", default="signoff/lsv.limits.toml")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the macros")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--radius", type=float, default=10.8, help="spread of a cell's current (um)")
    arguments = parser.parse_args()
    folder = os.path.dirname(os.path.abspath(arguments.report))

    # Limits, clock and the per-macro addition of the configuration
    with open(arguments.limits, "rb") as stream:
        limits = tomllib.load(stream)
    with open(arguments.config, "rb") as stream:
        config = tomllib.load(stream)
    limit_pct = limits.get("limits", {}).get("ir_drop_pct")
    periods = [clock["period_ns"] for clock in limits.get("timing", {}).get("clock", [])
               if "bist" in clock.get("modes", [])]
    if limit_pct is None or len(periods) != 1:
        fail(f"{arguments.limits}: need [limits] ir_drop_pct and one clock of the bist mode")
    frequency_ghz = 1.0 / periods[0]
    added_mw = config.get("power", {}).get("macro_mw", {})

    figures = report_figures(arguments.report)
    power, cells = read_instances(os.path.join(folder, "power", "instances.tsv"))

    macro_cells = {}
    for path in arguments.liberty:
        macro_cells[os.path.basename(path).split(".")[0]] = macro_liberty(path)

    # Macros and their groups
    macros = {name: cell for name, cell in cells.items() if cell in macro_cells}
    if not macros:
        fail("no macro of " + ", ".join(sorted(macro_cells)) + " in the instance table")
    groups = {}
    for name in macros:
        group = bist_group(name)
        if group is None:
            fail(f"macro {name} belongs to no BIST group")
        groups.setdefault(group, []).append(name)
    for group, members in sorted(groups.items()):
        if len(members) > 9:
            fail(f"BIST group {group} runs {len(members)} macros at once, over nine")

    # The sign-off power adds each macro's configured figure; check that the table agrees
    table_mw = sum(power.values()) * 1e3
    added_total = sum(added_mw.get(cell, 0.0) for cell in macros.values())
    if abs(figures["power_mw"] - table_mw) <= 0.01 * figures["power_mw"]:
        functional_total = table_mw + added_total
    elif abs(figures["power_mw"] - table_mw - added_total) <= 0.01 * figures["power_mw"]:
        functional_total = figures["power_mw"]
    else:
        fail(f"power_mw {figures['power_mw']:.2f} matches neither the instance table ({table_mw:.2f})"
             f" nor the table with the macro additions ({table_mw + added_total:.2f})")
    table_macro_mw = sum(power[name] for name in macros) * 1e3

    # Other cells keep their functional power, although BIST gates the lanes'
    # datapath clocks off, so the estimate errs high
    logic_mw = table_mw - table_macro_mw

    # Functional and BIST power of every macro (mW). An active macro takes one
    # clock pulse a cycle, since each BIST cycle is one read or one write. The
    # vector macro counts as active for its whole group, though only its 64 of
    # the 256 addresses reach it.
    functional_mw = {name: power[name] * 1e3 + added_mw.get(cell, 0.0) for name, cell in macros.items()}

    def bist_power(group):
        result = {}
        for name, cell in macros.items():
            pulses, leakage_mw, _ = macro_cells[cell]
            clock_mw = max(pulses.values()) * frequency_ghz if name in groups[group] else 0.0
            result[name] = clock_mw + leakage_mw + added_mw.get(cell, 0.0)
        return result

    print(f"functional: {figures['power_mw']:.2f} mW in all, {figures['macro_power_mw']:.2f} mW in macros,"
          f" drop {figures['ir_drop_pct']:.3f}%")
    print(f"instance table: {table_mw:.2f} mW, of which {table_macro_mw:.2f} mW in {len(macros)} macros"
          f" and {logic_mw:.2f} mW in other cells; {added_total:.2f} mW added over the macros")
    for cell, (pulses, leakage_mw, _) in sorted(macro_cells.items()):
        pulse_text = ", ".join(f"{pin} {energy:.3f} pJ" for pin, energy in sorted(pulses.items()))
        print(f"{cell}: a clock pulse takes {pulse_text}; leakage {leakage_mw:.3f} mW;"
              f" active at {frequency_ghz:.3f} GHz {max(pulses.values()) * frequency_ghz:.2f} mW plus leakage")

    # Voltage maps of the functional run, at the typical corner of the macros' Liberty
    supplies = {supply for _, _, supply in macro_cells.values()}
    if len(supplies) != 1:
        fail("the macros' Liberty files give different supplies: " + ", ".join(map(str, sorted(supplies))))
    supply_volts = supplies.pop()
    maps = {}
    for net in arguments.nets:
        pins = read_voltages(os.path.join(folder, "ir", f"{net}.voltage.csv"))
        voltages = numpy.array([voltage for _, _, _, voltage in pins])
        if voltages.max() < supply_volts / 2:
            drops = voltages
        elif voltages.min() > supply_volts / 2 and voltages.max() <= supply_volts:
            drops = supply_volts - voltages
        else:
            fail(f"{net}.voltage.csv spans {voltages.min():.4f} V to {voltages.max():.4f} V, which fits neither ground nor a {supply_volts} V supply")
        maps[net] = (pins, drops)
        print(f"{net}: worst drop in the map {drops.max() * 1e3:.2f} mV ({drops.max() / supply_volts * 100:.3f}% of {supply_volts} V)")

    # Grid over every pin of the maps
    locations = {}
    for pins, _ in maps.values():
        for name, x, y, _ in pins:
            locations.setdefault(name, (x, y))
    unplaced = [name for name in power if power[name] > 0 and name not in locations]
    if unplaced:
        fail(f"{len(unplaced)} instances with power have no pin in the voltage maps, such as {unplaced[0]}")
    names = [name for name in power if name in locations]
    xs = numpy.array([locations[name][0] for name in names])
    ys = numpy.array([locations[name][1] for name in names])
    step = arguments.radius / 8
    edges_x = numpy.arange(xs.min() - step, xs.max() + 2 * step, step)
    edges_y = numpy.arange(ys.min() - step, ys.max() + 2 * step, step)
    functional_w = numpy.array([functional_mw[name] if name in macros else power[name] * 1e3 for name in names])
    functional_density = smoothed(xs, ys, functional_w, edges_x, edges_y, arguments.radius)

    print()
    print(f"{'group':>5} {'active macros':>13} {'macros mW':>10} {'total mW':>9} {'ratio':>6}"
          f" {'uniform %':>9} {'local ratio':>11} {'local %':>8}  worst place")
    worst_pct = 0.0
    for group in sorted(groups):
        macro_mw = bist_power(group)
        total_mw = logic_mw + sum(macro_mw.values())
        # Uniform: the drop scales with the total current at the functional distribution
        ratio = total_mw / functional_total
        uniform_pct = figures["ir_drop_pct"] * ratio

        # Local: each pin's drop scales with the current drawn within about the
        # radius around it, half the M8/M9 mesh pitch by default
        bist_w = numpy.array([macro_mw[name] if name in macros else power[name] * 1e3 for name in names])
        bist_density = smoothed(xs, ys, bist_w, edges_x, edges_y, arguments.radius)
        local_ratio = 0.0
        worst_place = ""
        for net, (pins, drops) in maps.items():
            px = numpy.clip(numpy.searchsorted(edges_x, [x for _, x, _, _ in pins]) - 1, 0, len(edges_x) - 2)
            py = numpy.clip(numpy.searchsorted(edges_y, [y for _, _, y, _ in pins]) - 1, 0, len(edges_y) - 2)
            scaled = drops * bist_density[px, py] / functional_density[px, py]
            index = int(numpy.argmax(scaled))
            net_ratio = scaled[index] / drops.max()
            if net_ratio > local_ratio:
                local_ratio = net_ratio
                worst_place = f"{net} at {pins[index][0]} ({pins[index][1]:.1f}, {pins[index][2]:.1f})"
        local_pct = figures["ir_drop_pct"] * local_ratio
        worst_pct = max(worst_pct, uniform_pct, local_pct)
        print(f"{group:5d} {len(groups[group]):13d} {sum(macro_mw.values()):10.2f} {total_mw:9.2f} {ratio:6.3f}"
              f" {uniform_pct:9.3f} {local_ratio:11.3f} {local_pct:8.3f}  {worst_place}")

    print()
    if not math.isfinite(worst_pct):
        fail("the estimate is not a number")
    if worst_pct > limit_pct:
        print(f"FAIL BIST static IR drop {worst_pct:.3f}% over the specification's limit of {limit_pct}%")
        print("check_ir_bist: FAILED")
        return 1
    print(f"BIST static IR drop {worst_pct:.3f}% within the specification's limit of {limit_pct}%")
    print("check_ir_bist: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
