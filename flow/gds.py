#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py
# Streams a routed DEF with the kit's cell layouts
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db


def place_block(layout, name, path):
    """Fills the empty cell NAME with the block's layout from PATH.

    Standard cells that the block shares with the top map onto the top's
    cells of the same name, which must hold the same shapes. The router
    names its generated vias by rule and size alone, so a via of the block
    may share its name with a different one of the top: such a via is
    copied under the block's name as a prefix. Cells that only the block
    has are copied."""
    block = db.Layout()
    block.read(path)
    source = block.cell(name)
    target = layout.cell(name)
    if source is None or target is None:
        print(f"gds: no cell {name} in {path} or in the top")
        return 1
    if not target.is_empty():
        print(f"gds: cell {name} of the top is not empty")
        return 1

    # Each cell under the block maps onto the top's cell of its name, or
    # onto a new cell; the block's own cells are then copied one by one.
    errors = 0
    cells = {source.cell_index(): target.cell_index()}
    copied = [(source, target)]
    for index in source.called_cells():
        child = block.cell(index)
        existing = layout.cell(child.name)
        if existing is None:
            created = layout.create_cell(child.name)
            cells[index] = created.cell_index()
            copied.append((child, created))
            continue
        differs = existing.is_empty() or shape_count(layout, existing) != shape_count(block, child) or \
            existing.bbox() != child.bbox()
        if differs and child.name.startswith("VIA_") and layout.cell(f"{name}_{child.name}") is None:
            print(f"gds: via {child.name} of {path} differs from the top's, copied as {name}_{child.name}")
            child.name = f"{name}_{child.name}"
            created = layout.create_cell(child.name)
            cells[index] = created.cell_index()
            copied.append((child, created))
            continue
        if differs:
            print(f"gds: cell {child.name} differs between the top and {path}")
            errors += 1
        cells[index] = existing.cell_index()
    if errors:
        return errors

    layers = db.LayerMapping()
    layers.create_full(layout, block)
    for original, copy in copied:
        copy.copy_shapes(original, layers)
        for instance in original.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = cells[array.cell_index]
            copy.insert(array)
    return 0


def shape_count(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[],
                        help="routed layouts of hard blocks, NAME=GDS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))

    # The technology names its LEF and map files relative to the DEF's
    # folder, and a DEF streamed from elsewhere then loses its vias with
    # only a warning. Every path is given here in full instead.
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(platform, "sg13g2.map")
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Cells that the DEF places, each of which needs a layout. Cells that
    # only the kit's layouts bring may be empty there (the SRAMs' edge and
    # corner cells are).
    placed = {cell.name for cell in layout.each_cell()}

    # Cells come from the kit's layouts, so the LEF abstracts are emptied.
    # Vias that the DEF reader made stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
    blocks = dict(item.split("=", 1) for item in args.block)
    for name, path in blocks.items():
        errors = place_block(layout, name, path)
        if errors:
            sys.exit(f"gds: {errors} errors in block {name}, nothing written")

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)

    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty() and cell.name in placed:
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != args.top and cell.parent_cells() == 0:
            print(f"gds: orphan cell {cell.name}")
            errors += 1
    vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
    if vias == 0:
        print("gds: the layout holds no via cells")
        errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, nothing written")

    merged.write(args.out)
    print(f"gds: {args.out} written, {merged.cells()} cells, {vias} via cells")


if __name__ == "__main__":
    main()
