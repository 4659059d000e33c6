# ------------------------------------------------------------------------------
# eco_image.py
# Layout picture with the ECO's new cells marked
# ------------------------------------------------------------------------------

import struct
import sys
import zlib

import numpy as np
import odb

WIDTH = 800
ZOOM_WIDTH = 400

PALE = {
    "macro": (200, 200, 205),
    "cell":  (225, 230, 225),
}
NEW = (200, 0, 160)
REGION = (0, 0, 0)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def is_fill(inst):
    return inst.getMaster().getType() == "CORE_SPACER"


def draw(block, new_names, left, bottom, right, top, width, marker):
    scale = width / (right - left)
    height = int(round((top - bottom) * scale))
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    instances = sorted(block.getInsts(), key=lambda inst: not inst.getMaster().isBlock())
    for inst in instances:
        if not inst.isPlaced() or is_fill(inst):
            continue
        box = inst.getBBox()
        if box.xMax() < left or box.xMin() > right or box.yMax() < bottom or box.yMin() > top:
            continue
        new = inst.getName() in new_names
        x0 = int((box.xMin() - left) * scale)
        x1 = max(x0 + 1, int((box.xMax() - left) * scale))
        y0 = height - max(1, int((box.yMax() - bottom) * scale))
        y1 = height - int((box.yMin() - bottom) * scale)
        if new:
            x0, x1 = x0 - marker, x1 + marker
            y0, y1 = y0 - marker, y1 + marker
            colour = NEW
        else:
            colour = PALE["macro"] if inst.getMaster().isBlock() else PALE["cell"]
        image[max(0, y0):max(0, y1), max(0, x0):max(0, x1)] = colour
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0
    return image, scale


final = load(sys.argv[1])
start_names = {inst.getName() for inst in load(sys.argv[2]).getInsts()}
new_names = {inst.getName() for inst in final.getInsts() if inst.getName() not in start_names and not is_fill(inst)}
if not new_names:
    sys.exit("eco_image: the final database has no new cell")

# Whole die, and the region of the new cells beside it
die = final.getDieArea()
whole, scale = draw(final, new_names, die.xMin(), die.yMin(), die.xMax(), die.yMax(), WIDTH, 1)
boxes = [inst.getBBox() for inst in final.getInsts() if inst.getName() in new_names]
margin = 20000
left = min(box.xMin() for box in boxes) - margin
right = max(box.xMax() for box in boxes) + margin
bottom = min(box.yMin() for box in boxes) - margin
top = max(box.yMax() for box in boxes) + margin
zoom, _ = draw(final, new_names, left, bottom, right, top, ZOOM_WIDTH, 0)

# Frame of the zoomed region on the whole die
height = whole.shape[0]
x0, x1 = int((left - die.xMin()) * scale), int((right - die.xMin()) * scale)
y0, y1 = height - int((top - die.yMin()) * scale), height - int((bottom - die.yMin()) * scale)
whole[max(0, y0), max(0, x0):x1] = whole[min(height - 1, y1), max(0, x0):x1] = REGION
whole[max(0, y0):y1, max(0, x0)] = whole[max(0, y0):y1, min(WIDTH - 1, x1)] = REGION

# Side by side on one canvas
canvas_height = max(height, zoom.shape[0])
canvas = np.full((canvas_height, WIDTH + 10 + zoom.shape[1], 3), 255, dtype=np.uint8)
canvas[:height, :WIDTH] = whole
canvas[:zoom.shape[0], WIDTH + 10:] = zoom
write_png(sys.argv[3], canvas)
print(f"eco_image: {len(new_names)} new cells, {sys.argv[3]} ({canvas.shape[1]} x {canvas.shape[0]})")
