#!/usr/bin/env python3
# ============================================================================
# floorplan_chip.py
# Chip outline and macro plan from the netlists
# ============================================================================

import argparse
import json
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# Pad ring depth from the die edge: seal-ring keep-out, bond pad, I/O cell
SEAL_OFFSET = 70.0
BOND_PAD    = 70.0
IO_LENGTH   = 180.0

# ----------------------------------------------------------------------------
# Floorplan rules
# ----------------------------------------------------------------------------
#
# The banks stand in two rows of four, flush with the west and east core
# edges, so the three channels between them share what the banks leave of the
# width (94 um on a 1.95 mm core, at least 80 um). The north row is R0 and
# the south row MX, so both pin edges face the band between them. A strip of
# 40 um along each pin edge stays free of macros and holds that bank's port
# registers and its hold buffers. The result RAM sits on the north core edge
# and the estimate RAM on the south one, centred and with their pins turned
# towards the rows, and the channels between them and the rows are equal and
# at least 60 um deep, so that both RAMs get a band of logic at their pins.
# The band between the strips takes the rest of the height. It must hold two
# lanes above each other on each side with 10 um around every lane, so its
# height sets the tallest lane the core can take. The west lanes are R0 and
# the east ones MY, so their pin edges face the crossbar in the middle of the
# band. The channels between banks, and their mouths beside the strips,
# keep placed cells out, since the strips' wires and those that run up the
# channels cross there. A column of 160 um at the west end holds ingress,
# with its sample-clock registers fenced beside the sample pads, and the same column
# at the east end holds timebase and status beside their pads. Reset control
# stands in the middle of the band, beside the clock tap, so that its reset
# tree reaches every corner of the core within half a cycle.
#
BANK_CHANNEL_MIN   = 80.0
PIN_STRIP          = 40.0
RAM_CHANNEL_MIN    = 60.0
LANE_HALO          = 10.0
END_COLUMN         = 160.0
SAMPLE_FENCE_WIDTH = 140.0
RESET_BOX          = (120.0, 60.0)

# Gap between the core and the inner edge of the pad ring, for the core ring
# and the pad wiring
RING_GAP = 60.0


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
                macro = None
    return sizes


def netlist_instances(path, module=None):
    """Cell and instance name of each instance in a flat netlist module."""
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[#(;](.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        sys.exit(f"error: no module in {path}")
    body = None
    for name, content in modules:
        if module is None or name == module:
            body = content
    if body is None:
        sys.exit(f"error: no module {module} in {path}")
    found = []
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                         statement, flags=re.S)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "reg",
                                             "assign", "logic", "supply0", "supply1"):
            found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def snap(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Every register becomes a scan flop right after the floorplan, so the
# starting utilization counts each flop at the scan flop's area
SCAN_FLOP = "sg13g2_sdfrbp_1"
PLAIN_FLOP = re.compile(r"sg13g2_dfrbpq?_\d+$")


def cell_area(instances, areas, skip):
    total = 0.0
    unknown = set()
    for cell, _ in instances:
        if skip(cell):
            continue
        if PLAIN_FLOP.match(cell):
            cell = SCAN_FLOP
        if cell not in areas:
            unknown.add(cell)
            continue
        total += areas[cell]
    return total, unknown


def outline(args):
    areas = liberty_areas(args.lib)
    sizes = lef_sizes(args.lef)
    chip = netlist_instances(args.netlist, args.top)

    def not_core_cell(cell):
        return cell in sizes and not cell.startswith("sg13g2_") or cell.startswith("sg13g2_IOPad") \
            or cell == args.lane_cell

    chip_cells, unknown = cell_area(chip, areas, not_core_cell)
    if unknown:
        sys.exit("error: no Liberty area for " + ", ".join(sorted(unknown)))
    sram_area = 0.0
    for cell, _ in chip:
        if cell.startswith("RM_IHPSG13"):
            width, height = sizes[cell]
            sram_area += width * height
    lanes = sum(1 for cell, _ in chip if cell == args.lane_cell)

    if args.lane_netlist:
        lane, unknown = cell_area(netlist_instances(args.lane_netlist, args.lane_cell), areas,
                                  lambda cell: cell.startswith("RM_IHPSG13"))
        if unknown:
            sys.exit("error: no Liberty area for " + ", ".join(sorted(unknown)))
    elif args.lane_cell_area is not None:
        lane = args.lane_cell_area
    else:
        sys.exit("error: give the lane netlist or its cell area")

    logic = chip_cells + lanes * lane + sram_area
    core = math.sqrt(logic / args.utilization)
    # A common multiple of the site width and the row height keeps the core square
    square_step = math.lcm(round(SITE_WIDTH * 1000), round(ROW_HEIGHT * 1000)) / 1000
    core_width = snap_up(core, square_step)
    core_height = core_width
    ring = SEAL_OFFSET + BOND_PAD + IO_LENGTH + RING_GAP
    die = snap_up(max(core_width, core_height) + 2 * ring, 1.0)
    figures = {
        "chip_cell_area_um2": round(chip_cells, 1),
        "lane_cell_area_um2": round(lane, 1),
        "lanes": lanes,
        "sram_area_um2": round(sram_area, 1),
        "utilization": args.utilization,
        "core_width_um": core_width,
        "core_height_um": core_height,
        "die_um": die,
    }
    for name, value in figures.items():
        print(f"{name:22s} {value}")
    if args.json:
        Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")


# ----------------------------------------------------------------------------
# Macro plan
# ----------------------------------------------------------------------------

def plan(args):
    sizes = lef_sizes(args.lef)
    chip = netlist_instances(args.netlist, args.top)
    die = args.die
    core_width, core_height = args.core_width, args.core_height
    x0 = snap((die - core_width) / 2, SITE_WIDTH)
    y0 = snap((die - core_height) / 2, ROW_HEIGHT)

    def find(pattern):
        names = [(cell, name) for cell, name in chip if re.fullmatch(pattern, name)]
        if len(names) != 1:
            sys.exit(f"error: {len(names)} instances match {pattern}")
        return names[0]

    separator = r"[./]"
    banks = [find(rf"u_core{separator}u_bank{b}{separator}u_mem") for b in range(8)]
    estimate = find(rf"u_core{separator}u_est_ram{separator}u_mem")
    result = find(rf"u_core{separator}u_res_ram{separator}u_mem")
    lanes = [find(rf"u_core{separator}u_lane{k}") for k in range(4)]

    bank_width, bank_height = sizes[banks[0][0]]
    est_width, est_height = sizes[estimate[0]]
    res_width, res_height = sizes[result[0]]
    lane_width, lane_height = sizes[lanes[0][0]]

    problems = []
    channel = (core_width - 4 * bank_width) / 3
    if channel < BANK_CHANNEL_MIN:
        problems.append(f"bank channel {channel:.1f} um under {BANK_CHANNEL_MIN}")
    spare = core_height - res_height - est_height - 2 * bank_height - 2 * PIN_STRIP
    band_needed = 2 * lane_height + 4 * LANE_HALO
    ram_channel = (spare - band_needed) / 2
    if ram_channel < RAM_CHANNEL_MIN:
        ram_channel = RAM_CHANNEL_MIN
        problems.append(f"band {spare - 2 * RAM_CHANNEL_MIN:.1f} um under the {band_needed:.1f} um "
                        f"that two lanes of {lane_height} um need")
    centre_width = core_width - 2 * (END_COLUMN + lane_width)
    if centre_width < 200:
        problems.append(f"only {centre_width:.1f} um between the lanes")

    placements = []
    regions = []
    blockages = []

    def place(instance, x, y, orientation):
        placements.append((instance[1], round(x0 + snap(x, SITE_WIDTH), 3), round(y0 + snap(y, 0.01), 3),
                           orientation))

    north_y = snap(core_height - res_height - ram_channel - bank_height, ROW_HEIGHT)
    south_y = snap_up(est_height + ram_channel, ROW_HEIGHT)
    bank_x = [snap(k * (bank_width + channel), SITE_WIDTH) for k in range(3)]
    bank_x.append(snap(core_width - bank_width, SITE_WIDTH))
    for k in range(4):
        place(banks[k], bank_x[k], north_y, "R0")
        place(banks[4 + k], bank_x[k], south_y, "MX")
        regions.append((f"port{k}", (bank_x[k], north_y - PIN_STRIP, bank_x[k] + bank_width, north_y),
                        rf"u_core[./]u_xbar[./]u_port{k}[./].*"))
        regions.append((f"port{4 + k}", (bank_x[k], south_y + bank_height, bank_x[k] + bank_width,
                                         south_y + bank_height + PIN_STRIP),
                        rf"u_core[./]u_xbar[./]u_port{4 + k}[./].*"))
    for k in range(3):
        left = bank_x[k] + bank_width
        right = bank_x[k + 1]
        blockages.append((left, north_y - PIN_STRIP, right, north_y + bank_height))
        blockages.append((left, south_y, right, south_y + bank_height + PIN_STRIP))

    place(result, (core_width - res_width) / 2, core_height - res_height, "R0")
    place(estimate, (core_width - est_width) / 2, 0.0, "MX")

    band_bottom = south_y + bank_height + PIN_STRIP
    band_top = north_y - PIN_STRIP
    upper_y = snap(band_top - LANE_HALO - lane_height, ROW_HEIGHT)
    lower_y = snap_up(band_bottom + LANE_HALO, ROW_HEIGHT)
    place(lanes[0], END_COLUMN, upper_y, "R0")
    place(lanes[1], END_COLUMN, lower_y, "R0")
    place(lanes[2], core_width - END_COLUMN - lane_width, upper_y, "MY")
    place(lanes[3], core_width - END_COLUMN - lane_width, lower_y, "MY")

    fence_middle = (band_bottom + band_top) / 2
    reset_width, reset_height = RESET_BOX
    reset_x = core_width / 2 - reset_width / 2
    reset_y = fence_middle - reset_height / 2
    regions.append(("reset", (reset_x, reset_y, reset_x + reset_width, reset_y + reset_height),
                    r"u_core[./]u_reset_ctrl[./].*"))

    figures = {
        "die_um": die,
        "core_origin_um": [x0, y0],
        "core_um": [core_width, core_height],
        "bank_channel_um": round(channel, 2),
        "ram_channel_um": round(ram_channel, 2),
        "band_um": round(band_top - band_bottom, 2),
        "lane_um": [lane_width, lane_height],
        "centre_width_um": round(centre_width, 2),
    }
    for name, value in figures.items():
        print(f"{name:18s} {value}")
    for problem in problems:
        print("problem: " + problem)

    def box(corners):
        return " ".join(f"{x0 + corners[i]:.3f}" if i % 2 == 0 else f"{y0 + corners[i]:.3f}"
                        for i in range(4))

    lines = ["# written by scripts/floorplan_chip.py plan", ""]
    lines.append(f"set chip_core {{{x0} {y0} {x0 + core_width:.3f} {y0 + core_height:.3f}}}")
    lines.append("")
    for name, x, y, orientation in placements:
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {orientation} -exact")
    lines.append("")
    for name, corners, pattern in regions:
        lines.append(f"chip_region {name} INCLUSIVE {{{box(corners)}}} {{{pattern}}}")
    lines.append(f"chip_sample_fence {x0:.3f} {x0 + SAMPLE_FENCE_WIDTH:.3f} {y0 + fence_middle:.3f}")
    lines.append("")
    for corners in blockages:
        lines.append(f"create_blockage -region {{{box(corners)}}} -soft")
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    if problems and not args.allow_problems:
        sys.exit(1)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Chip outline and macro plan")
    commands = parser.add_subparsers(dest="command", required=True)

    size = commands.add_parser("outline", help="core and die size from the netlists")
    size.add_argument("--netlist", required=True)
    size.add_argument("--top", default="swell_demod")
    size.add_argument("--lib", action="append", required=True)
    size.add_argument("--lef", action="append", required=True)
    size.add_argument("--lane-cell", default="swell_lane")
    size.add_argument("--lane-netlist")
    size.add_argument("--lane-cell-area", type=float)
    size.add_argument("--utilization", type=float, default=0.53)
    size.add_argument("--json")
    size.set_defaults(run=outline)

    layout = commands.add_parser("plan", help="macro places and regions for the floorplan")
    layout.add_argument("--netlist", required=True)
    layout.add_argument("--top", default="swell_demod")
    layout.add_argument("--lef", action="append", required=True)
    layout.add_argument("--die", type=float, required=True)
    layout.add_argument("--core-width", type=float, required=True)
    layout.add_argument("--core-height", type=float, required=True)
    layout.add_argument("--tcl", required=True)
    layout.add_argument("--allow-problems", action="store_true")
    layout.set_defaults(run=plan)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
