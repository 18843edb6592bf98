#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py
# Placement picture coloured by unit, for the records
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [
    0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
    0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f, 0x393b79, 0xad494a,
]
MACRO_COLOUR    = 0x606060
BLOCKAGE_COLOUR = 0xd0d0d0
REPAIR_COLOUR   = 0xb0b0b0


def unit_of(name):
    head = name.replace("\\", "").split(".")[0].split("/")[0]
    head = re.sub(r"\[\d+\]$", "", head)
    if not head.startswith(("u_", "g_")):
        return "repair and top-level logic"
    return head


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    # Read the dump
    die = None
    blockages = []
    macros = []
    cells = {}
    with open(args.dump) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die":
                die = [float(value) for value in fields[1:5]]
            elif fields[0] == "blockage":
                blockages.append([float(value) for value in fields[1:5]])
            elif fields[0] in ("macro", "cell") and len(fields) == 6:
                box = [float(value) for value in fields[2:6]]
                if fields[0] == "macro":
                    macros.append(box)
                else:
                    cells.setdefault(unit_of(fields[1]), []).append(box)
            else:
                sys.exit(f"layout_picture: unparsed line: {line.strip()}")
    if die is None or not (macros or cells):
        sys.exit(f"layout_picture: no outline or instances in {args.dump}")

    # Layout with one layer a group
    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("picture")
    groups = [("outline", 0x000000, [die])]
    groups.append(("blockages", BLOCKAGE_COLOUR, blockages))
    groups.append(("macros", MACRO_COLOUR, macros))
    units = sorted(cells, key=lambda unit: -len(cells[unit]))
    for number, unit in enumerate(units):
        colour = REPAIR_COLOUR if unit.startswith("repair") else COLOURS[number % len(COLOURS)]
        groups.append((unit, colour, cells[unit]))
    for number, (name, colour, boxes) in enumerate(groups):
        layer = layout.layer(number + 1, 0, name)
        shapes = top.shapes(layer)
        for x0, y0, x1, y1 in boxes:
            shapes.insert(db.DBox(x0, y0, x1, y1))

    # Render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, colour, boxes) in enumerate(groups):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@{index + 1}"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if name == "outline" else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = max(1, int(args.width * (die[3] - die[1]) / (die[2] - die[0])))
    view.save_image(args.png, args.width, height)

    # Legend on standard output
    for name, colour, boxes in groups[2:]:
        print(f"{colour:06x}  {len(boxes):6d}  {name}")


if __name__ == "__main__":
    main()
