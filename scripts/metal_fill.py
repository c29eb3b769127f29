#!/usr/bin/env python3
# ============================================================================
# metal_fill.py
# Metal fill squares in a given area, with coverage
# ============================================================================

import argparse
import sys

import klayout.db as db

# Drawn layer and filler datatype of each metal
METALS = {
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Metal3": (30, 0),
    "Metal4": (50, 0),
    "Metal5": (67, 0),
}
FILLER_DATATYPE = 22
NO_FILL_DATATYPE = 23

# Squares, then bars and small squares in the gaps that those leave, within
# the filler width limits (MFil.a1, MFil.a2). Fill keeps 0.42 um from other
# fill and from drawn metal of its layer, at MFil.b and MFil.c.
FILL_SIZES = ((4.0, 4.0), (2.0, 2.0), (1.0, 4.0), (4.0, 1.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0))
FILL_SPACE = 0.42
METAL_KEEP_OUT = 0.42

# Device recognition layer, which fill keeps 1 um from (MFil.d)
TRANS = (26, 0)


def merged(layout, cell, spec, box=None):
    layer = layout.find_layer(*spec)
    if layer is None:
        return db.Region()
    shapes = cell.begin_shapes_rec(layer) if box is None else cell.begin_shapes_rec_touching(layer, box)
    region = db.Region(shapes)
    region.merge()
    return region


def coverage(layout, cell, name, area):
    """Drawn metal and fill of a layer over an area, as a fraction."""
    drawn, datatype = METALS[name]
    total = merged(layout, cell, (drawn, datatype)) + merged(layout, cell, (drawn, FILLER_DATATYPE))
    total.merge()
    return (total & area).area() / area.area() if area.area() else 0.0


def placements(cell):
    return sum(parent.inst().size() for parent in cell.each_parent_inst())


def fill_metal(layout, top, name, area):
    """Fills a layer within area, off its drawn shapes, fill and no-fill
    marks; returns the number of squares placed."""
    dbu = layout.dbu
    drawn, datatype = METALS[name]
    box = area.bbox().enlarged(int(2.0 / dbu), int(2.0 / dbu))
    keep = merged(layout, top, (drawn, datatype), box).sized(int(METAL_KEEP_OUT / dbu))
    keep += merged(layout, top, (drawn, FILLER_DATATYPE), box).sized(int(FILL_SPACE / dbu))
    keep += merged(layout, top, (drawn, NO_FILL_DATATYPE), box)
    keep += merged(layout, top, TRANS, box).sized(int(1.0 / dbu))
    keep.merge()
    free = area - keep

    count = 0
    space = int(FILL_SPACE / dbu)
    for width, height in FILL_SIZES:
        across, up = int(width / dbu), int(height / dbu)
        cell_name = f"{top.name}_{name}_fill_{width:g}x{height:g}"
        cell = layout.cell(cell_name)
        if cell is None:
            cell = layout.create_cell(cell_name)
            cell.shapes(layout.layer(drawn, FILLER_DATATYPE)).insert(
                db.Box(space // 2, space // 2, space // 2 + across, space // 2 + up))
        placed = placements(cell)
        leftover = db.Region()
        top.fill_region(free, cell.cell_index(), db.Box(0, 0, across + space, up + space),
                        None, leftover, db.Vector(0, 0), None)
        free = leftover
        count += placements(cell) - placed
    return count


def main():
    parser = argparse.ArgumentParser(description="Metal fill of a block's GDS")
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", nargs="+", required=True, choices=sorted(METALS))
    parser.add_argument("--edge", type=float, default=2.0,
                        help="fill keeps this far inside the block's outline, in um")
    parser.add_argument("--min-coverage", type=float, default=0.0,
                        help="fail if a layer stays under this fraction of the outline")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    outline = db.Region(top.bbox())
    area = outline.sized(-int(args.edge / dbu))

    status = 0
    for name in args.layers:
        before = coverage(layout, top, name, outline)
        count = fill_metal(layout, top, name, area)
        after = coverage(layout, top, name, outline)
        print(f"metal fill: {name} {100 * before:.1f}% -> {100 * after:.1f}%, {count} squares")
        if after < args.min_coverage:
            print(f"metal fill: {name} stays under {100 * args.min_coverage:.0f}%")
            status = 1

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    return status


if __name__ == "__main__":
    sys.exit(main())
