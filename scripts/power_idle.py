#!/usr/bin/env python3
"""Power of the final netlist in a quiet window of the workload, beside the sign-off's solve window."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
sys.path.insert(0, str(HERE))
import scan_flush  # noqa: E402

BENCH = ROOT / "tb" / "lsv_tb.sv"
PROBE = ROOT / "tests" / "power" / "power_window.sv"
MACRO_MODELS = scan_flush.MACRO_MODELS
MACRO_CELLS = ("fakeram_256x64", "fakeregfile_64x64")
TOOL_TIMEOUT_S = 3 * 3600


def fail(message):
    print(f"power_idle: FAIL {message}")
    sys.exit(1)


def need_file(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path)


# Sign-off run

def signoff_window(run):
    """Period and solve window of the sign-off's workload run, from its command line."""
    command = need_file(Path(run) / "activity" / "run.log.cmd").read_text()
    found = {}
    for key in ("period_ns", "so_from_ns", "so_to_ns"):
        # The bench takes the first of repeated plusargs
        match = re.search(rf"\+{key}=([0-9.]+)", command)
        if not match:
            fail(f"{run}/activity/run.log.cmd gives no +{key}")
        found[key] = float(match.group(1))
    return found["period_ns"], found["so_from_ns"], found["so_to_ns"]


def signoff_inputs(run):
    """Liberty files, database and parasitics that the sign-off's power session read."""
    script = need_file(Path(run) / "power" / "power.tcl").read_text()
    settings = {}
    for name in ("libs", "odb", "spef"):
        match = re.search(rf"^set ::so::{name} (.*)$", script, re.M)
        if not match:
            fail(f"{run}/power/power.tcl sets no ::so::{name}")
        settings[name] = re.findall(r'"([^"]*)"', match.group(1))
    for path in [*settings["libs"], *settings["odb"], *settings["spef"]]:
        need_file(path)
    return settings


def edge_ns(edge, period):
    return (edge - 0.5) * period


# Simulation

def write_files(netlist, work, options):
    cells = set()
    connected = set()
    for cell, _, text in scan_flush.read_instances(netlist):
        cells.add(cell)
        if "." in text.split("(", 1)[1]:
            connected.add(cell)
    models = work / "cells.v"
    scan_flush.write_cell_models(cells - set(MACRO_CELLS), connected, kit_models(), models)
    sources = [models, *MACRO_MODELS, netlist, BENCH, PROBE]
    file_list = work / "files.f"
    file_list.write_text("\n".join([f"+incdir+{ROOT / 'tb'}", *options, *(str(Path(p).resolve()) for p in sources)]) + "\n")
    return file_list


def kit_models():
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set, so the kit's cell models cannot be found")
    return Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"


def simulate(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = need_file(args.netlist)
    for path in [BENCH, PROBE, *MACRO_MODELS]:
        need_file(path)
    period, solve_from, solve_to = signoff_window(args.run)
    quiet_from, quiet_to = (edge_ns(edge, period) for edge in args.quiet_edges)
    if not solve_from < solve_to < quiet_from < quiet_to:
        fail(f"windows out of order: solve {solve_from} to {solve_to} ns, quiet {quiet_from:.1f} to {quiet_to:.1f} ns")
    vcd = work / "windows.vcd"
    vcd.unlink(missing_ok=True)
    plusargs = ["+test=workload", f"+period_ns={period}", f"+power_vcd={vcd.resolve()}",
                f"+power_dump_from_ns={solve_from}", f"+power_dump_to_ns={quiet_to:.4f}",
                f"+power_quiet_from_ns={quiet_from:.4f}", f"+power_quiet_to_ns={quiet_to:.4f}"]
    write_files(netlist, work, plusargs)
    command = shlex.split(args.sim)
    if not command:
        fail("no simulator command")
    log_path = work / "sim.log"
    started = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"simulation ran past {args.timeout} s (log {log_path})")
        except OSError as error:
            fail(f"simulator could not start: {error}")
    seconds = time.monotonic() - started
    text = log_path.read_text()
    if status != 0:
        fail(f"simulation exited with {status} after {seconds:.0f} s (log {log_path})")
    if "BENCH FAIL" in text or "POWER FAIL" in text:
        fail(f"the workload failed on the netlist (log {log_path})")
    quiet = re.search(r"^POWER quiet window (\d+) edges, (\d+) with a transfer, strobe or busy$", text, re.M)
    last = re.search(r"^POWER last activity before the quiet window ([-0-9.]+) ns$", text, re.M)
    if not quiet or not last or not vcd.is_file():
        fail(f"the simulation did not reach the end of the quiet window (log {log_path})")
    edges, busy = int(quiet.group(1)), int(quiet.group(2))
    if busy:
        fail(f"the quiet window has {busy} of {edges} edges with a transfer, strobe or busy")
    summary = {
        "netlist": str(netlist), "period_ns": period, "solve_ns": [solve_from, solve_to],
        "quiet_edges": args.quiet_edges, "quiet_ns": [round(quiet_from, 4), round(quiet_to, 4)],
        "last_activity_ns": float(last.group(1)), "simulation_s": round(seconds),
    }
    (work / "windows.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"power_idle: simulated to {quiet_to:.1f} ns in {seconds:.0f} s; quiet window edges "
          f"{args.quiet_edges[0]} to {args.quiet_edges[1]} ({quiet_from:.1f} to {quiet_to:.1f} ns), "
          f"last port activity before it at {float(last.group(1)):.1f} ns")


# Windows of the dump

CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^(){},]*?)\s*\)")


def pin_aliases(netlist):
    """{net: [(instance, pin)]} of the netlist's cell pins, names without escapes."""
    loads = {}
    for _, name, text in scan_flush.read_instances(netlist):
        instance = name.lstrip("\\")
        for pin, connection in CONNECTION.findall(text.split("(", 1)[1]):
            if connection.startswith("{"):
                nets = [net.strip() for net in connection[1:-1].split(",")]
                pins = [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
            else:
                nets, pins = [connection], [pin]
            for net, bit_pin in zip(nets, pins):
                if net and "'" not in net:
                    loads.setdefault(net.lstrip("\\").strip(), []).append((instance, bit_pin))
    return loads


def extra_code(number):
    """Identifier codes of four characters or more, past those of a dump of this size."""
    code = ""
    while True:
        code += chr(33 + number % 94)
        number //= 94
        if not number:
            return "~~~" + code


class Dump:
    """A VCD of the block's nets, read once and cut into windows.

    The dump names nets, and the power engine's reader takes pins. So every cell pin is declared
    again in a scope of its instance with the code of its net, and a bit of a port bus gets a code
    of its own.
    """

    def __init__(self, path, loads):
        self.path = path
        self.loads = loads
        self.bits = {}

    def header(self, vcd):
        lines = []
        for line in vcd:
            lines.append(line)
            if line.startswith("$enddefinitions"):
                break
        text = "".join(lines)
        match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
        if not match:
            fail(f"{self.path}: no timescale in the header")
        self.scale = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
        scopes = []
        codes = {}
        for word in re.finditer(r"\$scope\s+\w+\s+(\S+)\s+\$end|\$upscope\s+\$end|"
                                r"\$var\s+\w+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+):(\d+)\])?\s+\$end", text):
            if word.group(1):
                scopes.append(word.group(1))
            elif word.group(0).startswith("$upscope"):
                scopes.pop()
            elif len(scopes) == 2:
                width, code, name = int(word.group(2)), word.group(3), word.group(4).lstrip("\\")
                if width == 1:
                    codes[name] = code
                elif word.group(5) is None:
                    fail(f"{self.path}: the bus {name} has no range")
                else:
                    high, low = int(word.group(5)), int(word.group(6))
                    self.bits[code] = []
                    for bit in range(high, low - 1 if high >= low else low + 1, -1 if high >= low else 1):
                        codes[f"{name}[{bit}]"] = extra_code(len(self.bits) * 4096 + bit)
                        self.bits[code].append(codes[f"{name}[{bit}]"])
        if not codes:
            fail(f"{self.path}: no nets under the block's scope")
        taken = re.findall(r"\$var\s+\w+\s+\d+\s+(\S+)", text)
        if set(taken) & {code for bit_codes in self.bits.values() for code in bit_codes}:
            fail(f"{self.path}: a code made for a bus bit is taken")
        declared = []
        unknown = []
        for net, pins in self.loads.items():
            if net not in codes:
                unknown.append(net)
                continue
            for instance, pin in pins:
                declared.append((instance, pin, codes[net]))
        if unknown:
            fail(f"{self.path}: {len(unknown)} nets of the netlist are not in the dump, e.g. {unknown[0]}")
        declared.sort()
        extra = []
        current = None
        for instance, pin, code in declared:
            if instance != current:
                if current is not None:
                    extra.append("$upscope $end\n")
                extra.append(f"$scope module {instance} $end\n")
                current = instance
            extra.append(f"$var wire 1 {code} {pin} $end\n")
        if current is not None:
            extra.append("$upscope $end\n")
        # The block's scope closes at the first upscope after the last of its vars
        cut = text.index("$upscope")
        self.text = text[:cut] + "".join(extra) + text[cut:]
        self.pins = len(declared)

    def changes(self, line):
        """The value lines of one line of the dump, bus values split into bits."""
        if line[0] in "bB":
            value, code = line[1:-1].split(" ", 1)
            bit_codes = self.bits.get(code)
            if bit_codes is None:
                return [line]
            value = value.rjust(len(bit_codes), "x" if value[0] in "xX" else "z" if value[0] in "zZ" else "0")
            return [line] + [f"{bit}{bit_code}\n" for bit, bit_code in zip(value, bit_codes)]
        return [line]

    def split(self, windows):
        """Write one VCD a window, each opening with the values at its start."""
        outputs = [(start, end, open(path, "w")) for start, end, path in windows]
        values = {}
        now = 0
        opened = set()
        with open(self.path) as vcd:
            self.header(vcd)
            for _, _, out in outputs:
                out.write(self.text)

            def open_window(index, start):
                out = outputs[index][2]
                out.write(f"#{round(start / self.scale)}\n$dumpvars\n")
                for code, value in values.items():
                    out.write(value)
                out.write("$end\n")
                opened.add(index)

            for line in vcd:
                if line[0] == "#":
                    now = int(line[1:]) * self.scale
                    for index, (start, end, out) in enumerate(outputs):
                        if index not in opened and now > start:
                            open_window(index, start)
                        if index in opened and start < now <= end:
                            out.write(line)
                    continue
                if line[0] == "$" or not line.strip():
                    continue
                lines = self.changes(line)
                for change in lines:
                    code = change[:-1].split(" ", 1)[1] if change[0] in "bB" else change[1:-1]
                    values[code] = change
                for index, (start, end, out) in enumerate(outputs):
                    if index in opened and start < now <= end:
                        out.writelines(lines)
        for index, (start, end, out) in enumerate(outputs):
            if index not in opened:
                if now < start:
                    fail(f"{self.path} ends at {now:.1f} ns, before the window from {start:.1f} ns")
                open_window(index, start)
            out.write(f"#{round(end / self.scale)}\n")
            out.close()


# Power

def engine_power(args, settings, period, vcd, log_path):
    command = shlex.split(args.openroad) + [str(HERE / "power_idle.tcl")]
    environment = {
        "POWER_PERIOD": str(period), "POWER_LIBS": " ".join(settings["libs"]), "POWER_ODB": settings["odb"][0],
        "POWER_SPEF": settings["spef"][0], "POWER_PORTS": str(need_file(Path(args.run) / "power" / "ports.sdc")),
        "POWER_VCD": str(vcd), "POWER_SCOPE": "lsv_tb/dut",
    }
    started = time.monotonic()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    env=os.environ | environment).returncode
        except subprocess.TimeoutExpired:
            fail(f"the power engine ran past {args.timeout} s (log {log_path})")
        except OSError as error:
            fail(f"the power engine could not start: {error}")
    seconds = time.monotonic() - started
    text = Path(log_path).read_text()
    if status != 0 or "POWER DONE" not in text:
        fail(f"the power engine stopped with {status} (log {log_path})")
    totals = {}
    for key in ("internal", "switching", "leakage", "total"):
        match = re.search(rf"^POWER {key} ([-+0-9.eE]+)$", text, re.M)
        if not match:
            fail(f"no {key} power in {log_path}")
        totals[key] = float(match.group(1)) * 1e3
    pins = re.search(r"^POWER pins (\d+) annotated (\d+)$", text, re.M)
    if not pins:
        fail(f"no annotation count in {log_path}")
    totals["pins"], totals["annotated"] = int(pins.group(1)), int(pins.group(2))
    macros = re.findall(r"^POWER macro (\S+) (\S+)$", text, re.M)
    totals["macros"] = {name: cell for name, cell in macros}
    totals["seconds"] = seconds
    return totals


def power(args):
    work = Path(args.work)
    windows = json.loads(need_file(work / "windows.json").read_text())
    settings = signoff_inputs(args.run)
    report = json.loads(need_file(Path(args.run) / "report.json").read_text())
    signoff_mw = report.get("figures", {}).get("power_mw")
    if not isinstance(signoff_mw, (int, float)):
        fail(f"{args.run}/report.json has no figure power_mw")
    try:
        config = tomllib.loads(need_file(args.config).read_text())
        extra = {cell: float(value) for cell, value in config["power"]["macro_mw"].items()}
    except (KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"{args.config}: no [power] macro_mw ({error})")
    solve_from, solve_to = windows["solve_ns"]
    quiet_from, quiet_to = windows["quiet_ns"]
    period = windows["period_ns"]
    parts = [("solve", solve_from, solve_to, work / "solve.vcd"), ("quiet", quiet_from, quiet_to, work / "quiet.vcd")]
    dump = Dump(need_file(work / "windows.vcd"), pin_aliases(need_file(windows["netlist"])))
    dump.split([(start, end, path) for _, start, end, path in parts])
    rows = []
    for name, start, end, path in parts:
        found = engine_power(args, settings, period, path, work / f"{name}.log")
        if found["annotated"] < 0.95 * found["pins"]:
            fail(f"{name} window: only {found['annotated']} of {found['pins']} pins have activity from the dump")
        missing = sorted({cell for cell in found["macros"].values()} - set(extra))
        if missing or not found["macros"]:
            fail(f"no macro figure given for {', '.join(missing) or 'the macros'}")
        macro_mw = sum(extra[cell] for cell in found["macros"].values())
        rows.append((name, start, end, found, macro_mw, found["total"] + macro_mw))
    print(f"power_idle: netlist {windows['netlist']}, clock period {period} ns, simulation {windows['simulation_s']} s")
    print()
    print("| window | edges | from ns | to ns | cells mW | macros added mW | total mW | pins annotated | engine s |")
    print("|---|---|---|---|---|---|---|---|---|")
    for name, start, end, found, macro_mw, total in rows:
        edges = f"{round(start / period + 0.5)} to {round(end / period + 0.5)}"
        print(f"| {name} | {edges} | {start:.1f} | {end:.1f} | {found['total']:.3f} | {macro_mw:.2f} | {total:.3f} "
              f"| {found['annotated']} of {found['pins']} | {found['seconds']:.0f} |")
    print()
    solve_total = rows[0][5]
    difference = 100 * (solve_total - signoff_mw) / signoff_mw
    print(f"power_idle: solve window {solve_total:.3f} mW against the sign-off's {signoff_mw:.3f} mW "
          f"({difference:+.3f}%)")
    print(f"power_idle: quiet window {rows[1][5]:.3f} mW, of it {rows[1][4]:.2f} mW macro figure")
    print("power_idle: passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    sim = commands.add_parser("simulate", help="run the workload on the netlist and dump both windows")
    sim.add_argument("--netlist", required=True)
    sim.add_argument("--run", required=True, help="sign-off output folder")
    sim.add_argument("--quiet-edges", type=int, nargs=2, required=True, metavar=("FIRST", "LAST"))
    sim.add_argument("--work", required=True)
    sim.add_argument("--sim", required=True, help="simulator command, reading WORK/files.f")
    sim.add_argument("--timeout", type=int, default=TOOL_TIMEOUT_S)
    figure = commands.add_parser("power", help="power of both windows with the power engine")
    figure.add_argument("--run", required=True, help="sign-off output folder")
    figure.add_argument("--work", required=True)
    figure.add_argument("--openroad", required=True, help="power engine command, taking the script last")
    figure.add_argument("--config", required=True, help="sign-off configuration with the [power] macro figures")
    figure.add_argument("--timeout", type=int, default=TOOL_TIMEOUT_S)
    args = parser.parse_args()
    {"simulate": simulate, "power": power}[args.command](args)


if __name__ == "__main__":
    main()
