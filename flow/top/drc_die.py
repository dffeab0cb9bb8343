#!/usr/bin/env python3
# ======================================================================
#  drc_die.py
#  The flow's KLayout deck over the whole die, in tiles
# ======================================================================

# Usage: python3 flow/top/drc_die.py GDS TOP_CELL OUT_DIR [--jobs N] [--tile UM] [--halo UM]
#                                    [--deck FILE] [--black-box-lef LEF ...]
#
# The sign-off runs the kit's KLayout deck on a sample of the die's 10 um
# windows in each draw. This stage runs the same deck, the flow's
# platforms/asap7/drc/asap7.lydrc, over every part of the die. The die is
# cut into tiles of TILE um (30 by default); each tile's run reads the
# whole GDS, clips its input to the tile grown by HALO um (2 by default),
# and runs in flat mode on one thread, as the sign-off runs its windows.
# A marker counts in the tile whose core holds the centre of its box, so
# each is counted once, and the shapes that the clip cuts make no marker
# there: the deck's widest interaction is 1 um, less than the halo.
#
# The deck's text is used as the flow ships it, less its four engine
# lines (tiles, tile_borders, deep, threads), which the run-time copy in
# OUT_DIR replaces with the clip and one thread.
#
# Macros with no layout (the kit's SRAMs) are empty cells in the GDS.
# Their LEF pin shapes (--black-box-lef) are drawn into a copy of the GDS,
# on the deck's own layer numbers, so that the top's vias and pads on a
# pin merge with it as they would with the macro's metal. Without them,
# each 96 nm pad that the grid's vias put on an SRAM's 96 nm supply pin
# stands alone and breaks M4.W.3 (48,556 markers on the layout of R016).
# The kit's abstracts have pins closer than the deck allows, such as the
# 24 nm between a supply pin's end and a signal pin of fakeram7_128x64
# (M4.S.2). A marker of a metal rule whose every part lies on a macro pin
# of its layer is made by the kit's abstract alone: it is listed as
# "macro pins" with its count, and is not a violation. Any marker with a
# part on the top's own metal off the pins is judged as usual.
#
# Rules that the sign-off counts as stock (its drc_stock_markers) are read
# from the installed sign-off, and their markers are listed with their
# counts. Every other marker is a violation. The stage writes
# OUT_DIR/summary.txt (rules, counts, class, window coverage) and
# OUT_DIR/violations.txt (rule, box in um, 10 um window), and exits 1 on
# a violation or on any tile that did not run whole.

import argparse
import collections
import concurrent.futures
import html
import math
import os
import re
import shutil
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

WINDOW_UM = 10.0
ENGINE_LINES = {
    "tiles": re.compile(r"^tiles\(.*\)$"),
    "tile_borders": re.compile(r"^tile_borders\(.*\)$"),
    "deep": re.compile(r"^deep$"),
    "threads": re.compile(r"^threads\(\d+\)$"),
}


def fail(message):
    print(f"FAIL  drc_die  {message}")
    sys.exit(1)


def deck_text(path):
    """The DRC script of a .lydrc macro, or of a plain .drc file."""
    with open(path, encoding="utf-8") as handle:
        text = handle.read().replace("\r", "")
    if path.endswith(".lydrc"):
        found = re.search(r"<text>(.*)</text>", text, re.S)
        if not found:
            fail(f"{path} has no <text> element")
        text = html.unescape(found.group(1))
    return text


def run_time_deck(source, out_dir):
    """The deck with its engine lines taken out and a clip after the input."""
    lines = source.split("\n")
    seen = collections.Counter()
    kept = []
    for line in lines:
        engine = [name for name, pattern in ENGINE_LINES.items() if pattern.match(line.strip())]
        if engine:
            seen[engine[0]] += 1
            kept.append(f"# drc_die.py: '{line.strip()}' taken out")
            continue
        kept.append(line)
    missing = [name for name in ENGINE_LINES if seen[name] != 1]
    if missing:
        fail(f"the deck's engine lines {missing} are not there once each; the deck has changed")
    text = "\n".join(kept)
    anchor = re.search(r"^if \$in_gds\n\s*source\(\$in_gds\)\nend\n", text, re.M)
    if not anchor:
        fail("the deck does not read its input as 'if $in_gds source($in_gds) end'")
    clip = ("clip($clip_x0.to_f, $clip_y0.to_f, $clip_x1.to_f, $clip_y1.to_f)\n"
            "threads(1)\n")
    text = text[:anchor.end()] + clip + text[anchor.end():]
    path = os.path.join(out_dir, "deck.drc")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("# Run-time copy of the flow's KLayout deck, written by flow/top/drc_die.py\n")
        handle.write(text)
    return path


def stock_rules():
    """The rules that the installed sign-off counts as stock on ASAP7."""
    command = shutil.which("signoff")
    if command is None:
        fail("the signoff command is not on PATH, so its stock rules cannot be read")
    home = os.path.dirname(os.path.dirname(os.path.realpath(command)))
    sys.path.insert(0, home)
    try:
        from signoff.asap7 import STOCK  # noqa: E402 (read at run time from the install)
    except Exception as error:  # any failure to read them fails the stage
        fail(f"the sign-off's stock rules cannot be read from {home}: {error}")
    finally:
        sys.path.pop(0)
    if not STOCK:
        fail("the sign-off's stock rule list is empty")
    return set(STOCK)


def rule_name(category):
    """The rule of a deck category: some names are doubled, one is blank."""
    text = category.name().strip() or category.description.strip()
    head = text.split(" : ", 1)[0].strip()
    half = len(head) // 2
    if len(head) % 2 == 0 and head[:half] == head[half:]:
        head = head[:half]
    if not head:
        raise ValueError(f"category {category.name()!r} names no rule")
    return head


def value_box(value):
    """The box of a marker in um."""
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_box():
        return value.box()
    if value.is_edge():
        return value.edge().bbox()
    if value.is_path():
        return value.path().bbox()
    raise ValueError(f"marker value {value.to_s()} has no geometry")


def deck_layers(text):
    """Metal layer names of the deck and their GDS layer and datatype."""
    layers = {}
    for name, layer, datatype in re.findall(r"^(m\d) = input\((\d+), (\d+)\)", text, re.M):
        layers[name.upper()] = (int(layer), int(datatype))
    if not layers:
        fail("the deck defines no metal layers as 'mN = input(L, D)'")
    return layers


def lef_pins(path):
    """Pin rectangles of each macro in a LEF file: {macro: [(layer, x0, y0, x1, y1)]}."""
    macros = {}
    macro = None
    in_pin = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = []
            elif words[0] == "PIN" and macro:
                in_pin = True
            elif words[0] == "END" and in_pin and len(words) == 2 and macro and words[1] != macro:
                in_pin = False
            elif in_pin and words[0] == "LAYER":
                layer = words[1]
            elif in_pin and words[0] == "RECT":
                values = [float(v) for v in words[1:5]]
                macros[macro].append((layer, *values))
            elif in_pin and words[0] == "POLYGON":
                fail(f"{path}: macro {macro} has a pin POLYGON, which this stage does not read")
    return macros


def draw_black_boxes(layout, top, lef_files, layers, out_dir):
    """Draws the LEF pins of empty macro cells; returns their pins in top coordinates."""
    pins = []
    drawn = []
    for lef in lef_files:
        for macro, rects in lef_pins(lef).items():
            cell = layout.cell(macro)
            if cell is None:
                continue
            if not cell.is_empty():
                fail(f"{macro} has a layout in the GDS, and is not a black box")
            for layer, x0, y0, x1, y1 in rects:
                if layer not in layers:
                    fail(f"{lef}: pin layer {layer} of {macro} is not a metal of the deck")
                index = layout.layer(*layers[layer])
                cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))
            places = 0
            for instance in top.each_inst():
                if instance.cell.name != macro:
                    continue
                places += 1
                for layer, x0, y0, x1, y1 in rects:
                    pins.append((layer, instance.dcplx_trans * db.DBox(x0, y0, x1, y1)))
            drawn.append(f"{macro} ({len(rects)} pin shapes, {places} places)")
    path = os.path.join(out_dir, "with_macro_pins.gds")
    layout.write(path)
    return path, pins, drawn


def value_parts(value):
    """Boxes of a marker's parts in um: both edges of an edge pair, else its box."""
    if value.is_edge_pair():
        pair = value.edge_pair()
        return [pair.first.bbox(), pair.second.bbox()]
    return [value_box(value)]


def on_macro_pins(rule, parts, pins):
    """True when every part of a marker of a metal rule lies on a macro pin of its layer."""
    layer = rule.split(".", 1)[0]
    shapes = [pin.enlarged(0.001, 0.001) for pin_layer, pin in pins if pin_layer == layer]
    if not shapes:
        return False
    return all(any(part.inside(shape) for shape in shapes) for part in parts)


def run_tile(task):
    index, core, grown, gds, top_cell, deck, out_dir = task
    report = os.path.join(out_dir, f"tile{index}.lyrdb")
    log = os.path.join(out_dir, f"tile{index}.log")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck,
               "-rd", f"in_gds={gds}", "-rd", f"report_file={report}", "-rd", f"topcell={top_cell}",
               "-rd", f"clip_x0={grown[0]}", "-rd", f"clip_y0={grown[1]}",
               "-rd", f"clip_x1={grown[2]}", "-rd", f"clip_y1={grown[3]}"]
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    return index, core, report, log, status, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top_cell")
    parser.add_argument("out_dir")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tile", type=float, default=30.0)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--deck", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                       "platforms/asap7/drc/asap7.lydrc"))
    parser.add_argument("--black-box-lef", nargs="*", default=[])
    parser.add_argument("--region", help="x0,y0,x1,y1 in um: tiles that touch it only, for trials")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"{args.gds} is missing")
    if not os.path.isfile(args.deck):
        fail(f"the deck {args.deck} is missing")
    os.makedirs(args.out_dir, exist_ok=True)
    for name in os.listdir(args.out_dir):
        if name.startswith("tile") or name in ("summary.txt", "violations.txt", "deck.drc", "with_macro_pins.gds"):
            os.remove(os.path.join(args.out_dir, name))
    stock = stock_rules()
    source = deck_text(args.deck)
    deck = run_time_deck(source, args.out_dir)
    for lef in args.black_box_lef:
        if not os.path.isfile(lef):
            fail(f"the macro LEF {lef} is missing")

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top_cell]:
        fail(f"{args.gds} has top cells {tops}, not {args.top_cell}")
    die = layout.top_cell().dbbox()
    gds, pins, drawn = draw_black_boxes(layout, layout.top_cell(), args.black_box_lef,
                                        deck_layers(source), args.out_dir)
    del layout
    columns = max(1, math.ceil(die.width() / args.tile))
    rows = max(1, math.ceil(die.height() / args.tile))
    step_x = die.width() / columns
    step_y = die.height() / rows

    tasks = []
    for row in range(rows):
        for column in range(columns):
            x0 = die.left + column * step_x
            y0 = die.bottom + row * step_y
            core = (x0, y0, x0 + step_x, y0 + step_y)
            grown = (core[0] - args.halo, core[1] - args.halo, core[2] + args.halo, core[3] + args.halo)
            if args.region:
                rx0, ry0, rx1, ry1 = (float(v) for v in args.region.split(","))
                if core[2] <= rx0 or core[0] >= rx1 or core[3] <= ry0 or core[1] >= ry1:
                    continue
            tasks.append((len(tasks), core, grown, os.path.abspath(gds), args.top_cell,
                          os.path.abspath(deck), os.path.abspath(args.out_dir)))
    print(f"drc_die  {len(tasks)} tiles of {step_x:.3f} x {step_y:.3f} um, halo {args.halo} um, "
          f"{args.jobs} jobs, deck {args.deck}", flush=True)

    by_rule = collections.Counter()
    macro_pins = collections.Counter()
    violations = []
    rule_sets = {}
    failed = []
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for index, core, report, log, status, seconds in pool.map(run_tile, tasks):
            if status != 0 or not os.path.isfile(report):
                failed.append(f"tile {index}: klayout exit {status}, report {'written' if os.path.isfile(report) else 'missing'} ({log})")
                continue
            database = rdb.ReportDatabase("")
            database.load(report)
            categories = {}
            for category in database.each_category():
                try:
                    categories[category.rdb_id()] = rule_name(category)
                except ValueError as error:
                    failed.append(f"tile {index}: {error}")
            rule_sets[index] = frozenset(categories.values())
            for item in database.each_item():
                rule = categories.get(item.category_id())
                if rule is None:
                    failed.append(f"tile {index}: a marker of an unknown category")
                    continue
                boxes = [value_box(value) for value in item.each_value()]
                if not boxes:
                    failed.append(f"tile {index}: a marker of {rule} has no geometry")
                    continue
                box = boxes[0]
                for other in boxes[1:]:
                    box = box + other
                cx, cy = box.center().x, box.center().y
                if not (core[0] <= cx < core[2] and core[1] <= cy < core[3]):
                    continue
                by_rule[rule] += 1
                if rule in stock:
                    continue
                parts = [part for value in item.each_value() for part in value_parts(value)]
                if on_macro_pins(rule, parts, pins):
                    macro_pins[rule] += 1
                else:
                    window = (int((cx - die.left) // WINDOW_UM), int((cy - die.bottom) // WINDOW_UM))
                    violations.append((rule, box, window))
            print(f"drc_die  tile {index} done in {seconds:.0f} s", flush=True)

    if len(set(rule_sets.values())) > 1:
        failed.append("the tiles' reports hold different sets of rules")
    rules_run = set().union(*rule_sets.values()) if rule_sets else set()
    if stock - rules_run and rule_sets:
        failed.append(f"the deck ran none of the stock rules {sorted(stock - rules_run)}")

    windows_x = math.ceil(die.width() / WINDOW_UM - 1e-9)
    windows_y = math.ceil(die.height() / WINDOW_UM - 1e-9)
    covered = len(tasks) - len([f for f in failed if f.startswith("tile ")])
    if args.region:
        failed.append(f"--region {args.region} left tiles out: a trial, not a check of the die")
    lines = [
        "# Written by flow/top/drc_die.py: the flow's KLayout deck over the whole die",
        f"gds            {args.gds}",
        f"black boxes    {', '.join(drawn) if drawn else 'none'}",
        f"deck           {args.deck} ({len(rules_run)} rules)",
        f"die            {die.left:.3f} {die.bottom:.3f} {die.right:.3f} {die.top:.3f} um",
        f"tiles          {len(tasks)} ({columns} x {rows}), halo {args.halo} um, {covered} ran whole",
        f"windows        {windows_x * windows_y} windows of {WINDOW_UM:g} um, "
        f"{'all' if covered == len(tasks) else 'not all'} inside the tiles that ran",
        f"time           {time.time() - started:.0f} s with {args.jobs} jobs",
        "",
        f"{'rule':24s} {'markers':>8s}  class",
    ]
    for rule in sorted(by_rule):
        if rule in stock:
            lines.append(f"{rule:24s} {by_rule[rule]:8d}  stock")
            continue
        if macro_pins[rule]:
            lines.append(f"{rule:24s} {macro_pins[rule]:8d}  macro pins (the kit's abstract alone)")
        if by_rule[rule] > macro_pins[rule]:
            lines.append(f"{rule:24s} {by_rule[rule] - macro_pins[rule]:8d}  VIOLATION")
    stock_count = sum(count for rule, count in by_rule.items() if rule in stock)
    lines += ["",
              f"stock markers  {stock_count} in {len([r for r in by_rule if r in stock])} rules",
              f"macro pins     {sum(macro_pins.values())} in {len(macro_pins)} rules",
              f"violations     {len(violations)} in {len({v[0] for v in violations})} rules",
              f"windows with violations  {len({v[2] for v in violations})}"]
    lines += [f"not run        {entry}" for entry in failed]
    verdict = "PASS" if not violations and not failed else "FAIL"
    lines.append(f"verdict        {verdict}")
    with open(os.path.join(args.out_dir, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out_dir, "violations.txt"), "w") as handle:
        for rule, box, window in violations:
            handle.write(f"{rule} {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f} window {window[0]},{window[1]}\n")
    print("\n".join(lines[1:]))
    print(f"{verdict}  drc_die  {len(violations)} violations, {stock_count} stock markers, "
          f"{covered} of {len(tasks)} tiles, {len(failed)} faults")
    sys.exit(0 if verdict == "PASS" else 1)


main()
