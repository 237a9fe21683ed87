#!/usr/bin/env python3
"""Writes the pages, row writes, voltages and expected current packets of the reset testbench."""

import argparse
import pathlib
import struct
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import lsv_model as model  # noqa: E402

BLOCK_ID = 0x4C535631
THRESHOLD_RESET = 0x358637BD
ROWS = model.ROWS

# Rows written before each reset: row 63 in the first case, one row for each of the 40 reset
# placements of the second, rows 40 and 41 in the third (the reset cuts it inside row 41)
FIRST_ROW = 63
PLACEMENTS = 40
CUT_ROWS = (40, 41)

# Fourth case: page 0 loaded again, then rows 0 to 17 written with their last beat taken on R1, R2
# or R3 in turn. Rows whose last beat comes on R3 keep the base words in it.
EDGE_ROWS = 18


def edge_on_r3(row):
    return row % 3 == 2


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def base_page():
    """Diagonal slots of 1 + r / 64, every other term zero."""
    page = [[0] * ROWS for _ in range(ROWS)]
    for row in range(ROWS):
        page[row][row] = bits(1.0 + row / 64.0)
    return page


def coupled_row(row, slot):
    """A new slot, and one term in each of the last three beats (columns 52 to 62).

    The terms name rows 52 to 62, which keep the base page's diagonal, so every current settles
    after a few sweeps, each lost beat changes the row's current by its own amount, and a row
    lost in another case (row 63) does not show in this one.
    """
    words = [0] * ROWS
    words[row] = bits(slot)
    words[52 + row % 4] = bits(-0.125)
    words[56 + row % 4] = bits(-0.0625)
    words[60 + row % 3] = bits(-0.03125)
    return words


def edge_row(row):
    """A new slot and terms in the last three beats, two of them in the last beat.

    A beat is written as two 64-bit words, taken as lanes 0 and 1 and lanes 2 and 3, so the last
    beat has one term in each pair, of different sizes, to tell a lost half from a lost beat.
    """
    words = [0] * ROWS
    words[row] = bits(2.5 + row / 64.0)
    words[52 + row % 4] = bits(-0.125)
    words[56 + row % 4] = bits(-0.0625)
    words[60 + row % 2] = bits(-0.1875)
    words[62 + row % 2] = bits(-0.09375)
    return words


def first_row():
    words = [0] * ROWS
    words[55] = bits(-0.125)
    words[59] = bits(-0.25)
    words[62] = bits(-0.5)
    words[63] = bits(3.0)
    return words


def voltages():
    return [bits(1.0 + (row % 8) / 8.0) for row in range(ROWS)]


def row_beats(words):
    return model.lane_beats(words)


def packet(page, volts):
    result = model.solve(page, volts, None, THRESHOLD_RESET)
    return model.current_packet(result, 1, 0), result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    page = base_page()
    volts = voltages()
    lines = [BLOCK_ID << 96]
    for row in range(ROWS):
        lines += row_beats(page[row])

    # First case: row 63
    page[FIRST_ROW] = first_row()
    lines += row_beats(page[FIRST_ROW])
    first_packet, first = packet(page, volts)

    # Second case: rows 0 to 39
    for row in range(PLACEMENTS):
        page[row] = coupled_row(row, 2.0 + row / 64.0)
        lines += row_beats(page[row])

    # Third case: row 40 changed, row 41 as it was; one step checks the second and third cases
    page[CUT_ROWS[0]] = coupled_row(CUT_ROWS[0], 2.75)
    for row in CUT_ROWS:
        lines += row_beats(page[row])
    second_packet, second = packet(page, volts)

    lines += model.lane_beats(volts)
    lines += first_packet + second_packet

    # Fourth case, against the base page. The rows are also solved with their last beat lost and
    # with one half of it lost, to check that each of these moves the row's current.
    base = base_page()
    written = [list(words) for words in base]
    kept = [list(words) for words in base]
    losses = [[list(words) for words in base] for _ in range(3)]
    for row in range(EDGE_ROWS):
        words = edge_row(row)
        lines += row_beats(words)
        written[row] = list(words)
        for loss, (low, high) in zip(losses, ((60, 64), (60, 62), (62, 64))):
            loss[row] = list(words)
            loss[row][low:high] = base[row][low:high]
        kept[row] = losses[0][row] if edge_on_r3(row) else written[row]
    third_packet, third = packet(kept, volts)
    written_packet, all_written = packet(written, volts)
    lines += third_packet + written_packet

    outcomes = [all_written["currents"]] + [packet(loss, volts)[1]["currents"] for loss in losses]
    for row in range(EDGE_ROWS):
        if len({currents[row] for currents in outcomes}) != len(outcomes):
            sys.exit(f"reset_cases: row {row}'s current does not show every loss of its last beat")

    steps = (("first", first), ("second", second), ("third", third), ("R3-written", all_written))
    for name, result in steps:
        if result["sweeps"] != 6 or result["nonfinite"]:
            sys.exit(f"reset_cases: the {name} step runs {result['sweeps']} sweeps, the bench expects 6")

    with open(args.out, "w") as out:
        out.write("// reset testbench data from the reference model\n")
        for line in lines:
            out.write(f"{line:032x}\n")
    print(f"reset_cases: {len(lines)} lines in {args.out}")


if __name__ == "__main__":
    main()
