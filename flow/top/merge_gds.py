# ======================================================================
#  merge_gds.py
#  Top GDS with the routed tile's layout merged in
# ======================================================================

# Usage: python3 flow/top/merge_gds.py TOP.gds TILE.gds OUT.gds
# The top's own stream holds an empty fpr_tile cell, which the tile's
# stream replaces. Kit cells that both streams hold must be the same.
# The streams name their via cells by a part of their size only, so a
# tile via whose name the top uses for another shape is renamed.

import os
import sys
import tempfile

import klayout.db as db


def shapes_of(layout, cell):
    """Every shape and instance of a cell, as comparable text."""
    text = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for shape in cell.shapes(layer).each():
            text.append(f"{info.layer}/{info.datatype} {shape}")
    for instance in cell.each_inst():
        text.append(f"{layout.cell(instance.cell_index).name} {instance.trans} {instance.array_na} {instance.array_nb}")
    return sorted(text)


def main():
    top_file, tile_file, out_file = sys.argv[1:4]
    top = db.Layout()
    top.read(top_file)
    tile = db.Layout()
    tile.read(tile_file)

    if [cell.name for cell in tile.top_cells()] != ["fpr_tile"]:
        sys.exit(f"merge_gds: {tile_file} has top cells {[c.name for c in tile.top_cells()]}, not fpr_tile")
    if [cell.name for cell in top.top_cells()] != ["fpr"]:
        sys.exit(f"merge_gds: {top_file} has top cells {[c.name for c in top.top_cells()]}, not fpr")
    if top.dbu != tile.dbu:
        sys.exit(f"merge_gds: database units differ ({top.dbu} and {tile.dbu})")

    placeholder = top.cell("fpr_tile")
    if placeholder is None:
        sys.exit(f"merge_gds: {top_file} has no fpr_tile cell")
    if not placeholder.is_empty():
        sys.exit(f"merge_gds: fpr_tile in {top_file} is not empty")

    # Shared cells
    differing = []
    renamed = []
    for cell in tile.each_cell():
        if cell.name == "fpr_tile":
            continue
        own = top.cell(cell.name)
        if own is None or shapes_of(top, own) == shapes_of(tile, cell):
            continue
        if not cell.name.startswith("VIA_"):
            differing.append(cell.name)
            continue
        new_name = f"{cell.name}_fpr_tile"
        if top.cell(new_name) is not None or tile.cell(new_name) is not None:
            sys.exit(f"merge_gds: {new_name} is taken")
        renamed.append(cell.name)
        cell.name = new_name
    if differing:
        sys.exit(f"merge_gds: kit cells differ between the streams: {differing[:10]}")

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    with tempfile.TemporaryDirectory() as folder:
        tile_copy = os.path.join(folder, "tile.gds")
        tile.write(tile_copy)
        top.read(tile_copy, options)

    merged = top.cell("fpr_tile")
    if merged.is_empty() or [cell.name for cell in top.top_cells()] != ["fpr"]:
        sys.exit("merge_gds: the tile's layout did not take the place of fpr_tile")
    top.write(out_file)
    print(f"merge_gds: {out_file}, {top.cells()} cells, fpr_tile {merged.bbox()}, tile vias renamed: {renamed}")


if __name__ == "__main__":
    main()
