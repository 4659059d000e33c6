# ------------------------------------------------------------------------------
# layout_image.py
# Small placement picture of a trk database
# ------------------------------------------------------------------------------

import os
import struct
import sys
import zlib

import numpy as np
import odb

WIDTH = 800

COLOURS = {
    "macro":  (110, 110, 120),
    "flop":   (40, 90, 200),
    "gate":   (220, 40, 40),
    "tie":    (200, 200, 200),
    "logic":  (60, 170, 80),
    "buffer": (240, 170, 40),
}


def kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith(("sg13g2_sdf", "sg13g2_df")):
        return "flop"
    if name.startswith("sg13g2_slgcp"):
        return "gate"
    if name.startswith("sg13g2_tie"):
        return "tie"
    if name.startswith(("sg13g2_buf", "sg13g2_dlygate")):
        return "buffer"
    return "logic"


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(round(die.dy() * scale))
image = np.full((height, WIDTH, 3), 255, dtype=np.uint8)

# Macros first, cells on top
instances = sorted(block.getInsts(), key=lambda inst: not inst.getMaster().isBlock())
for inst in instances:
    if not inst.isPlaced() or inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    box = inst.getBBox()
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = height - max(1, int((box.yMax() - die.yMin()) * scale))
    y1 = height - int((box.yMin() - die.yMin()) * scale)
    image[max(0, y0):y1, max(0, x0):x1] = COLOURS[kind(inst.getMaster())]

# Die outline
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0
write_png(sys.argv[2], image)
print(f"layout_image: {sys.argv[2]} ({WIDTH} x {height})")
