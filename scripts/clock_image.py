# ------------------------------------------------------------------------------
# clock_image.py
# Small picture of a trk database's clock tree
# ------------------------------------------------------------------------------

import struct
import sys
import zlib

import numpy as np
import odb

WIDTH = 800

COLOURS = {
    "macro":  (200, 200, 205),
    "flop":   (215, 225, 240),
    "free":   (220, 40, 40),
    "gated":  (40, 90, 200),
    "gate":   (0, 0, 0),
}


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[y].tobytes() for y in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def pixel(point):
    x, y = point
    return int((x - die.xMin()) * scale), height - 1 - int((y - die.yMin()) * scale)


def draw_line(start, end, colour):
    (x0, y0), (x1, y1) = pixel(start), pixel(end)
    steps = max(abs(x1 - x0), abs(y1 - y0), 1)
    xs = np.clip(np.round(np.linspace(x0, x1, steps + 1)).astype(int), 0, WIDTH - 1)
    ys = np.clip(np.round(np.linspace(y0, y1, steps + 1)).astype(int), 0, height - 1)
    image[ys, xs] = colour


def draw_box(inst, colour, grow=0):
    box = inst.getBBox()
    x0, y1 = pixel((box.xMin(), box.yMin()))
    x1, y0 = pixel((box.xMax(), box.yMax()))
    image[max(0, y0 - grow):min(height, y1 + 1 + grow), max(0, x0 - grow):min(WIDTH, x1 + 1 + grow)] = colour


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(round(die.dy() * scale))
image = np.full((height, WIDTH, 3), 255, dtype=np.uint8)

for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        draw_box(inst, COLOURS["macro"])
    elif master.getName().startswith(("sg13g2_sdf", "sg13g2_df")):
        draw_box(inst, COLOURS["flop"])

# Clock nets from the clk pin down, each driver joined to its loads, coloured
# by the part of the tree that it belongs to
port = block.findBTerm("clk")
if port is None or port.getNet() is None:
    sys.exit("clock_image: no net on port clk")
pin_box = port.getBPins()[0].getBBox()
queue = [(port.getNet(), ((pin_box.xMin() + pin_box.xMax()) / 2, (pin_box.yMin() + pin_box.yMax()) / 2), "free")]
gates = []
nets = 0
while queue:
    net, source, part = queue.pop()
    nets += 1
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        load_part = part
        draw_line(source, centre(inst), COLOURS[load_part])
        if name.startswith("sg13g2_slgcp"):
            gates.append(inst)
            load_part = "gated"
        elif not name.startswith("sg13g2_buf"):
            continue
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                queue.append((output.getNet(), centre(inst), load_part))

for inst in gates:
    draw_box(inst, COLOURS["gate"], grow=1)

image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = 0
write_png(sys.argv[2], image)
print(f"clock_image: {sys.argv[2]} ({WIDTH} x {height}), {nets} clock nets, {len(gates)} gates")
