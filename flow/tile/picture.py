# ======================================================================
#  picture.py
#  Placement picture of the tile with its spare groups
# ======================================================================

# Run in openroad -python. Environment: PICTURE_DEF (layout), PICTURE_PNG
# (output). Cells are drawn as filled boxes, registers in the colour of
# their group, and every spare group is ringed and numbered. Wires, the
# supply mesh and physical cells (fill, taps, decaps) are left out.

import os
import struct
import zlib

import numpy

from openroad import Design, Tech

UM_PER_PIXEL = 0.1
MARGIN = 8

REGISTER_COLOURS = [
    ("u_bank0", (255, 150, 40)),
    ("u_bank1", (160, 110, 255)),
    ("g_lane",  (90, 170, 255)),
    ("window",  (255, 90, 90)),
    ("gather",  (255, 90, 90)),
    ("load",    (220, 220, 60)),
    ("res_",    (255, 190, 200)),
]
LOGIC_COLOUR = (165, 165, 165)
REPAIR_COLOUR = (95, 100, 125)
HOLD_COLOUR = (40, 130, 130)
CLOCK_COLOUR = (255, 255, 255)
PIN_COLOUR = (255, 230, 0)
EDGE_COLOUR = (170, 170, 170)
SPARE_COLOUR = (0, 255, 0)
SPARE_RING_UM = 2.8
LABEL_SCALE = 3
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP", "FILLERxp")

# Digits of the group labels, five rows of three pixels
DIGITS = {
    "0": ("111", "101", "101", "101", "111"),
    "1": ("010", "110", "010", "010", "111"),
    "2": ("111", "001", "111", "100", "111"),
    "3": ("111", "001", "111", "001", "111"),
    "4": ("101", "101", "111", "001", "001"),
    "5": ("111", "100", "111", "001", "111"),
    "6": ("111", "100", "111", "101", "111"),
    "7": ("111", "001", "010", "010", "010"),
    "8": ("111", "101", "111", "101", "111"),
    "9": ("111", "101", "111", "001", "111"),
}

# Libraries and layout
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
tech = Tech()
tech.readLef(os.path.join(platform, "asap7_tech_1x_201209.lef"))
for name in sorted(os.listdir(platform)):
    if name.startswith("asap7sc7p5t_28_") and name.endswith("_1x_220121a.lef"):
        tech.readLef(os.path.join(platform, name))

design = Design(tech)
design.readDef(os.environ["PICTURE_DEF"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

die = block.getDieArea()
width = int(die.dx() / dbu / UM_PER_PIXEL) + 1 + 2 * MARGIN
height = int(die.dy() / dbu / UM_PER_PIXEL) + 1 + 2 * MARGIN
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)


def pixels(box):
    x0 = int((box.xMin() - die.xMin()) / dbu / UM_PER_PIXEL)
    x1 = max(x0 + 1, int(round((box.xMax() - die.xMin()) / dbu / UM_PER_PIXEL)))
    y0 = int((box.yMin() - die.yMin()) / dbu / UM_PER_PIXEL)
    y1 = max(y0 + 1, int(round((box.yMax() - die.yMin()) / dbu / UM_PER_PIXEL)))
    return height - MARGIN - y1, height - MARGIN - y0, x0 + MARGIN, x1 + MARGIN


def fill(box, colour):
    top, bottom, left, right = pixels(box)
    image[top:bottom, left:right] = colour


def frame(box, colour):
    top, bottom, left, right = pixels(box)
    image[top, left:right] = colour
    image[bottom - 1, left:right] = colour
    image[top:bottom, left] = colour
    image[top:bottom, right - 1] = colour


def ring(centre, radius, colour, thickness):
    row, column = centre
    reach = int(radius + thickness) + 1
    top, bottom = max(0, row - reach), min(height, row + reach + 1)
    left, right = max(0, column - reach), min(width, column + reach + 1)
    rows, columns = numpy.ogrid[top:bottom, left:right]
    distance = numpy.sqrt((rows - row) ** 2 + (columns - column) ** 2)
    image[top:bottom, left:right][numpy.abs(distance - radius) <= thickness / 2] = colour


def label(text, row, column, colour):
    for index, character in enumerate(text):
        for line, bits in enumerate(DIGITS[character]):
            for place, bit in enumerate(bits):
                if bit == "1":
                    top = row + line * LABEL_SCALE
                    left = column + (index * 4 + place) * LABEL_SCALE
                    image[top:top + LABEL_SCALE, left:left + LABEL_SCALE] = colour


# Standard cells
counts = {}
layers = {}
spares = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getName().startswith(PHYSICAL_PREFIXES):
        continue
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
        continue
    name = inst.getName()
    if name.startswith("spare_g"):
        group = name.split("_")[1]
        spares.setdefault(group, []).append(inst.getBBox())
        counts["spare cells"] = counts.get("spare cells", 0) + 1
        continue
    if name.startswith("clkbuf"):
        colour, unit = CLOCK_COLOUR, "clock tree"
    elif name.startswith("hold"):
        colour, unit = HOLD_COLOUR, "hold buffers"
    elif name.startswith(("rebuffer", "max_length", "load_slew", "wire", "remap", "input", "output")):
        colour, unit = REPAIR_COLOUR, "repair buffers"
    else:
        colour, unit = LOGIC_COLOUR, "other logic"
    for prefix, register_colour in REGISTER_COLOURS:
        if unit == "other logic" and name.startswith(prefix):
            colour = register_colour
            unit = prefix
            break
    counts[unit] = counts.get(unit, 0) + 1
    layers.setdefault(unit, []).append((inst.getBBox(), colour))

# Buffers first, then logic, the registers and the clock tree on top
order = ["repair buffers", "hold buffers", "other logic"]
order += [prefix for prefix, colour in REGISTER_COLOURS] + ["clock tree"]
for unit in order:
    for box, colour in layers.get(unit, []):
        fill(box, colour)

# Pins and outline
# A pin reaches only two pixels into the die, so each is drawn out across
# the margin to show its side.
pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            top, bottom, left, right = pixels(shape)
            if shape.xMin() <= die.xMin():
                side, left = "west", 0
            elif shape.xMax() >= die.xMax():
                side, right = "east", width
            elif shape.yMin() <= die.yMin():
                side, bottom = "south", height
            else:
                side, top = "north", 0
            image[top:bottom, left:right] = PIN_COLOUR
            pins[side] = pins.get(side, 0) + 1
frame(die, EDGE_COLOUR)

# Spare groups
# Each ring is centred on its group's cells and drawn over a black halo,
# so that it shows on the logic around it. The number sits above the ring.
for group in sorted(spares):
    boxes = spares[group]
    for box in boxes:
        fill(box, SPARE_COLOUR)
    x0 = min(box.xMin() for box in boxes)
    x1 = max(box.xMax() for box in boxes)
    y0 = min(box.yMin() for box in boxes)
    y1 = max(box.yMax() for box in boxes)
    row = int(round(height - MARGIN - ((y0 + y1) / 2 - die.yMin()) / dbu / UM_PER_PIXEL))
    column = int(round(MARGIN + ((x0 + x1) / 2 - die.xMin()) / dbu / UM_PER_PIXEL))
    extent = ((x1 - x0) ** 2 + (y1 - y0) ** 2) ** 0.5 / 2 / dbu
    radius = max(SPARE_RING_UM, extent + 0.6) / UM_PER_PIXEL
    ring((row, column), radius, (0, 0, 0), 7)
    ring((row, column), radius, SPARE_COLOUR, 3)

    text = group[1:]
    text_width = (len(text) * 4 - 1) * LABEL_SCALE
    text_row = int(row - radius - 6 - 5 * LABEL_SCALE)
    text_column = column - text_width // 2
    image[text_row - 2:text_row + 5 * LABEL_SCALE + 2, text_column - 2:text_column + text_width + 2] = (0, 0, 0)
    label(text, text_row, text_column, SPARE_COLOUR)
    print(f"spares {group} cells {len(boxes):2d} centre {(x0 + x1) / 2 / dbu:8.2f} {(y0 + y1) / 2 / dbu:8.2f}"
          f" extent {(x1 - x0) / dbu:5.2f} x {(y1 - y0) / dbu:5.2f} um")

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

for unit in sorted(counts):
    print(f"cells {unit:15s} {counts[unit]}")
print(f"cells total {sum(counts.values())}")
print(f"spare groups {len(spares)}")
for side in sorted(pins):
    print(f"pins {side:5s} {pins[side]}")
print(f"picture {width} x {height} pixels at {UM_PER_PIXEL} um a pixel")
