# ======================================================================
#  picture.py
#  Spares and rerouted nets of the metal-only ECO
# ======================================================================

# Run in openroad -python. Environment: PICTURE_DEF (the ECO's layout),
# PICTURE_USED (use list), PICTURE_NETS (rerouted nets, one a line),
# PICTURE_PNG (output) and TILE_VIEWS (folder of the tile's LEF). The
# window holds the output unit and every used spare. Vias are not drawn.

import csv
import os
import struct
import zlib

import numpy

import odb
from openroad import Design, Tech

PIXELS_PER_UM = 8
MARGIN_UM = 4
WIRE_PIXELS = 2
SCALE_BAR_UM = 10
STRIP = 34
TEXT_SCALE = 2

CELL_COLOUR = (50, 50, 57)
BLOCK_COLOUR = (26, 32, 58)
EDGE_COLOUR = (110, 110, 125)
OUTPUT_COLOUR = (150, 110, 235)
FREE_SPARE_COLOUR = (135, 135, 145)
USED_SPARE_COLOUR = (255, 255, 255)
RING_COLOUR = (255, 45, 45)
TEXT_COLOUR = (235, 235, 235)
LAYER_COLOURS = [
    ("M2", (60, 130, 255)),
    ("M3", (50, 200, 80)),
    ("M4", (235, 215, 50)),
    ("M5", (255, 135, 30)),
    ("M6", (235, 70, 205)),
    ("M7", (70, 230, 230)),
]
PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")

# Labels use this 5 x 9 font because the tool's Python has no imaging
# package. One hex byte a row from the top, bit 4 leftmost.
GLYPHS = {
    "A": "0e11111f1111110000", "B": "1e11111e11111e0000", "C": "0e11101010110e0000", "D": "1e11111111111e0000",
    "E": "1f10101e10101f0000", "F": "1f10101e1010100000", "G": "0e11101711110f0000", "H": "1111111f1111110000",
    "I": "0e04040404040e0000", "J": "0702020202120c0000", "K": "111214181412110000", "L": "1010101010101f0000",
    "M": "111b15151111110000", "N": "111915131111110000", "O": "0e11111111110e0000", "P": "1e11111e1010100000",
    "Q": "0e11111115120d0000", "R": "1e11111e1412110000", "S": "0f10100e01011e0000", "T": "1f0404040404040000",
    "U": "1111111111110e0000", "V": "11111111110a040000", "W": "1111111515150a0000", "X": "11110a040a11110000",
    "Y": "11110a040404040000", "Z": "1f01020408101f0000", "a": "00000e010f110f0000", "b": "10101e1111111e0000",
    "c": "00000e1010100e0000", "d": "01010f1111110f0000", "e": "00000e111f100e0000", "f": "06081e080808080000",
    "g": "00000f1111110f010e", "h": "10101e111111110000", "i": "04000c0404040e0000", "j": "02000602020202120c",
    "k": "101012141814120000", "l": "0c04040404040e0000", "m": "00001a151515150000", "n": "00001e111111110000",
    "o": "00000e1111110e0000", "p": "00001e1111111e1010", "q": "00000f1111110f0101", "r": "000016191010100000",
    "s": "00000f100e011e0000", "t": "08081e080809060000", "u": "0000111111130d0000", "v": "00001111110a040000",
    "w": "0000111115150a0000", "x": "0000110a040a110000", "y": "0000111111110f010e", "z": "00001f0204081f0000",
    "0": "0e11131519110e0000", "1": "040c040404040e0000", "2": "0e11010204081f0000", "3": "1e01010e01011e0000",
    "4": "02060a121f02020000", "5": "1f101e0101110e0000", "6": "0608101e11110e0000", "7": "1f0102040808080000",
    "8": "0e11110e11110e0000", "9": "0e11110f01020c0000", ".": "00000000000c0c0000", ",": "00000000000c0c0408",
    ":": "000c0c000c0c000000", "-": "0000001f0000000000", "_": "00000000000000001f", "(": "020408080804020000",
    ")": "080402020204080000", "/": "010102040810100000",
}


class PictureError(Exception):
    pass


def bounds(shape):
    return shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


# Use list and rerouted nets
used_rows = []
with open(os.environ["PICTURE_USED"]) as handle:
    lines = [line for line in handle if not line.startswith("#")]
for row in csv.DictReader(lines):
    if None in row or not row.get("instance") or not row.get("level"):
        raise PictureError(f"picture: unreadable use list row {row}")
    if row["level"] == "top":
        used_rows.append(row)
if not used_rows:
    raise PictureError("picture: the use list names no spare of the top")

with open(os.environ["PICTURE_NETS"]) as handle:
    net_names = [line.strip() for line in handle if line.strip()]
if not net_names:
    raise PictureError("picture: no rerouted nets listed")

# Libraries and layout
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
tech = Tech()
tech.readLef(os.path.join(platform, "asap7_tech_1x_201209.lef"))
for name in sorted(os.listdir(platform)):
    if name.startswith("asap7sc7p5t_28_") and name.endswith("_1x_220121a.lef"):
        tech.readLef(os.path.join(platform, name))
for macro in ("fakeregfile_64x64", "fakeram7_64x256", "fakeram7_128x64"):
    tech.readLef(os.path.join(platform, macro + ".lef"))
tech.readLef(os.path.join(os.environ.get("TILE_VIEWS", "build/fpr_tile/views"), "fpr_tile.lef"))

design = Design(tech)
design.readDef(os.environ["PICTURE_DEF"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Cells by role
used = {}
for row in used_rows:
    inst = block.findInst(row["instance"])
    if inst is None or not inst.getName().startswith("spare_g"):
        raise PictureError(f"picture: used spare {row['instance']} is not a spare of the layout")
    used[inst.getName()] = bounds(inst.getBBox())

blocks = []
cells = []
outputs = []
spares = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    box = bounds(inst.getBBox())
    if master.isBlock():
        blocks.append(box)
    elif master.getName().startswith(PHYSICAL_PREFIXES) or master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
        continue
    elif name.startswith("spare_g"):
        spares.setdefault(name.split("_")[1], {})[name] = box
    elif name.startswith(("u_output/", "u_output.")):
        outputs.append(box)
    else:
        cells.append(box)
if not outputs:
    raise PictureError("picture: no u_output cell in the layout")

nets = []
for name in net_names:
    net = block.findNet(name)
    if net is None:
        raise PictureError(f"picture: rerouted net {name} is not in the layout")
    nets.append(net)

# Window and image
shown = outputs + list(used.values())
margin = MARGIN_UM * dbu
x_min = min(box[0] for box in shown) - margin
y_min = min(box[1] for box in shown) - margin
x_max = max(box[2] for box in shown) + margin
y_max = max(box[3] for box in shown) + margin
plot_width = int(round((x_max - x_min) / dbu * PIXELS_PER_UM))
plot_height = int(round((y_max - y_min) / dbu * PIXELS_PER_UM))
width, height = plot_width, plot_height + 3 * STRIP
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)


def to_pixel(x, y):
    column = (x - x_min) / dbu * PIXELS_PER_UM
    row = STRIP + plot_height - (y - y_min) / dbu * PIXELS_PER_UM
    return int(round(row)), int(round(column))


def pixels(box, least=1):
    top, left = to_pixel(box[0], box[3])
    bottom, right = to_pixel(box[2], box[1])
    if bottom - top < least:
        top = (top + bottom - least) // 2
        bottom = top + least
    if right - left < least:
        left = (left + right - least) // 2
        right = left + least
    return max(top, STRIP), min(bottom, STRIP + plot_height), max(left, 0), min(right, width)


def inside(box):
    return box[2] > x_min and box[0] < x_max and box[3] > y_min and box[1] < y_max


def fill(box, colour, least=1):
    top, bottom, left, right = pixels(box, least)
    if top < bottom and left < right:
        image[top:bottom, left:right] = colour


def frame(top, bottom, left, right, colour):
    top, left = max(top, 0), max(left, 0)
    bottom, right = min(bottom, height), min(right, width)
    image[top, left:right] = colour
    image[bottom - 1, left:right] = colour
    image[top:bottom, left] = colour
    image[top:bottom, right - 1] = colour


def line(start, end, colour):
    steps = max(abs(end[0] - start[0]), abs(end[1] - start[1])) + 1
    rows = numpy.linspace(start[0], end[0], steps).round().astype(int)
    columns = numpy.linspace(start[1], end[1], steps).round().astype(int)
    image[rows, columns] = colour


def text_width(words):
    return len(words) * 6 * TEXT_SCALE - TEXT_SCALE


def text(row, column, words, colour):
    for character in words:
        if character != " ":
            for index, value in enumerate(bytes.fromhex(GLYPHS[character])):
                for bit in range(5):
                    if value & (16 >> bit):
                        top = row + index * TEXT_SCALE
                        left = column + bit * TEXT_SCALE
                        image[top:top + TEXT_SCALE, left:left + TEXT_SCALE] = colour
        column += 6 * TEXT_SCALE


# Blocks, cells and spares
for box in blocks:
    if inside(box):
        fill(box, BLOCK_COLOUR)
for box in cells:
    if inside(box):
        fill(box, CELL_COLOUR)
for box in outputs:
    fill(box, OUTPUT_COLOUR)
for box in blocks:
    if inside(box):
        frame(*pixels(box), EDGE_COLOUR)

# Rerouted wiring, lowest layer first
segments = {layer: [] for layer, colour in LAYER_COLOURS}
wired = 0
for net in nets:
    wire = net.getWire()
    if wire is None:
        continue
    wired += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            if layer not in segments:
                raise PictureError(f"picture: net {net.getName()} has wire on {layer}")
            segments[layer].append(bounds(shape))
for layer, colour in LAYER_COLOURS:
    for box in segments[layer]:
        if inside(box):
            fill(box, colour, WIRE_PIXELS)

# Spares over the wiring
# A group is only four pixels high, so every group in view is cleared of
# wiring and framed, in red where the change uses one of its cells.
used_groups = sorted({name.split("_")[1] for name in used})
groups_in_view = sorted(group for group, members in spares.items() if any(map(inside, members.values())))
group_boxes = {}
for group in groups_in_view:
    members = list(spares[group].values())
    group_boxes[group] = pixels((min(box[0] for box in members), min(box[1] for box in members),
                                 max(box[2] for box in members), max(box[3] for box in members)))
    top, bottom, left, right = group_boxes[group]
    image[max(top - 2, 0):bottom + 2, max(left - 2, 0):right + 2] = (0, 0, 0)
    for name, box in spares[group].items():
        fill(box, USED_SPARE_COLOUR if name in used else FREE_SPARE_COLOUR, 2)
    colour = RING_COLOUR if group in used_groups else FREE_SPARE_COLOUR
    for reach, shade in ((5, (0, 0, 0)), (4, colour), (3, colour), (2, (0, 0, 0))):
        frame(top - reach, bottom + reach, left - reach, right + reach, shade)

# Labels of the used spares
# Each group's labels stand in one column beside it, at whichever of a
# few places covers the fewest wire, cell and label pixels already drawn.
busy = numpy.any(image != 0, axis=2)
for colour in (CELL_COLOUR, BLOCK_COLOUR, EDGE_COLOUR):
    busy[numpy.all(image == colour, axis=2)] = False

label_height = 9 * TEXT_SCALE + 4
for group in used_groups:
    members = sorted((name for name in spares[group] if name in used),
                     key=lambda name: (-used[name][1], used[name][0]))
    texts = [f"{group} {name.split('_', 2)[2]}" for name in members]
    column_width = max(map(text_width, texts)) + 6
    stack = len(texts) * label_height

    top, bottom, group_left, group_right = group_boxes[group]
    middle = (top + bottom) // 2
    places = []
    for gap in (20, 60, 100):
        for shift in (0, -stack // 2 - gap // 2, stack // 2 + gap // 2):
            places.append((middle - stack // 2 + shift, group_left - gap - column_width))
            places.append((middle - stack // 2 + shift, group_right + gap))
        places.append((top - gap - stack, (group_left + group_right - column_width) // 2))
        places.append((bottom + gap, (group_left + group_right - column_width) // 2))
    best = None
    for row, column in places:
        if row < STRIP + 2 or row + stack > STRIP + plot_height - 2 or column < 2 or column + column_width > width - 2:
            continue
        cost = int(busy[row:row + stack, column:column + column_width].sum())
        if best is None or cost < best[0]:
            best = (cost, row, column)
    if best is None:
        raise PictureError(f"picture: no room for the labels of group {group}")
    cost, row, column = best

    for index, name in enumerate(members):
        box = used[name]
        target = to_pixel((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        label_top = row + index * label_height
        if target[1] < column:
            anchor = (label_top + label_height // 2, column)
        elif target[1] >= column + column_width:
            anchor = (label_top + label_height // 2, column + column_width - 1)
        elif target[0] < row:
            anchor = (row, column + column_width // 2)
        else:
            anchor = (row + stack - 1, column + column_width // 2)
        line(anchor, target, RING_COLOUR)
    for index, words in enumerate(texts):
        label_top = row + index * label_height
        image[label_top:label_top + label_height, column:column + column_width] = (0, 0, 0)
        frame(label_top, label_top + label_height, column, column + column_width, RING_COLOUR)
        text(label_top + 2, column + 3, words, TEXT_COLOUR)
    busy[row:row + stack, column:column + column_width] = True
for box in used.values():
    fill(box, USED_SPARE_COLOUR, 2)

# Title, legend and scale
title = f"Release 1.4 metal-only ECO around u_output: {len(used)} spares used, {len(nets)} nets rerouted"
text((STRIP - 9 * TEXT_SCALE) // 2 + 2, 8, title, TEXT_COLOUR)

legend = [LAYER_COLOURS, [("u_output", OUTPUT_COLOUR), ("spare used", RING_COLOUR),
                          ("spare free", FREE_SPARE_COLOUR), ("other cells", CELL_COLOUR)]]
row = STRIP + plot_height + 6
for entries in legend:
    column = 8
    for words, colour in entries:
        image[row + 2:row + 14, column:column + 12] = colour
        if colour == RING_COLOUR:
            image[row + 5:row + 11, column + 3:column + 9] = USED_SPARE_COLOUR
        text(row, column + 16, words, TEXT_COLOUR)
        column += 16 + text_width(words) + 20
    row += STRIP

bar = SCALE_BAR_UM * PIXELS_PER_UM
bar_words = f"{SCALE_BAR_UM} um"
bar_left = width - 8 - text_width(bar_words) - 8 - bar
if 8 + sum(36 + text_width(words) for words, colour in LAYER_COLOURS) > bar_left:
    raise PictureError("picture: the window is too narrow for the legend")
row = STRIP + plot_height + 6
image[row + 7:row + 9, bar_left:bar_left + bar] = TEXT_COLOUR
image[row + 3:row + 13, bar_left] = TEXT_COLOUR
image[row + 3:row + 13, bar_left + bar - 1] = TEXT_COLOUR
text(row, bar_left + bar + 8, bar_words, TEXT_COLOUR)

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

print(f"window {x_min / dbu:.3f} {y_min / dbu:.3f} {x_max / dbu:.3f} {y_max / dbu:.3f} um")
print(f"cells u_output {len(outputs)}")
print(f"spares used {len(used)} in groups {' '.join(used_groups)}")
print(f"spare groups in view {' '.join(groups_in_view)}")
print(f"nets rerouted {len(nets)}, {wired} with wiring")
for layer, colour in LAYER_COLOURS:
    print(f"segments {layer} {len(segments[layer])}")
print(f"picture {width} x {height} pixels at {PIXELS_PER_UM} pixels a um")
