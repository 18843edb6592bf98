#!/usr/bin/env python3
"""Writes the two small layouts on which the strict antenna check is seen to
judge (make antenna-strict-cases).

Each has one gate of 1 um2 (GatPoly across Activ), joined by a contact to a
Metal1 plate, under a Via1 to a Metal2 plate:

- bad.gds: Metal1 of 300 um2, a ratio of 300 on Metal1 against the limit
  of 200, and no diffusion on the net;
- good.gds: the same, with a diffusion of 1 um2 joined to the Metal1 plate
  by a contact, which protects every layer;
- high.gds: the diffusion joined only through Metal2 (its own Metal1 piece
  apart from the gate's): the Metal1 ratio of 300 stands, since the
  diffusion counts only from the metal that joins it.

    antenna_test_layout.py OUT_DIR
"""

import os
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0), "Via1": (19, 0)}


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*LAYERS[layer])
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def write(path, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    # Gate: GatPoly 1 um wide across an Activ strip 1 um high
    box(cell, layout, "Activ", -1.0, 0.0, 2.0, 1.0)
    box(cell, layout, "GatPoly", 0.0, -0.5, 1.0, 3.0)
    # Contact on the poly over field, and the gate's Metal1 plate
    box(cell, layout, "Cont", 0.42, 2.42, 0.58, 2.58)
    box(cell, layout, "Metal1", 0.0, 2.0, 300.0, 3.0)
    # Metal2 over the plate's far end
    box(cell, layout, "Via1", 299.0, 2.3, 299.19, 2.49)
    box(cell, layout, "Metal2", 298.5, 2.0, 320.0, 3.0)
    if diode == "metal1":
        box(cell, layout, "Activ", 10.0, 5.0, 11.0, 6.0)
        box(cell, layout, "Cont", 10.42, 5.42, 10.58, 5.58)
        box(cell, layout, "Metal1", 10.0, 3.0, 11.0, 6.0)
    elif diode == "metal2":
        box(cell, layout, "Activ", 318.0, 5.0, 319.0, 6.0)
        box(cell, layout, "Cont", 318.42, 5.42, 318.58, 5.58)
        box(cell, layout, "Metal1", 318.0, 4.0, 319.0, 6.0)
        box(cell, layout, "Via1", 318.4, 4.1, 318.59, 4.29)
        box(cell, layout, "Metal2", 318.0, 2.0, 319.0, 4.5)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    write(os.path.join(out, "bad.gds"), None)
    write(os.path.join(out, "good.gds"), "metal1")
    write(os.path.join(out, "high.gds"), "metal2")


if __name__ == "__main__":
    main()
