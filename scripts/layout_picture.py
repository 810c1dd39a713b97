# -----------------------------------------------------------------------------
# layout_picture.py : placement density picture of a database as PNG
# -----------------------------------------------------------------------------

# Run as: openroad -python -exit scripts/layout_picture.py DATABASE PICTURE
# Standard cells are drawn as a density map, macros in grey, the die outline
# and pins in black, and the area outside the die in white.

import struct
import sys
import zlib

import odb

WIDTH = 1000

database_path, picture_path = sys.argv[-2], sys.argv[-1]

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1

# -----------------------------------------------------------------------------
# Inside the die
# -----------------------------------------------------------------------------

inside = [[False] * WIDTH for _ in range(height)]
polygon = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]


def point_inside(x, y):
    crossings = 0
    for index in range(len(polygon)):
        x0, y0 = polygon[index]
        x1, y1 = polygon[(index + 1) % len(polygon)]
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


for row in range(height):
    y = die.yMin() + (height - 1 - row + 0.5) / scale
    for column in range(WIDTH):
        inside[row][column] = point_inside(die.xMin() + (column + 0.5) / scale, y)

# -----------------------------------------------------------------------------
# Cell area per pixel
# -----------------------------------------------------------------------------

density = [[0.0] * WIDTH for _ in range(height)]
macros = []

def center(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


for instance in block.getInsts():
    master = instance.getMaster()
    box = instance.getBBox()
    if master.isBlock():
        macros.append(box)
        continue
    if master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
        continue
    x, y = center(box)
    column = min(WIDTH - 1, int((x - die.xMin()) * scale))
    row = min(height - 1, height - 1 - int((y - die.yMin()) * scale))
    density[row][column] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())

pixel_area = (1.0 / scale) ** 2

# Density is averaged over bins of BIN x BIN pixels, about 12 um square.
BIN = 4
binned = [[0.0] * (WIDTH // BIN + 1) for _ in range(height // BIN + 1)]
for row in range(height):
    for column in range(WIDTH):
        binned[row // BIN][column // BIN] += density[row][column]

# -----------------------------------------------------------------------------
# Colours
# -----------------------------------------------------------------------------

image = [[(255, 255, 255)] * WIDTH for _ in range(height)]
for row in range(height):
    for column in range(WIDTH):
        if not inside[row][column]:
            continue
        fill = min(1.0, binned[row // BIN][column // BIN] / (pixel_area * BIN * BIN))
        image[row][column] = (int(235 - 200 * fill), int(240 - 160 * fill), int(250 - 60 * fill))

for box in macros:
    left = int((box.xMin() - die.xMin()) * scale)
    right = int((box.xMax() - die.xMin()) * scale)
    top = height - 1 - int((box.yMax() - die.yMin()) * scale)
    bottom = height - 1 - int((box.yMin() - die.yMin()) * scale)
    for row in range(max(0, top), min(height, bottom + 1)):
        for column in range(max(0, left), min(WIDTH, right + 1)):
            edge = row in (top, bottom) or column in (left, right)
            image[row][column] = (60, 60, 60) if edge else (150, 150, 150)

for row in range(height):
    for column in range(WIDTH):
        if not inside[row][column]:
            continue
        border = any(not inside[r][c]
                     for r in (row - 1, row + 1) for c in (column - 1, column + 1)
                     if 0 <= r < height and 0 <= c < WIDTH) or row in (0, height - 1) \
            or column in (0, WIDTH - 1)
        if border:
            image[row][column] = (0, 0, 0)

for terminal in block.getBTerms():
    for pin in terminal.getBPins():
        for box in pin.getBoxes():
            x, y = center(box)
            column = min(WIDTH - 1, int((x - die.xMin()) * scale))
            row = min(height - 1, height - 1 - int((y - die.yMin()) * scale))
            if terminal.getSigType() in ("POWER", "GROUND"):
                continue
            for r in range(max(0, row - 1), min(height, row + 2)):
                for c in range(max(0, column - 1), min(WIDTH, column + 2)):
                    image[r][c] = (200, 30, 30)

# -----------------------------------------------------------------------------
# PNG
# -----------------------------------------------------------------------------


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(channel for pixel in line for channel in pixel) for line in image)
with open(picture_path, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"wrote {picture_path}: {WIDTH} x {height}, {len(macros)} macros")
