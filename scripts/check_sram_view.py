# -----------------------------------------------------------------------------
# check_sram_view.py : SRAM LEF against the metal of its GDS
# -----------------------------------------------------------------------------

# Run as: klayout -zz -rd lef=LEF -rd gds=KIT_GDS -r scripts/check_sram_view.py

import sys

import klayout.db as db

ROUTING_LAYERS = {"met1": (68, 20), "met2": (69, 20), "met3": (70, 20), "met4": (71, 20)}
LISTED = 5


def stop(message):
    print(f"FAIL SRAM view against its GDS: {message}")
    sys.exit(1)


# -----------------------------------------------------------------------------
# LEF shapes by layer
# -----------------------------------------------------------------------------

macro_name = None
obstructions = {name: [] for name in ROUTING_LAYERS}
pins = {name: [] for name in ROUTING_LAYERS}
section = layer = pin = None
for line in open(lef):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] == "MACRO":
        macro_name = words[1]
    elif words[0] == "PIN":
        section, pin = "pin", words[1]
    elif words[0] == "OBS":
        section = "obs"
    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
        section = None
    elif words[0] == "END" and len(words) == 1 and section == "obs":
        section = None
    elif words[0] == "LAYER":
        layer = words[1].rstrip(";")
    elif words[0] == "RECT" and section and layer in ROUTING_LAYERS:
        corners = [float(value) for value in words[1:5]]
        (obstructions if section == "obs" else pins)[layer].append((pin, corners))

if macro_name is None:
    stop(f"no macro in {lef}")

layout = db.Layout()
layout.read(gds)
cell = layout.cell(macro_name)
if cell is None:
    stop(f"{gds} has no cell {macro_name}")


def region(shapes):
    result = db.Region()
    for _, corners in shapes:
        result.insert(db.Box(*(round(value / layout.dbu) for value in corners)))
    return result


# -----------------------------------------------------------------------------
# Metal outside the obstructions and pins
# -----------------------------------------------------------------------------

# Pins whose shape meets an obstruction of their layer are counted too. The
# router reaches such a pin from its free sides only.
width = cell.bbox().width()
height = cell.bbox().height()
failed = 0
print(f"{'layer':6s} {'metal':>8s} {'outside':>8s} {'area um2':>9s} {'deepest um':>10s} {'pins':>5s} {'touching':>8s}")
for name, (gds_layer, datatype) in ROUTING_LAYERS.items():
    index = layout.find_layer(gds_layer, datatype)
    if index is None:
        stop(f"{gds} has no layer {gds_layer}/{datatype} ({name})")
    metal = db.Region(cell.begin_shapes_rec(index))
    metal.merge()
    blocked = region(obstructions[name])
    outside = metal - blocked - region(pins[name])
    deepest = 0
    for piece in outside.each():
        box = piece.bbox()
        deepest = max(deepest, min(box.left, box.bottom, width - box.right, height - box.top))
    touching = sum(1 for shape in pins[name] if region([shape]).interacting(blocked).count())
    print(f"{name:6s} {metal.count():8d} {outside.count():8d} {outside.area() * layout.dbu ** 2:9.3f} "
          f"{deepest * layout.dbu:10.2f} {len(pins[name]):5d} {touching:8d}")
    for piece in list(outside.each())[:LISTED]:
        print(f"       outside: {piece.bbox().to_dtype(layout.dbu)}")
    failed += outside.count()

if failed:
    print(f"FAIL SRAM view against its GDS: {failed} metal shapes of {macro_name} lie outside the LEF's obstructions and pins")
    sys.exit(1)
print(f"PASS SRAM view against its GDS: every met1 to met4 shape of {macro_name} lies under an obstruction or a pin")
