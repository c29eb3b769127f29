#!/usr/bin/env python3
# ============================================================================
# utilization.py
# Starting utilization of the chip core against its target
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

# Exit codes: 1 for a fault in the design, 2 for a check that could not run
FAULT = 1
BROKEN = 2

KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam"}


def fail(message, code=BROKEN):
    print(f"utilization: {message}", file=sys.stderr)
    sys.exit(code)


def read(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    return Path(path).read_text(errors="replace")


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in read(path).splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def cell_counts(path, module):
    """How many instances of each cell the module holds."""
    text = re.sub(r"//[^\n]*", "", read(path))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    bodies = dict(re.findall(r"\bmodule\s+\\?(\S+?)\s*[#(;](.*?)\bendmodule\b", text, flags=re.S))
    if module not in bodies:
        fail(f"no module {module} in {path}")
    counts = Counter()
    for statement in bodies[module].split(";")[1:]:
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                         statement, flags=re.S)
        if match and match.group(1) not in KEYWORDS:
            counts[match.group(1)] += 1
    return counts


def core_outline(path):
    """Core box from the placement rows of the floorplan, in um."""
    text = read(path)
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M)
    if not match:
        fail(f"{path} gives no distance units")
    units = int(match.group(1))
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
            r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, flags=re.M):
        boxes.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x or 0),
                      int(step_y or 0)))
    if not boxes:
        fail(f"{path} has no rows")
    return boxes, units


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Starting utilization of the chip core")
    parser.add_argument("--netlist", required=True, help="synthesized chip netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block-netlist", required=True, help="synthesized netlist of the hard block")
    parser.add_argument("--block", required=True, help="module name of the hard block")
    parser.add_argument("--lib", action="append", required=True, help="Liberty with cell areas")
    parser.add_argument("--outside", action="append", default=[],
                        help="cells outside the core, such as pads (glob)")
    parser.add_argument("--macro", action="append", default=[],
                        help="cells counted as macros (glob)")
    parser.add_argument("--def", dest="layout", required=True, help="floorplan DEF")
    parser.add_argument("--site", default="CoreSite")
    parser.add_argument("--row-height", type=float, required=True, help="height of a site row, um")
    parser.add_argument("--target", type=float, required=True, help="percent")
    parser.add_argument("--tolerance", type=float, required=True, help="percentage points")
    args = parser.parse_args()

    areas = liberty_areas(args.lib)

    # Registers count at the scan flop's area, since scan flops replace them
    # right after the floorplan
    plain_flop = re.compile(r"sg13g2_dfrbpq?_\d+$")

    def area_of(counts, skip):
        total = 0.0
        unknown = []
        for cell, count in counts.items():
            if skip(cell):
                continue
            if plain_flop.match(cell):
                cell = "sg13g2_sdfrbp_1"
            if cell not in areas:
                unknown.append(cell)
                continue
            total += areas[cell] * count
        if unknown:
            fail("no Liberty area for " + ", ".join(sorted(unknown)))
        return total

    def matches(cell, patterns):
        return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)

    # Netlists
    chip = cell_counts(args.netlist, args.top)
    blocks = chip.get(args.block, 0)
    if not blocks:
        fail(f"{args.top} holds no {args.block}")
    standard = area_of(chip, lambda cell: cell == args.block or matches(cell, args.outside + args.macro))
    macros = area_of(chip, lambda cell: not matches(cell, args.macro))
    block = area_of(cell_counts(args.block_netlist, args.block), lambda cell: matches(cell, args.outside))
    used = standard + blocks * block + macros

    # Core
    rows, units = core_outline(args.layout)
    rows = [row for row in rows if row[0] == args.site]
    if not rows:
        fail(f"{args.layout} has no rows of {args.site}")
    left = min(row[1] for row in rows) / units
    bottom = min(row[2] for row in rows) / units
    right = max(row[1] + row[3] * row[5] for row in rows) / units
    top = max(row[2] / units + args.row_height + (row[4] - 1) * row[6] / units for row in rows)
    width = right - left
    height = top - bottom
    core = width * height
    utilization = 100.0 * used / core

    figures = [
        ("chip standard cells", f"{standard:12.1f} um2"),
        (f"{args.block} cells", f"{block:12.1f} um2 x {blocks}"),
        ("macros", f"{macros:12.1f} um2"),
        ("sum", f"{used:12.1f} um2"),
        ("core", f"{width:.2f} x {height:.2f} um = {core:.1f} um2"),
    ]
    for name, value in figures:
        print(f"utilization: {name:22s} {value}")
    within = abs(utilization - args.target) <= args.tolerance
    print(f"utilization: {'PASS' if within else 'FAIL'}: {utilization:.2f}% against "
          f"{args.target:g}% +- {args.tolerance:g}")
    if not within:
        sys.exit(FAULT)


if __name__ == "__main__":
    main()
