# -----------------------------------------------------------------------------
# sram_intrusions.py : wires and route guides inside SRAM obstructions
# -----------------------------------------------------------------------------

# Run as: openroad -python -exit scripts/sram_intrusions.py DATABASE
# A routed database gives its wires, a globally routed one its guides.

import collections
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[-1])
block = database.getChip().getBlock()
microns = block.getDbUnitsPerMicron()
grid = block.getGCellGrid()
gcell = grid.getGridX()[1] - grid.getGridX()[0] if grid and len(grid.getGridX()) > 1 else 0

# -----------------------------------------------------------------------------
# Obstructions of every macro in die coordinates
# -----------------------------------------------------------------------------

# The SRAMs are never turned by 90 degrees, so each orientation is a pair of
# mirrors about the outline's center lines.
MIRRORS = {"R0": (False, False), "MX": (False, True), "MY": (True, False), "R180": (True, True)}

macros = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    outline = inst.getBBox()
    left, bottom, right, top = outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax()
    mirror_x, mirror_y = MIRRORS[inst.getOrient()]
    obstructions = collections.defaultdict(list)
    for box in inst.getMaster().getObstructions():
        layer = box.getTechLayer()
        if layer is None or layer.getType() != "ROUTING":
            continue
        x0, x1 = (right - box.xMax(), right - box.xMin()) if mirror_x else (left + box.xMin(), left + box.xMax())
        y0, y1 = (top - box.yMax(), top - box.yMin()) if mirror_y else (bottom + box.yMin(), bottom + box.yMax())
        obstructions[layer.getName()].append((x0, y0, x1, y1))
    macros.append((inst.getName(), (left, bottom, right, top), obstructions))

if not macros or not all(obstructions for _, _, obstructions in macros):
    print("FAIL SRAM obstructions: no macro with routing obstructions in the database")
    sys.exit(1)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(a, b):
    return a[0] <= b[0] and a[1] <= b[1] and b[2] <= a[2] and b[3] <= a[3]


def overlapping(layer, rect):
    for name, outline, obstructions in macros:
        if overlaps(outline, rect) and any(overlaps(box, rect) for box in obstructions.get(layer, [])):
            return name, outline
    return None, None


# The obstructions of a layer are many rectangles, so a guide is cut on their
# edges into cells, and every cell must lie in one of them.
def covered(rect, boxes):
    clipped = [(max(b[0], rect[0]), max(b[1], rect[1]), min(b[2], rect[2]), min(b[3], rect[3]))
               for b in boxes if overlaps(b, rect)]
    xs = sorted({rect[0], rect[2], *(b[0] for b in clipped), *(b[2] for b in clipped)})
    ys = sorted({rect[1], rect[3], *(b[1] for b in clipped), *(b[3] for b in clipped)})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(contains(b, (x0, y0, x1, y1)) for b in clipped):
                return False
    return True


# A guide counts where it runs under an obstruction beyond the macro's outer
# gcells, which hold the pins' access.
def crossing(layer, rect):
    for name, outline, obstructions in macros:
        inner = (outline[0] + gcell, outline[1] + gcell, outline[2] - gcell, outline[3] - gcell)
        if not overlaps(inner, rect):
            continue
        part = (max(inner[0], rect[0]), max(inner[1], rect[1]), min(inner[2], rect[2]), min(inner[3], rect[3]))
        if covered(part, obstructions.get(layer, [])):
            return name
    return None


# How far a shape reaches into the outline from its nearest side
def depth(rect, outline):
    return min(rect[2] - outline[0], outline[2] - rect[0], rect[3] - outline[1], outline[3] - rect[1]) / microns


# -----------------------------------------------------------------------------
# Wires and guides of the signal nets
# -----------------------------------------------------------------------------

# A via counts by its metal enclosures, each on its own layer.
wires = collections.defaultdict(lambda: collections.defaultdict(list))
guides = collections.defaultdict(lambda: collections.defaultdict(int))
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is not None:
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        while walker.getNextPath(path):
            while walker.getNextShape(path_shape):
                shape = path_shape.shape
                pieces = []
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    origin = shape.getBox()
                    reference = via.getBBox()
                    dx = origin.xMin() - reference.xMin()
                    dy = origin.yMin() - reference.yMin()
                    for box in via.getBoxes():
                        layer = box.getTechLayer()
                        if layer is not None and layer.getType() == "ROUTING":
                            pieces.append((layer.getName(), (box.xMin() + dx, box.yMin() + dy,
                                                             box.xMax() + dx, box.yMax() + dy)))
                else:
                    box = shape.getBox()
                    pieces.append((shape.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
                for layer, rect in pieces:
                    name, outline = overlapping(layer, rect)
                    if name:
                        wires[name][net.getName()].append((layer, rect, depth(rect, outline)))
    for guide in net.getGuides():
        box = guide.getBox()
        name = crossing(guide.getLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if name:
            guides[name][net.getName()] += 1

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

print(f"{'macro':34s} {'nets':>5s} {'wires':>6s} {'deepest um':>10s} {'guide nets':>10s} {'guides':>6s}")
for name, _, _ in sorted(macros):
    shapes = [item for net in wires[name].values() for item in net]
    deepest = max((item[2] for item in shapes), default=0)
    print(f"{name:34s} {len(wires[name]):5d} {len(shapes):6d} {deepest:10.2f} "
          f"{len(guides[name]):10d} {sum(guides[name].values()):6d}")
print(f"{'total':34s} {sum(len(nets) for nets in wires.values()):5d} "
      f"{sum(len(items) for nets in wires.values() for items in nets.values()):6d} {'':10s} "
      f"{sum(len(nets) for nets in guides.values()):10d} {sum(sum(nets.values()) for nets in guides.values()):6d}")
print()
for name in sorted(wires):
    for net, items in sorted(wires[name].items()):
        layers = collections.Counter(item[0] for item in items)
        deepest = max(items, key=lambda item: item[2])
        corners = " ".join(f"{value / microns:.3f}" for value in deepest[1])
        print(f"wire  {name} {net} {dict(layers)} deepest {deepest[2]:.2f} um at ({corners}) {deepest[0]}")
for name in sorted(guides):
    for net, count in sorted(guides[name].items()):
        print(f"guide {name} {net} {count}")

# Guides are reported only, since a global route may run a guide over a macro
# that detailed routing then takes round it.
intruders = sum(len(nets) for nets in wires.values())
if intruders:
    print(f"FAIL SRAM obstructions: {intruders} signal nets have wires inside them")
    sys.exit(1)
print("PASS SRAM obstructions: no signal wire inside them")
