#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_targets.py
# Floorplan and scan targets of the placed levels
# ----------------------------------------------------------------------------

"""Hold placed levels to the specification's floorplan and scan targets.

Each argument is the record that flow/report.tcl writes after placement
(build/LEVEL/targets.json). Every target is printed with its figure, and the
script exits with 1 if any target is missed or can't be judged.

The tile's utilization is its cell area over the area of its rows. The
top's is its cells and SRAMs over its own area, which is the core less the
notch and the four tiles, so keep-outs, plain channels and the spine count
as the top's area and the SRAMs as its cells. The flow records the same
figure, which must agree, and the top's reading over its rows is printed
beside it.
"""

import json
import sys

# Specification targets
UTILIZATION = {"jizera_tile": 58.0, "jizera_sme": 52.0}
UTILIZATION_TOLERANCE = 2.0
HALO_PIN_UM = 40.0
HALO_SIDE_UM = 20.0
CHANNEL_MAX_UM = 40.0
CHAIN_MAX_FLOPS = 1000
CHAINS = {"jizera_tile": {"clk": 6}, "jizera_sme": {"clk": 7, "cfg_clk": 1}}
SIGNAL_TOP_LAYER = "Metal5"
SUPPLY_LAYERS = {"jizera_tile": "Metal5", "jizera_sme": "TopMetal1"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
HIT_PIN_REACH_UM = 600.0
EPSILON = 0.01


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, design, name, passed, detail):
        word = "PASS" if passed else "FAIL"
        print(f"{word}  {design:<12} {name:<24} {detail}")
        if not passed:
            self.failures += 1


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def contains(outer, inner):
    return (outer[0] <= inner[0] + EPSILON and outer[1] <= inner[1] + EPSILON
            and outer[2] >= inner[2] - EPSILON and outer[3] >= inner[3] - EPSILON)


def union_area(boxes):
    """Area of a union of rectangles, by coordinate compression."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def own_area(record):
    """Core less the notch and the tiles, from the core's bounding box."""
    core = record["core"]
    cut = [notch_of(record)] + [m["box"] for m in record["macros"] if m["master"] == "jizera_tile"]
    clipped = [[max(b[0], core[0]), max(b[1], core[1]), min(b[2], core[2]), min(b[3], core[3])]
               for b in cut if b and overlap(b, core) > 0]
    return (core[2] - core[0]) * (core[3] - core[1]) - union_area(clipped)


def check_utilization(report, record):
    design = record["design"]
    rows = record["row_area_um2"]
    cells = record["cell_area_um2"]
    target = UTILIZATION[design]
    if design == "jizera_tile":
        figure = 100.0 * cells / rows
        report.item(design, "utilization", abs(figure - target) <= UTILIZATION_TOLERANCE,
                    f"{figure:.1f}% of {rows:.0f} um2 of rows, target {target:.0f}%")
        return
    if notch_of(record) is None:
        raise KeyError("no notch obstruction in the record")
    tiles = sum(m["area_um2"] for m in record["macros"] if m["master"] == "jizera_tile")
    srams = record["macro_area_um2"] - tiles
    own = own_area(record)
    figure = 100.0 * (cells + srams) / own
    report.item(design, "utilization", abs(figure - target) <= UTILIZATION_TOLERANCE,
                f"{figure:.1f}% of {own:.0f} um2 of own area with {srams:.0f} um2 of SRAM counted, "
                f"target {target:.0f}%")
    recorded = record["utilization_own_pct"]
    report.item(design, "utilization in record", abs(recorded - figure) < 0.05,
                f"{recorded:.2f}% recorded by the flow, {figure:.2f}% here")
    print(f"      {design:<12} {'':<24} {100.0 * cells / rows:.1f}% of {rows:.0f} um2 of rows without the SRAMs")


def halo_of(record, macro):
    """Keep-out on each side (left, bottom, right, top), from the blockage around the macro."""
    box = macro["box"]
    die = record["die"]
    found = [b["box"] for b in record["blockages"] if contains(b["box"], box)]
    if not found:
        return None
    blockage = min(found, key=lambda b: (b[2] - b[0]) * (b[3] - b[1]))
    sides = [box[0] - blockage[0], box[1] - blockage[1], blockage[2] - box[2], blockage[3] - box[3]]
    at_edge = [box[0] - die[0] < EPSILON, box[1] - die[1] < EPSILON,
               die[2] - box[2] < EPSILON, die[3] - box[3] < EPSILON]
    edge_limited = [blockage[0] - die[0] < EPSILON, blockage[1] - die[1] < EPSILON,
                    die[2] - blockage[2] < EPSILON, die[3] - blockage[3] < EPSILON]
    return sides, [a or b for a, b in zip(at_edge, edge_limited)]


def check_macros(report, record):
    design = record["design"]
    srams = [m for m in record["macros"] if m["master"].startswith("RM_")]
    tiles = [m for m in record["macros"] if m["master"] == "jizera_tile"]
    rows = record["rows"]
    for macro in srams:
        name = macro["name"]
        orient = macro["orientation"]
        report.item(design, f"orientation {name}", orient in ("R0", "MX"),
                    f"{orient}, pins on the {'top' if orient == 'MX' else 'bottom'} edge")
        halo = halo_of(record, macro)
        if halo is None:
            report.item(design, f"keep-out {name}", False, "no blockage covers the macro")
            continue
        sides, at_edge = halo
        pin_side = 3 if orient == "MX" else 1
        needed = [HALO_PIN_UM if side == pin_side else HALO_SIDE_UM for side in range(4)]
        short = [i for i in range(4) if sides[i] < needed[i] - EPSILON and not at_edge[i]]
        report.item(design, f"keep-out {name}", not short,
                    "halo " + " ".join(f"{value:.0f}" for value in sides) + " um (left bottom right top)")
        # The pin edge looks onto rows just beyond its halo.
        box = macro["box"]
        if pin_side == 1:
            band = [box[0], box[1] - sides[1] - 10.0, box[2], box[1] - sides[1]]
        else:
            band = [box[0], box[3] + sides[3], box[2], box[3] + sides[3] + 10.0]
        facing = union_area([[max(r[0], band[0]), max(r[1], band[1]), min(r[2], band[2]), min(r[3], band[3])]
                             for r in rows if overlap(r, band) > 0])
        share = facing / ((band[2] - band[0]) * 10.0)
        report.item(design, f"pin channel {name}", share >= 0.5, f"{100 * share:.0f}% of the pin edge faces rows")

    # Soft blockages admit repair buffers, so only hard ones must stay clear.
    hard = [b for b in record["blockages"] if not b.get("soft", False)]
    if hard:
        intruders = sum(b["cells"] for b in hard)
        report.item(design, "keep-outs clear", intruders == 0,
                    f"{intruders} cells in {len(hard)} keep-outs and channels")

    for first in srams:
        for second in srams:
            if first["name"] < second["name"] and overlap(first["box"], second["box"]) > 0:
                report.item(design, "macro overlap", False, f"{first['name']} overlaps {second['name']}")

    if tiles:
        tiles = sorted(tiles, key=lambda m: m["box"][0])
        order = [m["name"] for m in tiles]
        report.item(design, "tile order", order == sorted(order), " ".join(order))
        report.item(design, "tile orientation", all(m["orientation"] == "R0" for m in tiles),
                    " ".join(m["orientation"] for m in tiles))
        report.item(design, "tile row", len({round(m["box"][1], 2) for m in tiles}) == 1,
                    f"bottom edges at {sorted({round(m['box'][1], 2) for m in tiles})}")
        gaps = [b["box"][0] - a["box"][2] for a, b in zip(tiles, tiles[1:])]
        report.item(design, "tile channels", all(0 <= gap <= CHANNEL_MAX_UM + EPSILON for gap in gaps),
                    " ".join(f"{gap:.2f}" for gap in gaps) + f" um, at most {CHANNEL_MAX_UM:.0f}")
        notch = notch_of(record)
        if notch:
            report.item(design, "tile past the notch", tiles[-1]["box"][0] >= notch[0] - EPSILON,
                        f"{tiles[-1]['name']} starts at x {tiles[-1]['box'][0]:.1f}, the notch at {notch[0]:.1f}")


def notch_of(record):
    boxes = [o["box"] for o in record["obstructions"] if o["layer"] == "Metal1"]
    return max(boxes, key=lambda b: (b[2] - b[0]) * (b[3] - b[1])) if boxes else None


def pin_side(record, pin):
    die = record["die"]
    box = pin["box"]
    if abs(box[3] - die[3]) < EPSILON:
        return "top"
    if abs(box[1] - die[1]) < EPSILON:
        return "bottom"
    if abs(box[0] - die[0]) < EPSILON:
        return "left"
    if abs(box[2] - die[2]) < EPSILON:
        return "right"
    notch = notch_of(record)
    if notch:
        corner_distance = abs(box[0] - notch[0]) + abs(box[1] - notch[1])
        on_floor = abs(box[3] - notch[1]) < EPSILON and notch[0] - EPSILON <= box[0] <= notch[2]
        on_wall = abs(box[2] - notch[0]) < EPSILON and notch[1] - EPSILON <= box[1] <= notch[3]
        if (on_floor or on_wall) and corner_distance <= HIT_PIN_REACH_UM:
            return "notch"
    return "inside"


def check_pins(report, record):
    design = record["design"]
    pins = [p for p in record["pins"] if p["name"] not in ("VDD", "VSS")]
    if design == "jizera_tile":
        wanted = {"*": "top"}
    else:
        tiles = [m for m in record["macros"] if m["master"] == "jizera_tile"]
        strip = min(m["box"][0] for m in tiles)
        wanted = {"hit": "notch", "result": "bottom", "*": "left"}
    misplaced = []
    for pin in pins:
        key = next((prefix for prefix in wanted if prefix != "*" and pin["name"].startswith(prefix)), "*")
        side = pin_side(record, pin)
        if side != wanted[key]:
            misplaced.append(f"{pin['name']} on {side}")
        elif key == "result" and pin["box"][2] > strip + EPSILON:
            misplaced.append(f"{pin['name']} outside the left strip")
    report.item(design, "pin sides", not misplaced and bool(pins),
                f"{len(pins)} pins" + ("" if not misplaced else ", misplaced: " + ", ".join(misplaced[:6])))
    high = [p["name"] for p in pins if LAYERS.index(p["layer"]) > LAYERS.index(SIGNAL_TOP_LAYER)]
    report.item(design, "pin layers", not high, f"signal pins up to {SIGNAL_TOP_LAYER}" + (f", above: {high[:4]}" if high else ""))


def check_scan(report, record):
    design = record["design"]
    chains = record["scan_chains"]
    counts = {}
    for chain in chains:
        counts[chain["domain"]] = counts.get(chain["domain"], 0) + 1
        name = chain["scan_in"]
        problems = []
        if chain["flops"] > CHAIN_MAX_FLOPS:
            problems.append(f"over {CHAIN_MAX_FLOPS} flops")
        if chain["clocks"] != [chain["domain"]]:
            problems.append(f"clocks {chain['clocks']}")
        if chain["branches"] or not chain["reaches_out"]:
            problems.append("does not end on its scan output")
        if chain["ends_on_pair"]:
            problems.append("ends on a synchronizer's first stage")
        if chain["ends_on_input"]:
            problems.append("ends on a flop that loads an input port")
        report.item(design, f"chain {name}", not problems and chain["flops"] > 0,
                    f"{chain['flops']} flops on {chain['domain']}" + ("" if not problems else ", " + ", ".join(problems)))
    report.item(design, "chain count", counts == CHAINS[design], f"{counts}, wanted {CHAINS[design]}")
    chained = sum(chain["flops"] for chain in chains)
    report.item(design, "every flop on a chain", chained == record["scan_flops"],
                f"{chained} of {record['scan_flops']} scan flops")


def check_layers(report, record):
    design = record["design"]
    settings = record["settings"]
    report.item(design, "signal layers", settings.get("max_route_layer") == SIGNAL_TOP_LAYER,
                f"{settings.get('min_route_layer')} to {settings.get('max_route_layer')}")
    supply = record["supply_layers"]
    top = SUPPLY_LAYERS[design]
    highest = max(supply, key=LAYERS.index) if supply else None
    report.item(design, "supply layers", highest == top and settings.get("grid_pin_layer") == top,
                f"{' '.join(sorted(supply, key=LAYERS.index))}, pins on {settings.get('grid_pin_layer')}")


def check_settings(report, record):
    design = record["design"]
    settings = record["settings"]
    if "halo_pin" in settings:
        report.item(design, "halo settings",
                    float(settings["halo_pin"]) == HALO_PIN_UM and float(settings["halo_side"]) == HALO_SIDE_UM,
                    f"{settings['halo_pin']} um on pin edges, {settings['halo_side']} um elsewhere")
        report.item(design, "channel setting", float(settings["channel_width"]) <= CHANNEL_MAX_UM,
                    f"{settings['channel_width']} um")
    report.item(design, "chain limit setting", int(settings["scan_max_length"]) <= CHAIN_MAX_FLOPS,
                f"{settings['scan_max_length']} flops")


def main():
    if len(sys.argv) < 2:
        print("usage: check_targets.py TARGETS.json ...", file=sys.stderr)
        return 2
    report = Report()
    for path in sys.argv[1:]:
        try:
            with open(path) as handle:
                record = json.load(handle)
            design = record["design"]
            if design not in UTILIZATION:
                raise KeyError(f"unknown design {design}")
            for check in (check_utilization, check_macros, check_pins, check_scan, check_layers, check_settings):
                check(report, record)
        except (OSError, KeyError, ValueError, TypeError, IndexError) as error:
            report.item(path, "record", False, f"cannot be judged: {error!r}")
    print(f"check_targets: {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
