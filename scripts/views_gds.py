#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_gds.py
# Block's GDS read back against its LEF outline
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db


def lef_outline(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}$", text, re.S | re.M)
    if not body:
        raise SystemExit(f"FAIL {path}: no macro {macro}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    overlap = re.search(r"LAYER OVERLAP ;\n((?:\s+RECT[^\n]*\n)+)", body.group(1))
    if not size or not overlap:
        raise SystemExit(f"FAIL {path}: no SIZE or OVERLAP outline in {macro}")
    rectangles = [tuple(float(value) for value in line.split()[1:5])
                  for line in overlap.group(1).strip().splitlines()]
    return float(size.group(1)), float(size.group(2)), rectangles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", default="jizera_sme")
    parser.add_argument("--block", default="jizera_tile")
    parser.add_argument("--blocks", type=int, default=4)
    args = parser.parse_args()

    width, height, rectangles = lef_outline(args.lef, args.top)

    layout = db.Layout()
    print(f"reading {args.gds}")
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"FAIL {args.gds}: no cell {args.top}")
        return 1
    failures = 0

    block = layout.cell(args.block)
    placed = 0
    if block is not None:
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == block.cell_index())
    if block is None or block.is_empty() or placed != args.blocks:
        print(f"FAIL {args.gds}: {placed} placements of {args.block}, {args.blocks} expected, or its layout is empty")
        failures += 1

    # Outline
    # The layout must keep out of the notch that the LEF outline leaves
    # free. The rails and wells of the cells in the row below it reach a
    # fraction of a micron across its edge, so only shapes more than 1 um
    # inside fail, and the edge is reported. The boundary layer (189/4)
    # holds the die rectangle and is reported apart.
    outline = db.Region([db.DBox(*rectangle).to_itype(layout.dbu) for rectangle in rectangles])
    die = db.Region(db.DBox(0, 0, width, height).to_itype(layout.dbu))
    notch = die - outline
    deep = notch.sized(-int(round(1.0 / layout.dbu)))
    inside = 0
    edge = db.Region()
    for layer in layout.layer_indexes():
        shapes = db.Region(top.begin_shapes_rec_overlapping(layer, notch.bbox()))
        info = layout.get_info(layer)
        if (info.layer, info.datatype) == (189, 4):
            if not (shapes & notch).is_empty():
                print(f"NOTE the boundary layer 189/4 covers the notch: {shapes.bbox().to_dtype(layout.dbu)}")
            continue
        edge += shapes & notch
        count = (shapes & deep).count()
        if count:
            print(f"FAIL {args.gds}: {count} shapes of layer {info.layer}/{info.datatype} more than 1 um inside the notch")
            inside += count
    failures += bool(inside)
    if not edge.is_empty():
        depth = next(step for step in (0.05, 0.1, 0.2, 0.3, 0.5, 0.75, 1.0)
                     if (edge & notch.sized(-int(round(step / layout.dbu)))).is_empty())
        print(f"NOTE shapes reach less than {depth} um across the notch edge")

    box = top.dbbox()
    print(f"outline: LEF {width:.3f} x {height:.3f} um, notch {notch.bbox().to_dtype(layout.dbu)}, {placed} placements of {args.block}")
    print(f"layout: {box}, {layout.cells()} cells, {len(layout.layer_indexes())} layers")
    beyond = max(box.right - width, box.top - height, -box.left, -box.bottom)
    if beyond > 0:
        print(f"NOTE the layout reaches {beyond:.3f} um beyond the LEF outline")
    print("views_gds: done" if not failures else f"views_gds: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
