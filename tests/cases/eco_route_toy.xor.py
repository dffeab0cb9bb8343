#!/usr/bin/env python3
# ======================================================================
#  eco_route_toy.xor.py
#  Per-layer XOR of two streams of the top
# ======================================================================

# Usage: eco_route_toy.xor.py START.gds RESULT.gds LAYOUT.lyt [--threads N] [--kept "M8 M9 V7 V8"]
#
# Each layer of the two streams is flattened and compared, so that the
# masks named by layer_diff.py can be held against the drawn geometry.
# Layer names come from the technology file's layer map. The script
# exits 1 where a kept layer differs.

import argparse
import re
import sys
import time

import klayout.db as db


def layer_names(lyt):
    with open(lyt) as handle:
        text = handle.read()
    return {(int(layer), int(datatype)): name
            for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("lyt")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--kept", default="M8 M9 V7 V8")
    options = parser.parse_args()

    names = layer_names(options.lyt)
    layouts = []
    for path in (options.start, options.result):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"xor: {path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        sys.exit("xor: the streams have different database units")

    indexes = {}
    for side, layout in enumerate(layouts):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            indexes.setdefault((info.layer, info.datatype), [None, None])[side] = index

    store = db.DeepShapeStore()
    store.threads = options.threads
    kept = options.kept.split()
    changed = []
    print(f"{'Layer':<10}{'GDS':>8}{'XOR polygons':>14}  Box of the difference (um)")
    for key in sorted(indexes):
        started = time.time()
        regions = []
        for side, layout in enumerate(layouts):
            index = indexes[key][side]
            top = layout.top_cells()[0]
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        count = difference.count()
        name = names.get(key, "")
        box = difference.bbox().to_dtype(layouts[0].dbu) if count else ""
        print(f"{name:<10}{f'{key[0]}/{key[1]}':>8}{count:>14}  {box}  ({time.time() - started:.0f} s)", flush=True)
        if count:
            changed.append(name or f"{key[0]}/{key[1]}")
    print(f"changed: {' '.join(changed) if changed else 'none'}")
    frozen = [name for name in changed if name in kept]
    if frozen:
        print(f"FAIL  kept layers differ: {' '.join(frozen)}")
        return 1
    print(f"PASS  {' '.join(kept)} unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
