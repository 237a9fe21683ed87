#!/usr/bin/env python3
"""Self-contained constraints of one mode against the project's own, on the same netlist and parasitics."""

import argparse
import re
import sys

from checks import CheckError, Checks
from reports import read_flat_report

# Worst slacks agree within this much
TOLERANCE_PS = 1.0
# Commands that would read another file or the environment
OUTSIDE = re.compile(r"(^|[\[;\s])(source|read_\w+|open|file|glob|exec|load|package|info\s+script)\b")
DELAY = re.compile(r"^set_(input|output)_delay\s.*-(max|min)\s+(\S+)\s", re.M)
CASE = re.compile(r"^set_case_analysis\s+(\S+)\s", re.M)


def commands(text):
    """Command lines without comments, with braced words blanked."""
    lines = []
    for line in text.splitlines():
        stripped = line.strip()
        if stripped and not stripped.startswith("#"):
            lines.append(re.sub(r"\{[^{}]*\}", "{}", stripped))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="the written constraints")
    parser.add_argument("--written", required=True, help="flat report with the written constraints")
    parser.add_argument("--project", required=True, help="flat report with the project's constraints")
    parser.add_argument("--mode", required=True)
    args = parser.parse_args()
    checks = Checks("check_view_sdc")
    mode = args.mode

    try:
        with open(args.sdc, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        checks.judge(False, f"{mode}: {error}")
        return checks.finish()

    # Nothing read from outside, no variables, numbers in place
    lines = commands(text)
    outside = [line for line in lines if OUTSIDE.search(line)]
    checks.judge(lines and not outside, f"{mode}: {len(lines)} commands, none of them reads another file"
                 + (f", not: {outside[0][:60]}" if outside else ""))
    variables = [line for line in lines if "$" in line or line.startswith("set ") or "{*}" in line]
    checks.judge(not variables, f"{mode}: no Tcl variables" + (f", not: {variables[0][:60]}" if variables else ""))
    delays = DELAY.findall(text)
    cases = CASE.findall(text)
    not_numbers = [value for _, _, value in delays if not re.fullmatch(r"-?[\d.]+", value)]
    not_numbers += [value for value in cases if value not in ("0", "1")]
    checks.judge(delays and cases and not not_numbers,
                 f"{mode}: {len(delays)} port delays and {len(cases)} case values, given as numbers"
                 + (f", not {' '.join(not_numbers[:3])}" if not_numbers else ""))

    # Read alone in a fresh session, then the slacks of both
    try:
        written = read_flat_report(args.written)
        project = read_flat_report(args.project)
    except (OSError, CheckError) as error:
        checks.judge(False, f"{mode}: {error}")
        return checks.finish()
    messages = written["messages"].get("sdc", [])
    checks.judge(not messages, f"{mode}: read alone with no message"
                 + (f", not: {messages[0][:80]}" if messages else ""))
    for check in ("setup", "hold"):
        ours = written["slack"].get(check)
        theirs = project["slack"].get(check)
        if ours is None or theirs is None:
            checks.judge(False, f"{mode} worst {check} slack missing from a report")
            continue
        checks.judge(abs(ours - theirs) <= TOLERANCE_PS,
                     f"{mode} worst {check} slack {ours:.3f} ps, with the project's constraints {theirs:.3f} ps "
                     f"(within {TOLERANCE_PS:g} ps)")
    return checks.finish()


if __name__ == "__main__":
    sys.exit(main())
