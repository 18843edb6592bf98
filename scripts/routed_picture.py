#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# routed_picture.py
# Routing picture of a streamed level, for the records
# ----------------------------------------------------------------------------

import argparse

import klayout.db as db
import klayout.lay as lay

# GDS layer numbers of the kit's routing metals, with their colours
METALS = [
    ("Metal2", 10, 0x2ca02c),
    ("Metal3", 30, 0xd62728),
    ("Metal4", 50, 0x1f77b4),
    ("Metal5", 67, 0xff7f0e),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    source = db.Layout()
    source.read(args.gds)
    top = source.top_cell()
    box = top.dbbox()

    # The routing layers alone, flattened into one cell, so that no cell
    # frame is drawn
    layout = db.Layout()
    layout.dbu = source.dbu
    picture = layout.create_cell("picture")
    for name, number, colour in METALS:
        target = layout.layer(number, 0, name)
        for index in source.layer_indexes():
            info = source.get_info(index)
            if info.layer == number and info.datatype == 0:
                picture.shapes(target).insert(top.begin_shapes_rec(index))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, number, colour in METALS:
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@{index + 1}"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(box)
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"routed_picture: {args.png}, {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
