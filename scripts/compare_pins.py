#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_pins.py : block pins of the base and deep revisions
# -----------------------------------------------------------------------------

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
RESULTS = PROJECT / "build/flow/results/sky130hd/zoomraster"
FIXED_EDGES = ("west", "east", "south")
ARGUMENTS = None

# DEF orientation as a map of a pin's own rectangle
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (-y, x),   "W":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),   "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),    "FW": lambda x, y: (-y, -x),
}


REPORT = []


def say(line):
    print(line)
    REPORT.append(line)


def fail(message):
    say(f"COMPARE PINS FAIL: {message}")
    finish(1)


def finish(status):
    if ARGUMENTS and ARGUMENTS.report:
        header = [f"# {line}" for line in ARGUMENTS.header.splitlines() if line.strip()]
        ARGUMENTS.report.write_text("\n".join(header + REPORT) + "\n")
    sys.exit(status)


# -----------------------------------------------------------------------------
# DEF pins
# -----------------------------------------------------------------------------

def write_def(database, work):
    work.mkdir(parents=True, exist_ok=True)
    name = f"{database.parent.name}_{database.stem}"
    def_path = work / f"{name}.def"
    script = work / f"{name}.tcl"
    script.write_text(f"read_db {database}\nwrite_def {def_path}\n")
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(script)],
                         capture_output=True, text=True)
    if run.returncode != 0 or not def_path.exists():
        fail(f"openroad could not write {def_path}: {run.stderr.strip()[-300:]}")
    return def_path


def read_pins(def_path):
    """Die outline and, per pin, its use and absolute shapes in microns"""
    text = []
    with open(def_path) as stream:
        for line in stream:
            text.append(line)
            if line.startswith("END PINS"):
                break
    text = "".join(text)

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins_section):
        fail(f"{def_path} has no units, die area or pins")
    scale = int(units.group(1))
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    pins = {}
    for entry in re.findall(r"^\s*-\s+(.*?);", pins_section.group(1), re.M | re.S):
        name = entry.split()[0]
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        shapes = []
        for port in re.split(r"\+\s*PORT\b", entry)[1:] or [entry]:
            layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not (layer and place):
                continue
            x, y = int(place.group(1)), int(place.group(2))
            turn = ORIENTATIONS[place.group(3)]
            points = [turn(int(layer.group(2)), int(layer.group(3))), turn(int(layer.group(4)), int(layer.group(5)))]
            box = (min(p[0] for p in points) + x, min(p[1] for p in points) + y,
                   max(p[0] for p in points) + x, max(p[1] for p in points) + y)
            shapes.append((layer.group(1), tuple(value / scale for value in box)))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes)}
    return corners, pins


def read_outline(lef_path):
    """Corners of the L from the OVERLAP rectangles of a LEF abstract"""
    text = Path(lef_path).read_text()
    overlap = re.search(r"LAYER OVERLAP ;(.*?)\n\s*(?:LAYER|END)\b", text, re.S)
    if not overlap:
        fail(f"{lef_path} has no OVERLAP rectangles")
    boxes = [tuple(float(value) for value in box)
             for box in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", overlap.group(1))]
    if len(boxes) != 2:
        fail(f"{lef_path} has {len(boxes)} OVERLAP rectangles, not the two legs of the L")
    (_, _, width, notch), (_, _, notch_x, height) = sorted(boxes, key=lambda box: box[1])
    return [(0.0, 0.0), (width, 0.0), (width, notch), (notch_x, notch), (notch_x, height), (0.0, height)]


def read_pin_list(csv_path):
    """Per pin, its use and absolute shape in microns, from a hand-off pin list"""
    lines = [line for line in open(csv_path) if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or "width_um" not in rows[0]:
        fail(f"{csv_path} is no pin list")
    pins = {}
    for row in rows:
        x, y = float(row["x_um"]), float(row["y_um"])
        width, height = float(row["width_um"]), float(row["height_um"])
        box = tuple(round(value, 3) for value in (x - width / 2, y - height / 2, x + width / 2, y + height / 2))
        pins[row["port"]] = {"use": "SIGNAL", "shapes": [(row["layer"], box)], "edge": row["edge"]}
    return pins


def notch_height(corners):
    """Height of the lowest edge east of the notch, the notch's south edge"""
    width = max(x for x, _ in corners)
    heights = [y for (x0, y), (x1, y1) in zip(corners, corners[1:] + corners[:1])
               if y == y1 and max(x0, x1) == width and y > 0]
    return min(heights)


def edge_of(corners, box):
    """Name of the outline edge that a pin's rectangle touches"""
    xmin, ymin, xmax, ymax = box
    if xmin == 0:
        return "west"
    if ymin == 0:
        return "south"
    if xmax == max(x for x, _ in corners):
        return "east"
    if ymax == notch_height(corners):
        return "notch"
    return "other"


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", type=Path, default=RESULTS / "base/3_place.odb")
    parser.add_argument("--deep", type=Path, default=RESULTS / "deep/3_place.odb")
    parser.add_argument("--base-lef", type=Path, help="outline of a base pin list")
    parser.add_argument("--deep-lef", type=Path, help="outline of a deep pin list")
    parser.add_argument("--work", type=Path, default=PROJECT / "build/checks/pins")
    parser.add_argument("--report", type=Path, help="table and verdict, with this header")
    parser.add_argument("--header", default="")
    arguments = parser.parse_args()
    global ARGUMENTS
    ARGUMENTS = arguments

    layouts = {}
    for revision in ("base", "deep"):
        path = getattr(arguments, revision)
        if not path.exists():
            fail(f"missing {path}")
        if path.suffix == ".csv":
            lef = getattr(arguments, f"{revision}_lef")
            if not lef or not lef.exists():
                fail(f"the pin list {path} needs its LEF abstract for the outline (--{revision}-lef)")
            layouts[revision] = (read_outline(lef), read_pin_list(path))
            continue
        if path.suffix == ".odb":
            path = write_def(path.resolve(), arguments.work.resolve())
        layouts[revision] = read_pins(path)
    base_corners, base_pins = layouts["base"]
    deep_corners, deep_pins = layouts["deep"]
    shift = round(notch_height(deep_corners) - notch_height(base_corners), 3)
    die_height = max(y for _, y in base_corners)

    differences = []
    if set(base_pins) != set(deep_pins):
        differences.append(f"pins only in one revision: {sorted(set(base_pins) ^ set(deep_pins))[:10]}")
    groups = {}
    for name in sorted(set(base_pins) & set(deep_pins)):
        base, deep = base_pins[name], deep_pins[name]
        if base["use"] in ("POWER", "GROUND"):
            groups.setdefault("supply", []).append(name)
            continue
        if len(base["shapes"]) != 1 or len(deep["shapes"]) != 1:
            differences.append(f"{name}: {len(base['shapes'])} and {len(deep['shapes'])} shapes, not one")
            continue
        (base_layer, base_box), (deep_layer, deep_box) = base["shapes"][0], deep["shapes"][0]
        edge = edge_of(base_corners, base_box)
        groups.setdefault(edge, []).append(name)
        for revision, pin in (("base", base), ("deep", deep)):
            if pin.get("edge", edge) != edge:
                differences.append(f"{name}: listed on the {pin['edge']} edge in {revision}, drawn on the {edge} edge")

        # The notch pins move with the edge, every other signal pin stays.
        expected = base_box
        if edge == "notch":
            expected = (base_box[0], round(base_box[1] + shift, 3), base_box[2], round(base_box[3] + shift, 3))
        if deep_layer != base_layer or any(abs(a - b) > 1e-6 for a, b in zip(deep_box, expected)):
            differences.append(f"{name} ({edge}): base {base_layer} {base_box}, deep {deep_layer} {deep_box}, "
                               f"expected {base_layer} {expected}")
        elif edge_of(deep_corners, deep_box) != edge:
            differences.append(f"{name}: on the {edge} edge in base, not in deep")

    # order along the notch edge
    notch = groups.get("notch", [])
    base_order = sorted(notch, key=lambda name: base_pins[name]["shapes"][0][1][0])
    deep_order = sorted(notch, key=lambda name: deep_pins[name]["shapes"][0][1][0])
    if base_order != deep_order:
        differences.append("the notch pins change their order")

    # table
    supply = groups.get("supply", [])
    base_shapes = sum(len(base_pins[name]["shapes"]) for name in supply)
    deep_shapes = sum(len(deep_pins[name]["shapes"]) for name in supply)
    rules = {"west": "identical", "east": "identical", "south": "identical", "other": "identical",
             "notch": f"same x and order, y moved by {shift:+.2f} um ({100 * shift / die_height:+.2f}% of the height)",
             "supply": f"not compared, {base_shapes} shapes in base and {deep_shapes} in deep"}
    say(f"base {arguments.base.name}, deep {arguments.deep.name}")
    say(f"{'edge':<8} {'pins':>5} {'layers':<10} {'differ':>6}  rule")
    for edge in ("west", "east", "south", "notch", "other", "supply"):
        names = groups.get(edge, [])
        if not names and edge in ("other", "supply"):
            continue
        layers = ",".join(sorted({layer for name in names for layer, _ in base_pins[name]["shapes"]}))
        differ = sum(1 for text in differences if text.split(" ")[0] in names) if edge != "supply" else 0
        say(f"{edge:<8} {len(names):>5} {layers:<10} {differ:>6}  {rules[edge]}")
    for text in differences[:20]:
        say(f"  {text}")

    missing = [edge for edge in FIXED_EDGES + ("notch",) if not groups.get(edge)]
    if missing:
        fail(f"no pins found on the {', '.join(missing)} edge")
    if differences:
        fail(f"{len(differences)} differences between {arguments.base} and {arguments.deep}")
    say(f"COMPARE PINS PASS: {sum(len(groups.get(edge, [])) for edge in FIXED_EDGES)} west, east and south pins "
        f"identical, {len(notch)} notch pins moved by {shift:+.2f} um in order")
    finish(0)


if __name__ == "__main__":
    main()
