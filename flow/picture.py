"""Layout picture of a placed or routed block: cell density, macros, blockages and pins, as a PNG."""
import struct
import sys
import zlib

import odb
from openroad import Design, Tech

database_path, png_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale + 0.5)


def pixel(x, y):
    return (min(width - 1, max(0, int((x - die.xMin()) * scale))),
            min(height - 1, max(0, int((die.yMax() - y) * scale))))


# Standard cell area per pixel
area = [[0.0] * width for _ in range(height)]
pixel_area = (1.0 / scale) ** 2
for inst in block.getInsts():
    master = inst.getMaster()
    # Filler cells are left out, so that a routed block shows its logic density as a placed one does.
    if master.isBlock() or not inst.isPlaced() or master.getType() == "CORE_SPACER":
        continue
    box = inst.getBBox()
    column, row = pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    area[row][column] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / pixel_area

# Density over bins of four pixels a side, so that single cells do not show as noise
BIN = 6
image = [[(255, 255, 255)] * width for _ in range(height)]
for row in range(height):
    for column in range(width):
        top, left = row - row % BIN, column - column % BIN
        cells = [area[y][x] for y in range(top, min(height, top + BIN)) for x in range(left, min(width, left + BIN))]
        density = min(1.0, sum(cells) / len(cells))
        level = int(255 - 190 * density)
        image[row][column] = (level, level, min(255, level + 25))


def fill(box, colour, frame):
    left, top = pixel(box.xMin(), box.yMax())
    right, bottom = pixel(box.xMax(), box.yMin())
    for row in range(top, bottom + 1):
        for column in range(left, right + 1):
            edge = row in (top, bottom) or column in (left, right)
            image[row][column] = frame if edge else colour


# Blockages, then macros, then pins
for blockage in block.getBlockages():
    box = blockage.getBBox()
    fill(box, (255, 236, 150), (220, 180, 0))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), (150, 190, 240), (20, 60, 140))
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            column, row = pixel((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            for dy in range(-1, 2):
                for dx in range(-1, 2):
                    y, x = min(height - 1, max(0, row + dy)), min(width - 1, max(0, column + dx))
                    image[y][x] = (200, 30, 30)

# PNG, eight bits per channel
raw = b"".join(b"\x00" + bytes(value for colour in line for value in colour) for line in image)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)),
          (b"IEND", b"")]
with open(png_path, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        output.write(struct.pack(">I", len(data)) + kind + data)
        output.write(struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))
print(f"{png_path}: {width} x {height}")
