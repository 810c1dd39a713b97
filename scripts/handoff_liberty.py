#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_liberty.py : header and port limits of a timing model
# -----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from pathlib import Path


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


def driver_limit(kit_text, cell, pin, cache):
    """max_capacitance of a kit cell's output pin"""
    key = (cell, pin)
    if key not in cache:
        start = kit_text.find(f'cell ("{cell}")')
        if start < 0:
            fail(f"no cell {cell} in the kit's Liberty")
        end = kit_text.find("\n    cell (", start + 1)
        body = kit_text[start:end if end > 0 else len(kit_text)]
        found = re.search(r'pin \("' + re.escape(pin) + r'"\)\s*\{(.*?)\n\s*timing\s*\(', body, re.S)
        limit = re.search(r"max_capacitance\s*:\s*([0-9.eE+-]+)", found.group(1)) if found else None
        if not limit:
            fail(f"no max_capacitance on {cell}/{pin} in the kit's Liberty")
        cache[key] = float(limit.group(1))
    return cache[key]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", type=Path, required=True)
    parser.add_argument("--loads", type=Path, required=True)
    parser.add_argument("--kit", type=Path, required=True)
    parser.add_argument("--max-transition", type=float, required=True)
    parser.add_argument("--header", required=True)
    arguments = parser.parse_args()

    for path in (arguments.model, arguments.loads, arguments.kit):
        if not path.is_file():
            fail(f"missing {path}")
    text = arguments.model.read_text()
    kit_text = arguments.kit.read_text()

    # remaining load of each output
    limits = {}
    cache = {}
    with open(arguments.loads) as stream:
        for row in csv.DictReader(stream):
            limit = driver_limit(kit_text, row["driver_cell"], row["driver_pin"], cache) - float(row["net_pf"])
            if limit <= 0:
                fail(f"{row['port']}: its own net of {float(row['net_pf']):.4f} pF is over the limit of "
                     f"{row['driver_cell']}/{row['driver_pin']}")
            limits[row["port"]] = limit
    if not limits:
        fail(f"{arguments.loads} lists no output")

    # pins
    seen = set()

    def pin_limits(match):
        name, indent, direction = match.group(1), match.group(2), match.group(3)
        seen.add(name)
        line = match.group(0)
        if direction == "input":
            return f"{line}\n{indent}max_transition : {arguments.max_transition:.4f};"
        if name not in limits:
            fail(f"output {name} has no load in {arguments.loads}")
        return f"{line}\n{indent}max_capacitance : {limits[name]:.4f};"

    text, count = re.subn(r'pin\("([^"]+)"\)\s*\{\n(\s*)direction\s*:\s*(input|output)\s*;', pin_limits, text)
    missing = sorted(set(limits) - seen)
    if not count or missing:
        fail(f"the model's outputs {missing[:5]} were not found")

    # library attributes
    lines = arguments.header.strip().splitlines()
    text, count = re.subn(r'comment\s*:\s*"[^"]*"\s*;', f'comment : "{" ".join(lines)}";', text, count=1)
    text, voltage = re.subn(r"(\n(\s*)nom_voltage\s*:[^\n]*)",
                            rf"\1\n\2default_max_transition : {arguments.max_transition:.4f};", text, count=1)
    if not count or not voltage:
        fail(f"{arguments.model} has no comment or nom_voltage attribute")
    banner = "/*\n" + "\n".join(f" * {line}" for line in lines) + "\n */\n"
    arguments.model.write_text(banner + text)
    print(f"Liberty: {arguments.model.name}, max_transition {arguments.max_transition} ns on every input, "
          f"max_capacitance on {len(limits)} outputs")


if __name__ == "__main__":
    main()
