#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_faults.py : deliberately bad hand-off views for the checks
# -----------------------------------------------------------------------------

import re
import sys
from pathlib import Path


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


def late_output(source, target):
    """plane_tvalid's clock-to-output made 0.5 ns later"""
    text = source.read_text()
    pin = re.search(r'pin\("plane_tvalid"\)\s*\{.*?\n    \}', text, re.S)
    if not pin:
        fail(f"{source} has no pin plane_tvalid")

    def later(match):
        values = ",".join(f"{float(value) + 0.5:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}values("{values}")'

    body, count = re.subn(r'(cell_(?:rise|fall)\([^)]*\)\s*\{\s*index_1\("[^"]*"\);\s*)values\("([^"]*)"\)',
                          later, pin.group(0))
    if count != 2:
        fail(f"plane_tvalid in {source} has {count} delay tables, not 2")
    target.write_text(text[:pin.start()] + body + text[pin.end():])
    print(f"fault: {target}, plane_tvalid 0.5 ns later")


def moved_pins(source, target):
    """rec_tdata[0] moved up by one manufacturing step of 5 nm, two notch pins swapped"""
    lines = source.read_text().splitlines()
    rows = [line.split(",") for line in lines]
    west = [row for row in rows if row[0] == "rec_tdata[0]"]
    notch = [row for row in rows if len(row) > 2 and row[2] == "notch"]
    if not west or len(notch) < 2:
        fail(f"{source} has no rec_tdata[0] or fewer than two notch pins")
    west[0][5] = f"{float(west[0][5]) + 0.005:.3f}"
    notch[0][4], notch[1][4] = notch[1][4], notch[0][4]
    target.write_text("\n".join(",".join(row) for row in rows) + "\n")
    print(f"fault: {target}, rec_tdata[0] moved by 5 nm, {notch[0][0]} and {notch[1][0]} swapped")


def broken_abstract(source, target):
    """No OVERLAP rectangles, and rec_tdata[0] drawn 5 nm higher than listed"""
    text = source.read_text()
    text, outline = re.subn(r"\n    LAYER OVERLAP ;(\n      RECT [^\n]*)+", "", text)
    pin = re.search(r"PIN rec_tdata\[0\].*?RECT (\S+) (\S+) (\S+) (\S+) ;", text, re.S)
    if not outline or not pin:
        fail(f"{source} has no OVERLAP rectangles or no pin rec_tdata[0]")
    x0, y0, x1, y1 = (float(value) for value in pin.groups())
    moved = f"RECT {x0:g} {y0 + 0.005:.3f} {x1:g} {y1 + 0.005:.3f} ;"
    text = text[:pin.start(1) - 5] + moved + text[pin.end():]
    target.write_text(text)
    print(f"fault: {target}, no OVERLAP rectangles, rec_tdata[0] moved by 5 nm")


if __name__ == "__main__":
    faults = {"model": late_output, "pins": moved_pins, "lef": broken_abstract}
    if len(sys.argv) != 4 or sys.argv[1] not in faults:
        print("usage: handoff_faults.py model|pins|lef SOURCE TARGET")
        sys.exit(2)
    faults[sys.argv[1]](Path(sys.argv[2]), Path(sys.argv[3]))
