#!/usr/bin/env python3
# ============================================================================
# recommended_rules.py
# Runs scripts/recommended.drc on a GDS, and writes its bad case
# ============================================================================
"""The kit's recommended rule on wide TopMetal2 lines (TM2.bR), alone.

    recommended_rules.py check --gds GDS --top CELL --out DIR
    recommended_rules.py probe --out PROBE.gds

'check' runs KLayout on scripts/recommended.drc and prints each marker's
rule and centre. It fails (exit 1) on any marker, and stops (exit 2) on a
KLayout exit other than 0, an error in its log, or a report that is missing,
unreadable or lacks the rule's category.

'probe' writes a bad case of four pairs of TopMetal2 lines. One pair breaks
the rule: 10 um lines 3 um apart over 100 um. Three keep it: 10 um lines
5 um apart over 100 um, 10 um lines 3 um apart over 40 um, and 4 um lines
3 um apart over 100 um. The check must find exactly two markers on the
first, one seen from each line, and none on the others.
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "recommended.drc")
RULES = ["TM2.bR"]
TOPMETAL2 = (134, 0)
NUMBER = r"-?\d+(?:\.\d+)?"


def fail(message):
    print(f"recommended_rules: FAIL: {message}")
    sys.exit(2)


def centre(value):
    """Centre of the box around every point of a marker's value, in um."""
    points = re.findall(rf"({NUMBER}),({NUMBER})", value or "")
    if not points:
        return None
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_report(path):
    """Return {category: [marker centres]} from a KLayout marker database."""
    if not os.path.isfile(path):
        fail(f"KLayout wrote no report at {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        fail(f"report {path} is unreadable: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"report {path} has no category or item list")
    found = {}
    for category in categories.iter("category"):
        name = category.findtext("name")
        if name:
            found[name.strip("'")] = []
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        if name not in found:
            fail(f"report {path} has an item of the unknown category {name!r}")
        values = item.find("values")
        text = values.findtext("value") if values is not None else None
        found[name].append(centre(text))
    return found


def check(args):
    os.makedirs(args.out, exist_ok=True)
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    report = os.path.join(args.out, "recommended.lyrdb")
    log = os.path.join(args.out, "recommended.log")
    if os.path.exists(report):
        os.remove(report)
    start = time.time()
    command = ["klayout", "-b", "-r", DECK, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"top_cell={args.top}", "-rd", f"report={os.path.abspath(report)}"]
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    minutes = (time.time() - start) / 60
    if status != 0:
        fail(f"KLayout exited with {status} after {minutes:.1f} min (log {log})")
    with open(log) as handle:
        errors = [line.strip() for line in handle if "ERROR" in line]
    if errors:
        fail(f"KLayout logged {len(errors)} errors, the first: {errors[0]}")
    found = read_report(report)
    missing = [rule for rule in RULES if rule not in found]
    if missing:
        fail(f"report {report} lacks the rules {', '.join(missing)}")
    total = 0
    for rule in sorted(found):
        markers = found[rule]
        total += len(markers)
        if markers:
            places = ", ".join("?" if point is None else f"({point[0]:.2f}, {point[1]:.2f})"
                               for point in markers[:10])
            more = f" and {len(markers) - 10} more" if len(markers) > 10 else ""
            print(f"recommended_rules: {rule}: {len(markers)} marker(s) at {places}{more}")
    verdict = "FAIL" if total else "PASS"
    print(f"recommended_rules: {verdict} {args.top}: {total} marker(s) in {len(found)} rule(s), "
          f"{minutes:.1f} min")
    sys.exit(1 if total else 0)


def probe(args):
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("recommended_probe")
    layer = layout.layer(*TOPMETAL2)

    def line(x0, y0, x1, y1):
        top.shapes(layer).insert(db.Box(round(x0 / layout.dbu), round(y0 / layout.dbu),
                                        round(x1 / layout.dbu), round(y1 / layout.dbu)))

    # (line width, space, parallel run), each pair 100 um above the last; the
    # upper line is shifted so that the two overlap by the run alone
    pairs = [(10.0, 3.0, 100.0), (10.0, 5.0, 100.0), (10.0, 3.0, 40.0), (4.0, 3.0, 100.0)]
    for index, (width, space, run) in enumerate(pairs):
        y = 100.0 * index
        line(0.0, y, 100.0, y + width)
        shift = 100.0 - run
        line(shift, y + width + space, shift + 100.0, y + 2 * width + space)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    layout.write(args.out)
    print(f"recommended_rules: wrote the probe {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("check")
    run.add_argument("--gds", required=True)
    run.add_argument("--top", required=True)
    run.add_argument("--out", required=True)
    bad = commands.add_parser("probe")
    bad.add_argument("--out", required=True)
    args = parser.parse_args()
    (check if args.command == "check" else probe)(args)


if __name__ == "__main__":
    main()
