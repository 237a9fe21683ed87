#!/usr/bin/env python3
"""Input values of lowest leakage for each spare type, from the typical Liberty."""

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path


def fail(message):
    print(f"spare_leakage: FAIL {message}")
    sys.exit(1)


def settings_mix(path):
    text = Path(path).read_text()
    vt = re.search(r"^set spare_vt (\S+)", text, re.M)
    mix = re.search(r"^set spare_mix \{([^}]*)\}", text, re.M)
    if not vt or not mix:
        fail(f"{path}: no spare_vt or spare_mix")
    words = mix.group(1).split()
    return vt.group(1), [(words[i], words[i + 1]) for i in range(0, len(words), 3)]


def cell_body(text, name):
    start = text.find(f"cell ({name})")
    if start < 0:
        return None
    end = text.find("\n  cell (", start + 10)
    return text[start:end if end > 0 else len(text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lib-dir", required=True)
    args = parser.parse_args()

    vt, mix = settings_mix(args.settings)
    flavor = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[vt]
    text = ""
    for path in sorted(Path(args.lib_dir).glob(f"asap7sc7p5t_*_{flavor}_TT_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text += handle.read()
    if not text:
        fail(f"no {flavor} typical Liberty in {args.lib_dir}")

    print("# type  pins and values, lowest leakage first (nW), and the highest")
    for kind, stem in mix:
        body = cell_body(text, f"{stem}_ASAP7_75t_{vt}")
        if body is None:
            fail(f"{stem}_ASAP7_75t_{vt} is not in the Liberty")
        states = re.findall(r'leakage_power\s*\(\)\s*\{\s*value\s*:\s*([0-9.eE+-]+)\s*;\s*when\s*:\s*"([^"]*)"'
                            r'\s*;\s*related_pg_pin\s*:\s*VDD\s*;', body)
        if not states:
            fail(f"{stem}: no leakage states read")
        inputs = sorted({pin for pin in re.findall(r"\bpin \((\w+)\)", body)
                         if re.search(rf"pin \({pin}\)\s*\{{[^}}]*?direction : input", body)})
        if not inputs:
            fail(f"{stem}: no input pins read")
        # Mean over the states that each input vector allows, outputs and stored values free
        totals = {}
        for values in itertools.product((0, 1), repeat=len(inputs)):
            chosen = dict(zip(inputs, values))
            matched = []
            for value, when in states:
                terms = dict((term.lstrip("!"), 0 if term.startswith("!") else 1)
                             for term in re.findall(r"!?\w+", when))
                if all(terms.get(pin, level) == level for pin, level in chosen.items()):
                    matched.append(float(value))
            if not matched:
                fail(f"{stem}: no leakage state for {chosen}")
            totals[values] = sum(matched) / len(matched)
        best = min(totals, key=lambda values: (totals[values], values))
        worst = max(totals.values())
        pins = " ".join(f"{pin} {value}" for pin, value in zip(inputs, best))
        print(f"  {kind:6s} {{{pins}}}  ;# {totals[best]:.1f}, highest {worst:.1f}")


if __name__ == "__main__":
    main()
