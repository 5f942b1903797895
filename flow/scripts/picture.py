# ============================================================================
# picture.py : floorplan picture of a placed database
# ============================================================================
# openroad -python -exit flow/scripts/picture.py DATABASE PNG WIDTH

import struct
import sys
import zlib

import numpy
import odb

database, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

block = odb.read_db(odb.dbDatabase.create(), database).getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = max(1, int(die.dy() * scale))

# Colours: standard cells shade by how densely they fill a pixel
background = numpy.array([255, 255, 255], dtype=numpy.float64)
cell_colour = numpy.array([60, 90, 170], dtype=numpy.float64)
macro_colour = numpy.array([200, 120, 40], dtype=numpy.uint8)
edge_colour = numpy.array([40, 40, 40], dtype=numpy.uint8)
cover = numpy.zeros((height, width))
macros = []

for instance in block.getInsts():
    master = instance.getMaster()
    box = instance.getBBox()
    x0 = (box.xMin() - die.xMin()) * scale
    x1 = (box.xMax() - die.xMin()) * scale
    y0 = (die.yMax() - box.yMax()) * scale
    y1 = (die.yMax() - box.yMin()) * scale
    if master.isBlock():
        macros.append((int(x0), int(y0), int(x1), int(y1)))
    elif master.isCore():
        column, row = min(int(x0), width - 1), min(int(y0), height - 1)
        cover[row, column] += (x1 - x0) * (y1 - y0)

image = (background - numpy.clip(cover, 0, 1)[..., None] * (background - cell_colour)).astype(numpy.uint8)
for x0, y0, x1, y1 in macros:
    image[y0:y1, x0:x1] = macro_colour
    image[y0:y1, [x0, max(x0, x1 - 1)]] = edge_colour
    image[[y0, max(y0, y1 - 1)], x0:x1] = edge_colour
image[[0, -1], :] = edge_colour
image[:, [0, -1]] = edge_colour

# PNG, written directly to avoid an imaging package
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(png, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n")
    file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    file.write(chunk(b"IEND", b""))
