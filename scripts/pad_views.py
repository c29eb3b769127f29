#!/usr/bin/env python3
# ============================================================================
# pad_views.py
# Run-time copy of the kit's pad LEF with whole corner rails
# ============================================================================

import argparse
import re
import sys

CORNER = "sg13g2_Corner"
LAYER = "TopMetal1"


def corner_ports(lines):
    """Supply pins of the corner cell, each with its edge ports on LAYER as
    (x0, y0, x1, y1), and the line on which each pin ends."""
    pins = {}
    in_corner = False
    pin = None
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", CORNER]:
            in_corner = True
        elif in_corner and words[:2] == ["END", CORNER]:
            break
        elif in_corner and words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"rects": [], "end": None}
        elif in_corner and pin and words[:2] == ["END", pin]:
            pins[pin]["end"] = index
            pin = None
        elif in_corner and pin and words[0] == "LAYER":
            layer = words[1]
        elif in_corner and pin and words[0] == "RECT" and layer == LAYER:
            pins[pin]["rects"].append(tuple(float(value) for value in words[1:5]))
    return pins


def main():
    parser = argparse.ArgumentParser(description="Pad LEF with the corner's rails drawn whole")
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--size", type=float, default=180.0, help="the corner cell's side, um")
    args = parser.parse_args()

    with open(args.lef) as source:
        lines = source.read().splitlines()
    pins = corner_ports(lines)
    if not pins:
        sys.exit(f"pad_views: no {CORNER} in {args.lef}")

    # The corner's rails turn inside its layout from one edge to the other.
    # Each band whose port on the east edge spans the same range as a port on
    # the north edge gets the two legs of its L, which the layout draws on
    # every metal, so that the view joins the pad ring's sides.
    edge = args.size - 2.0
    inserts = {}
    for pin, found in pins.items():
        east = {(y0, y1) for x0, y0, x1, y1 in found["rects"] if x0 >= edge}
        north = {(x0, x1) for x0, y0, x1, y1 in found["rects"] if y0 >= edge}
        legs = []
        for low, high in sorted(east & north):
            legs.append(f"        RECT {low:.3f} {low:.3f} {args.size:.3f} {high:.3f} ;")
            legs.append(f"        RECT {low:.3f} {low:.3f} {high:.3f} {args.size:.3f} ;")
        if legs:
            inserts[found["end"]] = ["    PORT", f"      LAYER {LAYER} ;", *legs, "    END"]
            print(f"pad_views: {CORNER} {pin}: {len(legs) // 2} rails joined on {LAYER}")

    out = []
    for index, line in enumerate(lines):
        if index in inserts:
            out.extend(inserts[index])
        out.append(line)
    if not any(re.match(r"\s*END\s+LIBRARY", line) for line in out):
        out.append("END LIBRARY")
    with open(args.out, "w") as target:
        target.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
