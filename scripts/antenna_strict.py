#!/usr/bin/env python3
"""Antenna check of a GDS that counts a diode or a driver only from the
metal that joins it.

The kit's antenna deck counts a net as protected on every layer once a
diode or a driver's diffusion joins it on any layer, and then holds it to
the ratio with a protection diode. This check runs a run-time copy of that
deck in which each layer's ratio drops to zero only where a diffusion of
more than 0.16 um2 joins the gate's net through that layer or those below
it, and every cumulative ratio is held to the limit without a protection
diode (the deck's Ant.b, 200). It reads the whole layout, the metal and the
gates inside the tiles and SRAMs included, which the level's own antenna
check does not see.

    antenna_strict.py --gds FILE --top CELL --out DIR [--threads N]
        makes DIR/strict.drc from the kit's deck, runs KLayout on the GDS
        and judges DIR/antenna.lyrdb
    antenna_strict.py --judge LYRDB
        judges a report that KLayout wrote

Every marker is a failure; the report lists each with its rule, cell and
place. A deck that can't be made, a KLayout run that fails and a report that
can't be read fail too.
"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The run-time copy's changes, each of which must match in the kit's deck:
# (pattern, replacement, what it does)
CHANGES = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0",
     "the net-wide diode flag is never set, so every ratio is held to Ant.b"),
    (r"\{ var =>", '{ "d" => diode, var =>',
     "each layer's ratio sees the diffusion joined so far"),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})",
     "a layer's ratio is zero where such a diffusion joins the net"),
]


# The deck's name of the cumulative ratio that each Ant.b rule judges
RATIO_NAMES = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def fail(message):
    print("antenna_strict: FAIL, " + message)
    sys.exit(1)


def make_deck(out_dir):
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    deck_dir = os.path.join(pdk_root, DECK_DIR)
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail("no antenna deck at " + source)
    with open(source) as handle:
        text = handle.read()
    for pattern, replacement, purpose in CHANGES:
        text, count = re.subn(pattern, lambda match, r=replacement: r, text)
        if count == 0:
            fail("the kit's deck has no '%s' (%s)" % (pattern, purpose))
    text, count = re.subn(r"^ *script_dir = .*$", lambda match: "  script_dir = '%s'" % deck_dir, text,
                          flags=re.MULTILINE)
    if count != 1:
        fail("the kit's deck sets script_dir %d times, not once" % count)
    deck = os.path.join(out_dir, "strict.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


def judge(report):
    """Returns the markers of a KLayout report: [(rule, cell, place)]."""
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("report %s can't be read (%s)" % (report, error))
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        fail("report %s has no categories or items section" % report)
    rules = [category.findtext("name") for category in root.find("categories")]
    if not any(rule and rule.startswith("Ant.b_") for rule in rules):
        fail("report %s has no Ant.b category: the deck did not run its metal rules" % report)
    markers = []
    for item in root.find("items"):
        rule = (item.findtext("category") or "").strip("'")
        cell = (item.findtext("cell") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        place = values[0] if values else ""
        if len(place) > 120:
            place = place[:117] + "..."
        # The cumulative ratio that the rule judged, where the marker has it
        ratio = None
        step = RATIO_NAMES.get(rule.split("_", 1)[-1]) if rule.startswith("Ant.b_") else None
        for value in values:
            match = re.match(r"\[#(\w+)\] float: ([0-9.eE+-]+)", value)
            if match and match.group(1) == step:
                ratio = float(match.group(2))
        markers.append((rule, cell, "ratio %s, %s" % ("%.1f" % ratio if ratio is not None else "not given", place)))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--gds")
    parser.add_argument("--top")
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--judge", metavar="LYRDB")
    args = parser.parse_args()

    if args.judge:
        report = args.judge
    else:
        if not (args.gds and args.top and args.out):
            parser.error("--gds, --top and --out, or --judge")
        if not os.path.isfile(args.gds):
            fail("no layout " + args.gds)
        # KLayout reads a relative report path from the layout's folder
        args.gds = os.path.abspath(args.gds)
        args.out = os.path.abspath(args.out)
        os.makedirs(args.out, exist_ok=True)
        deck = make_deck(args.out)
        report = os.path.join(args.out, "antenna.lyrdb")
        if os.path.exists(report):
            os.remove(report)
        command = [args.klayout, "-b", "-r", deck, "-rd", "input=" + args.gds, "-rd", "topcell=" + args.top,
                   "-rd", "report=" + report, "-rd", "threads=%d" % args.threads]
        with open(os.path.join(args.out, "klayout.log"), "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            fail("KLayout exited with %d, see %s" % (result.returncode, os.path.join(args.out, "klayout.log")))
        if not os.path.isfile(report):
            fail("KLayout wrote no report " + report)

    markers = judge(report)
    counts = {}
    for rule, cell, place in markers:
        counts[rule] = counts.get(rule, 0) + 1
        print("marker  %-16s %-24s %s" % (rule, cell, place))
    if markers:
        summary = ", ".join("%s %d" % (rule, count) for rule, count in sorted(counts.items()))
        fail("%d antenna markers in %s (%s)" % (len(markers), report, summary))
    print("antenna_strict: PASS, 0 markers in " + report)


if __name__ == "__main__":
    main()
