#!/usr/bin/env python3
# ======================================================================
#  ir_map.py
#  Picture of a supply net's static drop from the sign-off's solution
# ======================================================================

# Usage: python3 scripts/ir_map.py VOLTAGE_CSV BUMPS_TOML NET SUPPLY_V MAX_MV OUT.png
#
# Reads the voltage of every instance pin on one net, as the sign-off's
# ir check writes it (ir/NET.voltage.csv: instance, terminal, layer, x, y,
# volts), and draws the worst drop in each square micron of the die on a
# fixed scale from 0 (dark blue) to MAX_MV (yellow; red above it), so that
# two runs' pictures compare directly. The net's bump pads, found from
# the feed points of BUMPS_TOML, are outlined in white, and a scale bar
# runs up the right-hand edge. Squares that hold no pin stay black.
# It fails on a file that it cannot read whole.

import csv
import math
import struct
import sys
import tomllib
import zlib

import numpy

PIXELS_PER_UM = 2
BAR_WIDTH = 12
ANCHORS = [  # drop as a share of MAX_MV, colour
    (0.00, (20, 20, 110)),
    (0.25, (30, 110, 200)),
    (0.50, (40, 180, 140)),
    (0.75, (170, 210, 50)),
    (1.00, (255, 235, 40)),
]
OVER = (230, 40, 40)


def colour(share):
    if share > 1.0:
        return OVER
    share = max(share, 0.0)
    for (s0, c0), (s1, c1) in zip(ANCHORS, ANCHORS[1:]):
        if share <= s1:
            t = (share - s0) / (s1 - s0)
            return tuple(round(a + (b - a) * t) for a, b in zip(c0, c1))
    return ANCHORS[-1][1]


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: ir_map.py VOLTAGE_CSV BUMPS_TOML NET SUPPLY_V MAX_MV OUT.png")
    voltage_csv, bumps_toml, net, supply, max_mv, out_png = sys.argv[1:]
    supply = float(supply)
    max_mv = float(max_mv)

    points = []
    with open(voltage_csv, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [h.strip() for h in header[3:6]] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"FAIL  ir_map  {voltage_csv} has an unknown header {header}")
        for number, row in enumerate(rows, 2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"FAIL  ir_map  {voltage_csv}:{number} cannot be read: {row}")
            drop = (supply - volts) if net == "VDD" else volts
            points.append((x, y, drop * 1000.0))
    if not points:
        sys.exit(f"FAIL  ir_map  {voltage_csv} holds no pin")

    with open(bumps_toml, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {}).get(net)
    if not sources:
        sys.exit(f"FAIL  ir_map  {bumps_toml} has no feed points of {net}")

    width_um = max(p[0] for p in points) + 1.0
    height_um = max(p[1] for p in points) + 1.0
    cols = int(math.ceil(width_um))
    rows_n = int(math.ceil(height_um))
    worst = numpy.full((rows_n, cols), -1.0)
    for x, y, drop in points:
        i, j = rows_n - 1 - int(y), int(x)
        if drop > worst[i, j]:
            worst[i, j] = drop

    image = numpy.zeros((rows_n * PIXELS_PER_UM, cols * PIXELS_PER_UM + BAR_WIDTH + 4, 3), dtype=numpy.uint8)
    for i in range(rows_n):
        for j in range(cols):
            if worst[i, j] >= 0.0:
                image[i * PIXELS_PER_UM:(i + 1) * PIXELS_PER_UM,
                      j * PIXELS_PER_UM:(j + 1) * PIXELS_PER_UM] = colour(worst[i, j] / max_mv)

    # Bump pads: the feed points of one pad lie within 16 um of each other
    pads = {}
    for _, x, y in sources:
        pads.setdefault((round(x / 50.0), round(y / 50.0)), []).append((x, y))
    for members in pads.values():
        x0 = min(p[0] for p in members) - 0.5
        x1 = max(p[0] for p in members) + 0.5
        y0 = min(p[1] for p in members) - 2.0
        y1 = max(p[1] for p in members) + 2.0
        c0, c1 = int(x0 * PIXELS_PER_UM), int(x1 * PIXELS_PER_UM)
        r0 = int((height_um - y1) * PIXELS_PER_UM)
        r1 = int((height_um - y0) * PIXELS_PER_UM)
        r0, r1 = max(r0, 0), min(r1, image.shape[0] - 1)
        image[r0, c0:c1 + 1] = image[r1, c0:c1 + 1] = (255, 255, 255)
        image[r0:r1 + 1, c0] = image[r0:r1 + 1, c1] = (255, 255, 255)

    # Scale bar: 0 at the bottom, MAX_MV at the top, ticks at every mV
    left = cols * PIXELS_PER_UM + 4
    bar_rows = image.shape[0]
    for r in range(bar_rows):
        share = 1.0 - r / (bar_rows - 1)
        image[r, left:left + BAR_WIDTH] = colour(share)
    for mv in range(1, int(max_mv)):
        r = int((1.0 - mv / max_mv) * (bar_rows - 1))
        image[r, left:left + 4] = (0, 0, 0)

    write_png(out_png, image)
    worst_drop = max(p[2] for p in points)
    print(f"ir_map  {net}: {len(points)} pins, worst {worst_drop:.2f} mV, "
          f"scale 0 to {max_mv:g} mV, {len(pads)} pads, {out_png}")


main()
