#!/usr/bin/env python3
# ======================================================================
#  drc_windows.py
#  Windows of the die that sampled DRC runs checked
# ======================================================================

import glob
import json
import math
import os
import re
import sys

import klayout.db as db

# The deck runs on a sample of windows of about 10 um, the die's width and
# height each cut into whole windows of equal size. A run keeps each
# window's clip as drc/windowN.gds and states the sample's size in a note
# of its report. The clip holds every shape that touches the window and a
# small border, so the window is found from the middle of the clip's
# short shapes.
WINDOW_UM = 10.0
SHORT_UM = 1.0
BORDER_UM = 1.0
NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def fail(text):
    print(f"FAIL  drc_windows  {text}")
    sys.exit(1)


def die_of(run):
    path = os.path.join(run, "layout", "final.def")
    if not os.path.exists(path):
        fail(f"{run}: no layout/final.def")
    with open(path) as def_file:
        head = def_file.read(200000)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", head)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)
    if not units or not area:
        fail(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    return tuple(int(value) / scale for value in area.groups())


def window_of(path, die, columns, rows):
    layout = db.Layout()
    layout.read(path)
    x0, y0, x1, y1 = die
    width = (x1 - x0) / columns
    height = (y1 - y0) / rows

    # Every shape of the clip touches its window, and only those in the
    # border touch a neighbour, so the window is the one that the most
    # short shapes overlap. Long shapes such as supply straps cross many
    # windows and are left out.
    limit = int(SHORT_UM / layout.dbu)
    counts = {}
    for top in layout.top_cells():
        for layer in layout.layer_indexes():
            shapes = db.Region(top.begin_shapes_rec(layer))
            shapes.merged_semantics = False
            short = shapes.with_bbox_width(0, limit, False).with_bbox_height(0, limit, False)
            for polygon in short.each():
                box = polygon.bbox().to_dtype(layout.dbu)
                for column in range(int((box.left - x0) // width), int((box.right - x0) // width) + 1):
                    for row in range(int((box.bottom - y0) // height), int((box.top - y0) // height) + 1):
                        if 0 <= column < columns and 0 <= row < rows:
                            counts[(column, row)] = counts.get((column, row), 0) + 1
    if not counts:
        fail(f"{path}: no short shape to place the window by")
    return max(counts, key=lambda window: (counts[window], window))


def markers_of(run):
    path = os.path.join(run, "drc", "violations.txt")
    if not os.path.exists(path):
        fail(f"{run}: no drc/violations.txt")
    markers = []
    with open(path) as text:
        for line in text:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                fail(f"{path}: unread line '{line.strip()}'")
            markers.append((fields[0], *(float(value) for value in fields[1:])))
    return markers


if len(sys.argv) < 2:
    raise SystemExit("usage: drc_windows.py RUN_FOLDER...")

die = None
checked = {}
for run in sys.argv[1:]:
    report_path = os.path.join(run, "report.json")
    if not os.path.exists(report_path):
        fail(f"{run}: no report.json")
    with open(report_path) as report_file:
        report = json.load(report_file)
    drc = report.get("checks", {}).get("drc")
    if not drc:
        fail(f"{run}: the run has no drc check")
    notes = [NOTE.search(note) for note in drc.get("notes", [])]
    notes = [note for note in notes if note]
    if len(notes) != 1:
        fail(f"{run}: no note of the sampled windows in the drc check")
    sampled, total = (int(value) for value in notes[0].groups())

    run_die = die_of(run)
    if die is None:
        die = run_die
    elif run_die != die:
        fail(f"{run}: die {run_die} differs from {die} of the first run")
    columns = math.ceil((die[2] - die[0]) / WINDOW_UM)
    rows = math.ceil((die[3] - die[1]) / WINDOW_UM)
    if columns * rows != total:
        fail(f"{run}: {columns} x {rows} windows of the die, the report counts {total}")

    clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
    windows = {window_of(path, die, columns, rows) for path in clips}
    if len(clips) != sampled or len(windows) != sampled:
        fail(f"{run}: {len(clips)} clips in {len(windows)} windows, the report counts {sampled}")

    # Each marker must lie in a window of the run's own sample or in its
    # clip's border.
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / rows
    for rule, x0, y0, x1, y1 in markers_of(run):
        near = {(column, row)
                for column in range(int((x0 - BORDER_UM - die[0]) // width), int((x1 + BORDER_UM - die[0]) // width) + 1)
                for row in range(int((y0 - BORDER_UM - die[1]) // height), int((y1 + BORDER_UM - die[1]) // height) + 1)}
        if not near & windows:
            fail(f"{run}: marker {rule} at ({x0}, {y0}) lies outside the windows found")

    verdict = drc.get("status", "unknown")
    new = len(windows - set(checked))
    for window in windows:
        checked.setdefault(window, run)
    print(f"{run}: drc {verdict}, {sampled} of {total} windows, {new} not in an earlier run")

# Windows by row and column, with the first run that checked each
width = (die[2] - die[0]) / columns
height = (die[3] - die[1]) / rows
unchecked = []
for row in range(rows):
    for column in range(columns):
        place = (f"window {column},{row}  ({die[0] + column * width:.2f}, {die[1] + row * height:.2f}) to "
                 f"({die[0] + (column + 1) * width:.2f}, {die[1] + (row + 1) * height:.2f}) um")
        if (column, row) in checked:
            print(f"checked    {place}  {checked[(column, row)]}")
        else:
            print(f"unchecked  {place}")
            unchecked.append((column, row))
if unchecked:
    fail(f"{len(unchecked)} of {columns * rows} windows never checked")
print(f"PASS  drc_windows  all {columns * rows} windows checked")
