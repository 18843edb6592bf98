#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill.py
# Metal fill of a streamed level by the kit's rules
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import math
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree

import klayout.db as db

KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")

# Fill layers and the kit's rule names for them
METALS = {
    "Metal1":    {"fill": "M1Fil",  "density": "M1",  "min_width": "a1", "max_width": "a2", "global": ("j", "k")},
    "Metal2":    {"fill": "M2Fil",  "density": "M2",  "min_width": "a1", "max_width": "a2", "global": ("j", "k")},
    "Metal3":    {"fill": "M3Fil",  "density": "M3",  "min_width": "a1", "max_width": "a2", "global": ("j", "k")},
    "Metal4":    {"fill": "M4Fil",  "density": "M4",  "min_width": "a1", "max_width": "a2", "global": ("j", "k")},
    "Metal5":    {"fill": "M5Fil",  "density": "M5",  "min_width": "a1", "max_width": "a2", "global": ("j", "k")},
    "TopMetal1": {"fill": "TM1Fil", "density": "TM1", "min_width": "a",  "max_width": "a1", "global": ("c", "d")},
}

# Front-end layers that get no fill here, with their global density rules
FRONT = {"Activ": ("AFil.g", "AFil.g1"), "GatPoly": ("GFil.g", None)}

# Rough tile edge of the parallel work, in um
TILE_UM = 100.0

LAYOUT = None
JOB = None


def kit_rules():
    """Rule values by name from the kit's rule tables, lengths in um and
    densities in percent."""
    rules = {}
    for name in ("main_rules.md", "extra_rules.md"):
        path = os.path.join(KIT_TECH, "drc", "docs", name)
        with open(path) as table:
            for line in table:
                cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
                if len(cells) < 3 or not re.match(r"^[A-Za-z0-9]+\.[A-Za-z0-9_]+$", cells[0]):
                    continue
                try:
                    rules[cells[0]] = float(cells[-1])
                except ValueError:
                    continue
    return rules


def kit_layers():
    """GDS layer and datatype of each named layer purpose of the kit."""
    layers = {}
    root = xml.etree.ElementTree.parse(os.path.join(KIT_TECH, "sg13g2.lyp")).getroot()
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source") or ""
        match = re.match(r"^(\d+)/(\d+)", source)
        if name and match:
            layers[name] = (int(match.group(1)), int(match.group(2)))
    return layers


def rule(rules, name):
    if name not in rules:
        sys.exit(f"fill: rule {name} not found in the kit's rule tables")
    return rules[name]


def def_outline(path, dbu):
    """Die box and layer blockages of a DEF, in the layout's units."""
    scale = None
    die = None
    blockages = {}
    in_blockages = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = 1.0 / (int(line.split()[3]) * dbu)
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    sys.exit(f"fill: the die of {path} is not a rectangle")
                die = numbers
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                break
            elif in_blockages:
                match = re.match(r"^\s*- LAYER (\S+).* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    corners = [int(value) for value in match.groups()[1:]]
                    blockages.setdefault(match.group(1), []).append(corners)
            elif line.startswith("SPECIALNETS") or line.startswith("NETS "):
                # BLOCKAGES come after COMPONENTS and PINS and before the
                # nets (the DEF's section order): stopping at COMPONENTS,
                # as this script did up to run P23, read no blockage and
                # filled the top's notch on every layer.
                break
    if scale is None or die is None:
        sys.exit(f"fill: no units or die area in {path}")

    def box(corners):
        return db.Box(*[round(value * scale) for value in corners])

    print(f"fill: {path}: layer blockages on {', '.join(sorted(blockages)) or 'no layer'}")
    return box(die), {layer: db.Region([box(rect) for rect in rects]) for layer, rects in blockages.items()}


# ----------------------------------------------------------------------------
# Fill of one tile
# ----------------------------------------------------------------------------

def spacing(first, second):
    """Corner-to-corner distance of two boxes, 0 where they touch."""
    across = max(0, first.left - second.right, second.left - first.right)
    along = max(0, first.bottom - second.top, second.bottom - first.top)
    return math.hypot(across, along)


def shape_region(cell, indexes, box, skipped):
    """Shapes of the given layers under CELL that touch BOX, without the
    cells listed in SKIPPED."""
    indexes = [index for index in indexes if index is not None]
    if not indexes:
        return db.Region()
    shapes = db.RecursiveShapeIterator(LAYOUT, cell, indexes, box, True)
    if skipped:
        shapes.unselect_cells(skipped)
    return db.Region(shapes)


def measure_tile(task):
    """Drawn and filled area of one layer of one cell in one tile."""
    _, name, cell_index, x, y = task
    tile = db.Box(x, y, x + JOB["area_tile"], y + JOB["area_tile"])
    cell = LAYOUT.cell(cell_index)
    skipped = JOB["macros"] if cell_index == JOB["top"] else []
    region = shape_region(cell, JOB["measured"][name], tile, skipped)
    return name, [], (region & db.Region(tile)).area() * JOB["copies"][cell_index], 0


def fill_tile(task):
    """Fill shapes and the area figures of one layer in one tile."""
    if task[0] == "measure":
        return measure_tile(task)
    _, name, x, y = task
    top = LAYOUT.cell(JOB["top"])
    layer = JOB["layers"][name]
    tile = db.Box(x, y, x + layer["tile"], y + layer["tile"])
    window = tile.enlarged(layer["halo"], layer["halo"])
    region = db.Region(tile)

    # Macros keep their own fill, and are kept clear whole on every layer
    # that they draw, so their shapes are not read here.
    def shapes(indexes):
        return shape_region(top, indexes, window, JOB["macros"])

    metal = shapes(layer["metal"])
    filled = shapes(layer["filler"])
    before = (metal + filled) & region
    domain = region & layer["domain"]
    if domain.is_empty():
        return name, [], before.area(), 0

    keep = metal.sized(layer["metal_space"])
    keep += filled.sized(layer["fill_space"])
    keep += shapes(layer["trans"]).sized(layer["trans_space"])
    keep += shapes(layer["nofill"])
    keep += (layer["blocked"] & db.Region(window)).sized(layer["metal_space"])
    free = domain - keep

    # Cells of the fill grid, each as wide as the widest fill and apart by
    # the fill spacing, hold one or more pieces of the free area that are at
    # least as wide as the narrowest fill.
    pitch = layer["cell"] + layer["fill_space"]
    cells = db.Region()
    for column in range(round(layer["tile"] / pitch)):
        for row in range(round(layer["tile"] / pitch)):
            cells.insert(db.Box(x + column * pitch, y + row * pitch,
                                x + column * pitch + layer["cell"], y + row * pitch + layer["cell"]))
    half = layer["min_width"] // 2

    # The fill is drawn as rectangles only. A free-form piece breaks the
    # width rule at its jogs, and the cut that opens it leaves its parts
    # closer than the fill spacing, so each piece is cut into rectangles
    # across and along, and each cell keeps the largest of them that stay
    # the fill spacing from those already kept. Further rounds take what
    # the kept rectangles leave.
    kept = {}
    remaining = free & cells
    for _ in range(3):
        pieces = remaining.sized(-half).sized(half) & cells
        candidates = {}
        for piece in pieces.each():
            if piece.is_box():
                boxes = [piece.bbox()]
            else:
                boxes = [part.bbox() for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids)
                         for part in piece.decompose_trapezoids(mode)]
            for box in boxes:
                if min(box.width(), box.height()) >= layer["min_width"]:
                    cell_key = ((box.left - x) // pitch, (box.bottom - y) // pitch)
                    candidates.setdefault(cell_key, []).append(box)
        added = db.Region()
        for cell_key, boxes in candidates.items():
            cell_kept = kept.setdefault(cell_key, [])
            for box in sorted(boxes, key=lambda item: -item.area()):
                if all(spacing(box, other) >= layer["fill_space"] for other in cell_kept):
                    cell_kept.append(box)
                    added.insert(box)
        if added.is_empty():
            break
        remaining -= added.sized(layer["fill_space"])
    rectangles = [(cell_key, box) for cell_key, boxes in kept.items() for box in boxes]

    # Fill only up to the target density, taking rectangles in a spread
    # order so that the fill thins out evenly over the tile.
    needed = layer["target"] * domain.area() - (before & domain).area()
    chosen = []
    total = 0
    if needed > 0:
        ranked = sorted(rectangles, key=lambda item: ((item[0][0] * 0.7548776662) + (item[0][1] * 0.5698402910)) % 1.0)
        for _, box in ranked:
            if total >= needed:
                break
            chosen.append((box.left, box.bottom, box.right, box.top))
            total += box.area()
    return name, chosen, before.area(), total


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    global LAYOUT, JOB

    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", nargs="+", default=list(METALS))
    parser.add_argument("--macro", nargs="*", default=[],
                        help="cell names or patterns whose outlines the fill keeps clear on the layers that they draw")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    rules = kit_rules()
    names = kit_layers()

    LAYOUT = db.Layout()
    LAYOUT.read(args.gds)
    top = LAYOUT.cell(args.top)
    if top is None:
        sys.exit(f"fill: no cell {args.top} in {args.gds}")
    dbu = LAYOUT.dbu
    die, blockages = def_outline(args.def_file, dbu)

    def index(name):
        return LAYOUT.find_layer(*names[name]) if name in names else None

    def units(value):
        return round(value / dbu)

    # Macros and the layers that each draws
    macros = {}
    for instance in top.each_inst():
        cell = instance.cell
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.macro):
            macros.setdefault(cell.cell_index(), []).append(instance.bbox())

    # Per-layer rules and keep-outs
    layers = {}
    for name in args.layers:
        if name not in METALS:
            sys.exit(f"fill: no fill rules for layer {name}")
        table = METALS[name]
        prefix = table["fill"]
        minimum, maximum = (rule(rules, f"{table['density']}.{key}") / 100.0 for key in table["global"])
        drawn = [index(f"{name}.drawing"), index(f"{name}.pin")]

        blocked = blockages.get(name, db.Region()).dup()
        for cell_index, boxes in macros.items():
            drawn_here = [layer_index for layer_index in drawn if layer_index is not None]
            if any(not LAYOUT.cell(cell_index).bbox_per_layer(layer_index).empty() for layer_index in drawn_here):
                blocked += db.Region(boxes)

        metal_space = units(rule(rules, f"{prefix}.c"))
        trans_space = units(rule(rules, f"{prefix}.d"))
        fill_space = units(rule(rules, f"{prefix}.b"))
        cell = units(rule(rules, f"{prefix}.{table['max_width']}"))
        pitch = cell + fill_space
        layers[name] = {
            "metal": drawn,
            "filler": [index(f"{name}.filler")],
            "trans": [index("TRANS.drawing")],
            "nofill": [index(f"{name}.nofill"), index(f"{name}.slit"), index("NoMetFiller.drawing")],
            "blocked": blocked,
            "metal_space": metal_space,
            "trans_space": trans_space,
            "fill_space": fill_space,
            "min_width": units(rule(rules, f"{prefix}.{table['min_width']}")),
            "cell": cell,
            "tile": pitch * max(1, round(units(TILE_UM) / pitch)),
            "halo": max(metal_space, trans_space, fill_space) + units(1.0),
            "minimum": minimum,
            "maximum": maximum,
            "target": (minimum + maximum) / 2.0,
            "domain": db.Region(die).sized(-metal_space) - blocked,
        }

    # Area figures of the top's own shapes come with the fill of each tile,
    # and those of each macro cell are measured once and counted for every
    # instance.
    measured = {name: layer["metal"] + layer["filler"] for name, layer in layers.items()}
    for name in FRONT:
        measured[name] = [index(f"{name}.{purpose}") for purpose in ("drawing", "filler", "mask")]
    measured = {name: [entry for entry in indexes if entry is not None] for name, indexes in measured.items()}
    copies = {top.cell_index(): 1}
    for cell_index, boxes in macros.items():
        copies[cell_index] = len(boxes)
    JOB = {"top": top.cell_index(), "layers": layers, "measured": measured, "macros": list(macros),
           "copies": copies, "area_tile": units(TILE_UM)}

    tasks = []
    for name, layer in layers.items():
        for x in range(die.left, die.right, layer["tile"]):
            for y in range(die.bottom, die.top, layer["tile"]):
                tasks.append(("fill", name, x, y))
    for cell_index in copies:
        outline = die if cell_index == top.cell_index() else LAYOUT.cell(cell_index).bbox()
        for name in measured:
            if cell_index == top.cell_index() and name in layers:
                continue
            for x in range(outline.left, outline.right, JOB["area_tile"]):
                for y in range(outline.bottom, outline.top, JOB["area_tile"]):
                    tasks.append(("measure", name, cell_index, x, y))
    print(f"fill: {args.top}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, "
          f"{len(tasks)} tiles on {len(layers)} layers, {args.threads} processes")

    context = multiprocessing.get_context("fork")
    with context.Pool(args.threads) as pool:
        results = pool.map(fill_tile, tasks, chunksize=4)

    # Fill shapes into the top cell
    figures = {name: [0, 0] for name in measured}
    for name, pieces, before, added in results:
        if pieces:
            target = top.shapes(LAYOUT.layer(*names[f"{name}.filler"]))
            for corners in pieces:
                target.insert(db.Box(*corners))
        figures[name][0] += before
        figures[name][1] += added
    LAYOUT.write(args.out)

    # Densities over the die. The front-end layers get no fill here and are
    # given as drawn.
    die_area = die.area()
    print(f"fill: {'layer':<10} {'before %':>9} {'fill %':>8} {'after %':>8} {'min %':>6} {'max %':>6}")
    outside = []
    for name, (before, added) in figures.items():
        if name in layers:
            minimum, maximum = layers[name]["minimum"], layers[name]["maximum"]
        else:
            low, high = FRONT[name]
            minimum = rule(rules, low) / 100.0
            maximum = rule(rules, high) / 100.0 if high else 1.0
        after = (before + added) / die_area
        if not minimum <= after <= maximum:
            outside.append(name)
        print(f"fill: {name:<10} {100 * before / die_area:9.2f} {100 * added / die_area:8.2f} {100 * after:8.2f} "
              f"{100 * minimum:6.2f} {100 * maximum:6.2f}")

    print(f"fill: {args.out} written in {time.time() - start:.0f} s")
    if outside:
        print(f"fill: outside the kit's global density range over the die: {' '.join(outside)}")


if __name__ == "__main__":
    main()
