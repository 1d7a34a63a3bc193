# Placement picture: openroad -python -exit scripts/flow_image.py DATABASE IMAGE.png
import struct
import sys
import zlib

import odb

if len(sys.argv) != 3:
    sys.exit("usage: flow_image.py DATABASE IMAGE.png")
database_file, image_file = sys.argv[1], sys.argv[2]

database = odb.dbDatabase.create()
if odb.read_db(database, database_file) is None:
    sys.exit(f"cannot read {database_file}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# RASTER
microns_per_pixel = 3.0
die = block.getDieArea()
width = int(die.dx() / dbu / microns_per_pixel) + 1
height = int(die.dy() / dbu / microns_per_pixel) + 1
palette = [
    (255, 255, 255),  # background
    (200, 200, 200),  # core
    (120, 120, 120),  # macro
    (60, 60, 60),     # macro pin edge
    (150, 200, 150),  # logic, sparse
    (40, 140, 40),    # logic, dense
    (60, 90, 200),    # flops
    (230, 120, 20),   # clock gates
    (210, 30, 30),    # ports
]
pixels = bytearray(width * height)


def pixel(x, y):
    column = int((x - die.xMin()) / dbu / microns_per_pixel)
    row = height - 1 - int((y - die.yMin()) / dbu / microns_per_pixel)
    return min(max(column, 0), width - 1), min(max(row, 0), height - 1)


def fill(box, colour):
    x0, y1 = pixel(box.xMin(), box.yMin())
    x1, y0 = pixel(box.xMax(), box.yMax())
    for row in range(y0, y1 + 1):
        pixels[row * width + x0:row * width + x1 + 1] = bytes([colour]) * (x1 - x0 + 1)


fill(block.getCoreArea(), 1)

# CELLS
density = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(inst.getBBox(), 2)
        # Darken the edge that carries the signal pins
        box = inst.getBBox()
        pin_ys = [iterm.getBBox().yMin() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
        strip = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMin() + 8 * dbu)
        if sum(pin_ys) / len(pin_ys) > (box.yMin() + box.yMax()) / 2:
            strip = odb.Rect(box.xMin(), box.yMax() - 8 * dbu, box.xMax(), box.yMax())
        fill(strip, 3)
        continue
    if not inst.isPlaced():
        continue
    box = inst.getBBox()
    x, y = pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    name = master.getName()
    if "dfrbp" in name:
        pixels[y * width + x] = 6
    elif "lgcp" in name:
        pixels[y * width + x] = 7
    elif pixels[y * width + x] not in (6, 7):
        density[(x, y)] = density.get((x, y), 0) + 1
        pixels[y * width + x] = 5 if density[(x, y)] > 2 else 4

# PORTS
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        x, y = pixel((bpin.getBBox().xMin() + bpin.getBBox().xMax()) // 2,
                     (bpin.getBBox().yMin() + bpin.getBBox().yMax()) // 2)
        pixels[y * width + x] = 8

# PNG WITH A PALETTE
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)


raw = b"".join(b"\x00" + bytes(pixels[row * width:(row + 1) * width]) for row in range(height))
with open(image_file, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    image.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    image.write(chunk(b"IEND", b""))
print(f"image: {image_file}, {width} x {height} pixels")
