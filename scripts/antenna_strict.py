#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py
# Antenna check of a GDS in which only a diode on the net itself protects a gate
# ============================================================================
"""Antenna check that counts no driver as protection.

The kit's antenna deck takes any net with more than 0.16 um2 of diode as
protected, and that includes a driver's drain that only a higher metal joins
to the gate. The lanes' abstracts state no antenna areas, so a net across a
lane's edge can break the rule in the GDS while the router's check passes.
This check derives, at run time and outside the repository, a copy of the
kit's deck in which:

* the diode flag is always 0, so the rules with a diode (Ant.e, Ant.f) never
  stand in for those without one;
* each layer's cumulative ratio reads 0 only where the net itself has more
  than 0.16 um2 of diode at the level checked, and area/gate area elsewhere.

The check runs KLayout on the copy and fails on any marker, on a deck whose
text no longer holds the lines it edits, on a KLayout exit other than 0, and
on a report that is missing, unreadable or lacks a rule category.

    antenna_strict.py check --gds GDS --top CELL --out DIR [--threads N]
    antenna_strict.py probe --gds GDS --out PROBE.gds

'probe' writes a bad case from the kit's inverter in GDS: one inverter's
input on a 200 um2 Metal1 plate, which another inverter drives through
Metal2. The kit's deck passes it, since the driver's drain is a diode on the
net once Metal2 stands; this check must fail it at Metal1.
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# Each edit: (what it is for, pattern, replacement). Each pattern must match
# exactly once in the kit's deck.
EDITS = [
    ("the deck's own folder, so that its includes and rule values are found",
     re.compile(r"^\s*script_dir = File\.expand_path\(File\.dirname\(__FILE__\)\)\s*$", re.M),
     None),
    ("each layer's ratio measured with the net's own diode",
     re.compile(r"\{ var => eval\(layer\.to_s\) \},"),
     '{ "d" => diode, var => eval(layer.to_s) },'),
    ("the ratio read as 0 only with a diode on the net itself",
     re.compile(r"area\(#\{var\}\) / area\)"),
     "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
    ("no net taken as protected by a diode elsewhere",
     re.compile(r"area\(d\) > 0\.16 \? 1 : 0"),
     "0"),
]

# Rule categories that the report must hold, whatever it finds
RULES = ["Ant.a", "Ant.b_Metal1", "Ant.b_Metal5", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.g"]

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def fail(message):
    print(f"antenna_strict: FAIL: {message}")
    sys.exit(2)


def kit_deck():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    path = os.path.join(pdk, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks",
                        "antenna.drc")
    if not os.path.isfile(path):
        fail(f"no antenna deck at {path}")
    return path


def derive_deck(out_dir):
    source = kit_deck()
    with open(source) as handle:
        text = handle.read()
    folder = os.path.dirname(source)
    for purpose, pattern, replacement in EDITS:
        found = len(pattern.findall(text))
        if found != 1:
            fail(f"the kit's deck has {found} places for {purpose}, not 1")
        if replacement is None:
            replacement = f"  script_dir = '{folder}'"
        text = pattern.sub(lambda _: replacement, text)
    deck = os.path.join(out_dir, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


def read_report(path):
    """Return {category: item count} from a KLayout marker database."""
    if not os.path.isfile(path):
        fail(f"KLayout wrote no report at {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"report {path} is unreadable: {error}")
    counts = {}
    categories = root.find("categories")
    if categories is None:
        fail(f"report {path} has no categories")
    for category in categories.iter("category"):
        name = category.findtext("name")
        if name:
            counts[name.strip("'")] = 0
    items = root.find("items")
    if items is None:
        fail(f"report {path} has no item list")
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in counts:
            fail(f"report {path} has an item of the unknown category {name!r}")
        counts[name] += 1
    return counts


def check(args):
    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    deck = derive_deck(args.out)
    report = os.path.join(args.out, "antenna_strict.lyrdb")
    log = os.path.join(args.out, "antenna_strict.log")
    if os.path.exists(report):
        os.remove(report)
    start = time.time()
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.top}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}"]
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    if status != 0:
        fail(f"KLayout exited with {status} after {minutes:.1f} min (log {log})")
    with open(log) as handle:
        errors = [line.strip() for line in handle if "ERROR" in line]
    if errors:
        fail(f"KLayout logged {len(errors)} errors, the first: {errors[0]}")
    counts = read_report(report)
    missing = [rule for rule in RULES if rule not in counts]
    if missing:
        fail(f"report {report} lacks the rules {', '.join(missing)}")
    markers = {rule: count for rule, count in counts.items() if count}
    for rule, count in sorted(markers.items()):
        print(f"antenna_strict: {rule}: {count} markers")
    total = sum(markers.values())
    verdict = "FAIL" if total else "PASS"
    print(f"antenna_strict: {verdict} {args.top}: {total} markers in {len(counts)} rules "
          f"with only the net's own diodes counted, {minutes:.1f} min")
    sys.exit(1 if total else 0)


def probe(args):
    import klayout.db as db

    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    source = db.Layout()
    source.read(args.gds)
    inverter = source.cell("sg13g2_inv_1")
    if inverter is None:
        fail(f"{args.gds} holds no sg13g2_inv_1")
    layout = db.Layout()
    layout.dbu = source.dbu
    top = layout.create_cell("antenna_probe")
    cell = layout.create_cell("sg13g2_inv_1")
    cell.copy_tree(inverter)

    def um(value):
        return round(value / layout.dbu)

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.Box(um(x0), um(y0), um(x1), um(y1)))

    # The load: an inverter whose input pin (0.31 to 0.625, 1.52 to 1.85 um
    # in its view) takes a strap to a 20 x 10 um Metal1 plate
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    box(METAL1, -1.0, 1.6, 0.47, 1.8)
    box(METAL1, -21.0, -3.0, -1.0, 7.0)
    # The driver: a second inverter, whose output pin (0.855 to 1.085 um)
    # joins the plate on Metal2 only, so that the net has a diode from Metal2
    # up and none while Metal1 alone is etched
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(um(5.0), 0)))
    box(VIA1, -10.0, 1.5, -9.81, 1.69)
    box(VIA1, 5.875, 1.5, 6.065, 1.69)
    box(METAL2, -10.1, 1.45, 6.115, 1.74)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    print(f"antenna_strict: wrote the probe {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("check")
    run.add_argument("--gds", required=True)
    run.add_argument("--top", required=True)
    run.add_argument("--out", required=True)
    run.add_argument("--threads", type=int, default=4)
    bad = commands.add_parser("probe")
    bad.add_argument("--gds", required=True)
    bad.add_argument("--out", required=True)
    args = parser.parse_args()
    (check if args.command == "check" else probe)(args)


if __name__ == "__main__":
    main()
