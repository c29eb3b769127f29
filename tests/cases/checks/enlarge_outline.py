#!/usr/bin/env python3
# ============================================================================
# enlarge_outline.py
# Floorplan copy with a core outline of more area
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Floorplan copy with a larger core")
    parser.add_argument("layout", help="floorplan DEF")
    parser.add_argument("output")
    parser.add_argument("--area-factor", type=float, default=1.10)
    parser.add_argument("--site", default="CoreSite")
    parser.add_argument("--site-width", type=float, default=0.48)
    parser.add_argument("--row-height", type=float, default=3.78)
    args = parser.parse_args()

    text = Path(args.layout).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, flags=re.M).group(1))
    rows = [(int(x), int(y), int(count), int(step))
            for site, x, y, count, step in re.findall(
                r"^ROW\s+\S+\s+(\S+)\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0",
                text, flags=re.M)
            if site == args.site]
    if not rows:
        sys.exit(f"enlarge_outline: no rows of {args.site} in {args.layout}")

    # Both sides grow by the square root of the factor, from the lower left
    left = min(x for x, _, _, _ in rows)
    bottom = min(y for _, y, _, _ in rows)
    width = max(x + count * step for x, _, count, step in rows) - left
    height = max(y for _, y, _, _ in rows) + round(args.row_height * units) - bottom
    scale = math.sqrt(args.area_factor)
    sites = math.ceil(width * scale / (args.site_width * units))
    count = math.ceil(height * scale / (args.row_height * units))
    pitch = round(args.row_height * units)
    die = 2 * max(left + sites * round(args.site_width * units), bottom + count * pitch)

    lines = [line for line in text.splitlines()[:8]
             if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS)\b", line)]
    lines.append(f"DIEAREA ( 0 0 ) ( {die} {die} ) ;")
    for index in range(count):
        orientation = "FS" if index % 2 == 0 else "N"
        lines.append(f"ROW ROW_{index} {args.site} {left} {bottom + index * pitch} {orientation} "
                     f"DO {sites} BY 1 STEP {round(args.site_width * units)} 0 ;")
    lines.append("END DESIGN")
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"enlarge_outline: core {width / units:.2f} x {height / units:.2f} um to "
          f"{sites * args.site_width:.2f} x {count * args.row_height:.2f} um")


if __name__ == "__main__":
    main()
