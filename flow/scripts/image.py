# ============================================================================
# image.py : placement picture of one database
# ============================================================================

import struct
import sys
import zlib

from flowdb import Stage

stage = Stage(sys.argv[1])
block = stage.block
die = block.getDieArea()

# ----------------------------------------------------------------------------
# Canvas
# ----------------------------------------------------------------------------
# About 1,600 pixels on the longer side
scale = max(die.dx(), die.dy()) // 1600 + 1
width = die.dx() // scale + 1
height = die.dy() // scale + 1
pixels = bytearray(b"\xff" * (width * height * 3))

colours = {
    "outside":  (40, 40, 40),
    "core":     (235, 235, 235),
    "blockage": (255, 220, 160),
    "region":   (255, 200, 200),
    "macro":    (120, 120, 150),
    "physical": (170, 170, 170),
    "flop":     (40, 90, 200),
    "region_cell": (200, 30, 30),
    "logic":    (60, 160, 60),
    "buffer":   (230, 150, 0),
    "pin":      (0, 0, 0),
}


def fill(box, colour, outline=False):
    x1 = max(0, (box[0] - die.xMin()) // scale)
    x2 = min(width - 1, (box[2] - die.xMin()) // scale)
    y1 = max(0, (box[1] - die.yMin()) // scale)
    y2 = min(height - 1, (box[3] - die.yMin()) // scale)
    rgb = bytes(colours[colour])
    for y in range(y1, y2 + 1):
        row = (height - 1 - y) * width
        if outline and y not in (y1, y2):
            for x in (x1, x2):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = rgb
            continue
        pixels[(row + x1) * 3:(row + x2 + 1) * 3] = rgb * (x2 - x1 + 1)


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# ----------------------------------------------------------------------------
# Layers of the picture, back to front
# ----------------------------------------------------------------------------
fill((die.xMin(), die.yMin(), die.xMax(), die.yMax()), "outside")
for row in block.getRows():
    fill(rect(row.getBBox()), "core")
# The floorplan's own blockage over an L's notch is left dark, as outside.
for blockage in block.getBlockages():
    if not blockage.isSystemReserved():
        fill(rect(blockage.getBBox()), "blockage")
for region in block.getRegions():
    for box in region.getBoundaries():
        fill(rect(box), "region")

for inst in block.getInsts():
    master = inst.getMaster()
    box = rect(inst.getBBox())
    if master.isBlock():
        fill(box, "macro")
        fill(box, "pin", outline=True)
    elif inst.isPhysicalOnly() or master.isEndCap() or master.getType() == "CORE_WELLTAP":
        fill(box, "physical")
    elif inst.getRegion() is not None or inst.getGroup() is not None:
        fill(box, "region_cell")
    elif master.getName().startswith(("SDF", "DFF", "ICG")):
        fill(box, "flop")
    elif master.getName().startswith(("BUF", "INV", "HB")):
        fill(box, "buffer")
    else:
        fill(box, "logic")

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            grow = scale
            fill((box.xMin() - grow, box.yMin() - grow, box.xMax() + grow, box.yMax() + grow), "pin")

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
with open(sys.argv[2], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))
print(f"Picture {sys.argv[2]}: {width} x {height} pixels at {stage.to_um(scale)} um a pixel")
