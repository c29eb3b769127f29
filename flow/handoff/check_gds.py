#!/usr/bin/env python3
# ============================================================================
# check_gds.py
# Hand-off GDS against the layout that sign-off judged
# ============================================================================

import argparse
import collections
import fnmatch
import hashlib
import json
import sys
from pathlib import Path

import klayout.db as db

# Fill shapes of the kit's filler and of the chip's own fill, by layer
FILL_LAYERS = {"Activ": (1, 22), "GatPoly": (5, 22), "Metal1": (8, 22), "Metal2": (10, 22),
               "Metal3": (30, 22), "Metal4": (50, 22), "Metal5": (67, 22),
               "TopMetal1": (126, 22), "TopMetal2": (134, 22)}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def components(def_file):
    """Instance count of each master in the DEF's COMPONENTS."""
    counts = collections.Counter()
    inside = False
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                counts[line.split()[2]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="hand-off GDS")
    parser.add_argument("--final", required=True, help="the flow's final GDS")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--seal", required=True, help="seal ring GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="masters to count, glob patterns")
    args = parser.parse_args()

    failures = []

    # Identity
    digest = sha256(args.gds)
    if digest != sha256(args.final):
        failures.append(f"differs from {args.final}")
    report = json.loads(Path(args.report).read_text())
    judged = report.get("inputs", {}).get(args.final)
    if judged != digest:
        failures.append(f"is not the GDS that {args.report} judged")

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {tops}, not {args.top}")
        print(f"gds: FAIL {'; '.join(failures)}")
        sys.exit(1)
    top = layout.top_cell()

    # Lanes, pads and macros, one for each component of the DEF
    placed = collections.Counter(instance.cell.name for instance in top.each_inst())
    expected = components(args.def_file)
    counted = []
    for pattern in args.macros:
        names = sorted({name for name in expected if fnmatch.fnmatchcase(name, pattern)})
        if not names:
            failures.append(f"the DEF has no master {pattern}")
        for name in names:
            if placed[name] != expected[name]:
                failures.append(f"{placed[name]} instances of {name}, the DEF has {expected[name]}")
            counted.append(f"{expected[name]} {name}")

    # Seal ring, flattened into the top cell
    seal = db.Layout()
    seal.read(args.seal)
    seal.top_cell().flatten(True)
    for index in seal.layer_indexes():
        info = seal.get_info(index)
        target = layout.find_layer(info)
        ring = db.Region(seal.top_cell().shapes(index))
        present = db.Region(top.shapes(target)) if target is not None else db.Region()
        if not (ring - present).is_empty():
            failures.append(f"the seal ring's {info} shapes are missing")

    # Fill
    fill = []
    for name, (layer, datatype) in FILL_LAYERS.items():
        index = layout.find_layer(layer, datatype)
        shapes = 0
        if index is not None:
            shapes = sum(1 for _ in top.begin_shapes_rec(index).each())
        if not shapes:
            failures.append(f"no fill on {name}")
        fill.append(f"{name} {shapes}")

    if failures:
        for failure in failures:
            print(f"gds: FAIL {failure}")
        sys.exit(1)
    print(f"gds: the GDS that sign-off judged ({report.get('verdict', 'unknown')}), top {args.top}")
    print(f"gds: placed {', '.join(counted)}")
    print(f"gds: seal ring on {len(seal.layer_indexes())} layers; fill shapes {', '.join(fill)}")


if __name__ == "__main__":
    main()
