# ======================================================================
#  picture.py
#  The ECO's placed cells over the start's
# ======================================================================

# Run in openroad -python. Environment: PICTURE_START_DEF and PICTURE_DEF
# (the start's and the ECO's layouts), PICTURE_PNG (output). Cells of the
# start are grey, the ECO's own cells red and the gates that it removed
# yellow, each drawn with a ring so that a single cell shows at this scale.

import os
import re
import struct
import zlib

import numpy

from openroad import Design, Tech

UM_PER_PIXEL = 0.4
START_COLOUR = (70, 70, 78)
NEW_COLOUR = (255, 50, 40)
REMOVED_COLOUR = (255, 220, 0)
BLOCK_COLOUR = (30, 40, 80)
EDGE_COLOUR = (170, 170, 170)
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def components(path):
    """Name, master and origin of every cell in a DEF's COMPONENTS."""
    cells = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match:
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not cells:
        raise SystemExit(f"picture: no placed cells read from {path}")
    return cells


# Libraries and layout
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
tech = Tech()
tech.readLef(os.path.join(platform, "asap7_tech_1x_201209.lef"))
for name in sorted(os.listdir(platform)):
    if name.startswith("asap7sc7p5t_28_") and name.endswith("_1x_220121a.lef"):
        tech.readLef(os.path.join(platform, name))
for macro in ("fakeregfile_64x64", "fakeram7_64x256", "fakeram7_128x64"):
    tech.readLef(os.path.join(platform, macro + ".lef"))
tech.readLef("build/fpr_tile/views/fpr_tile.lef")

design = Design(tech)
design.readDef(os.environ["PICTURE_DEF"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
start = components(os.environ["PICTURE_START_DEF"])

die = block.getDieArea()
width = int(die.dx() / dbu / UM_PER_PIXEL) + 1
height = int(die.dy() / dbu / UM_PER_PIXEL) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)


def pixels(x_min, y_min, x_max, y_max):
    x0 = int((x_min - die.xMin()) / dbu / UM_PER_PIXEL)
    x1 = max(x0 + 1, int(round((x_max - die.xMin()) / dbu / UM_PER_PIXEL)))
    y0 = int((y_min - die.yMin()) / dbu / UM_PER_PIXEL)
    y1 = max(y0 + 1, int(round((y_max - die.yMin()) / dbu / UM_PER_PIXEL)))
    return height - y1, height - y0, x0, x1


def fill(box, colour):
    top, bottom, left, right = pixels(*box)
    image[max(top, 0):bottom, max(left, 0):right] = colour


def ring(box, colour, reach=3):
    top, bottom, left, right = pixels(*box)
    top, left = max(top - reach, 0), max(left - reach, 0)
    bottom, right = min(bottom + reach, height), min(right + reach, width)
    image[top, left:right] = colour
    image[bottom - 1, left:right] = colour
    image[top:bottom, left] = colour
    image[top:bottom, right - 1] = colour


def bounds(inst):
    box = inst.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


# Start cells, then the ECO's own
new_cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        fill(bounds(inst), BLOCK_COLOUR)
        continue
    if PHYSICAL.match(master.getName()):
        continue
    if inst.getName() in start:
        fill(bounds(inst), START_COLOUR)
    else:
        new_cells.append(inst)

removed = [name for name, (master, x, y) in start.items()
           if not PHYSICAL.match(master) and block.findInst(name) is None]
for name in removed:
    master, x, y = start[name]
    box = (x, y, x + 200, y + 270)
    fill(box, REMOVED_COLOUR)
    ring(box, REMOVED_COLOUR)
for inst in new_cells:
    fill(bounds(inst), NEW_COLOUR)
    ring(bounds(inst), NEW_COLOUR)

box = die
top, bottom, left, right = pixels(box.xMin(), box.yMin(), box.xMax(), box.yMax())
image[top, left:right] = EDGE_COLOUR
image[bottom - 1, left:right] = EDGE_COLOUR
image[top:bottom, left] = EDGE_COLOUR
image[top:bottom, right - 1] = EDGE_COLOUR

# PNG output
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(os.environ["PICTURE_PNG"], "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    png.write(chunk(b"IEND", b""))

print(f"cells new {len(new_cells)}")
print(f"cells removed {len(removed)}")
print(f"picture {width} x {height} pixels at {UM_PER_PIXEL} um a pixel")
