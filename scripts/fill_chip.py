#!/usr/bin/env python3
# ============================================================================
# fill_chip.py
# Activ and GatPoly fill around the chip's cells, with densities
# ============================================================================

import argparse
import sys

import klayout.db as db

from metal_fill import fill_metal

# Layers, as layer and datatype
ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
GATPOLY = (5, 0)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
KEEP_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (46, 21), (26, 0), (28, 0)]

# The fill cell: an Activ square and a GatPoly bar, sized and spaced by the
# filler rules within the cell and across its edges (AFil.a and AFil.b,
# GFil.a to GFil.c). The rules keep each kind of fill off the other's drawn
# shapes, not off its fill. Sizes in um.
FILL_WIDTH = 5.0
FILL_HEIGHT = 6.9
ACTIV_BOX = (0.0, 0.0, 4.0, 4.0)
GATPOLY_BOX = (0.0, 4.0, 4.2, 6.1)

# Metal fill that the kit's filler has placed, which Activ fill may lie under
METAL_FILL = "_FILL_CELL"

# The SRAMs draw nothing above Metal4 and the kit's filler leaves them
# alone, so Metal5 over them is filled here, between the macro grid's straps
SRAM_PREFIX = "RM_IHPSG13_"
SRAM_FILL_LAYERS = ["Metal5"]


# Every cell outline, and any top-level device shape, keeps fill this far
# away (AFil.i, the widest of the spacing rules)
KEEP_OUT = 1.5
# Fill keeps this far inside the seal ring
SEAL_MARGIN = 2.0


def layer_area(layout, cell, layer, cache):
    """Merged area of a layer in a cell and its children, in um2, per cell."""
    key = (cell.cell_index(), layer)
    if key not in cache:
        region = db.Region(cell.begin_shapes_rec(layer))
        region.merge()
        cache[key] = region.area() * layout.dbu * layout.dbu
    return cache[key]


def density(layout, top, spec):
    """Area of a layer over the die: the top's own shapes plus each child
    cell's merged area times its instances (cells do not overlap)."""
    layer = layout.find_layer(*spec)
    if layer is None:
        return 0.0
    cache = {}
    total = 0.0
    own = db.Region(top.shapes(layer))
    own.merge()
    total += own.area() * layout.dbu * layout.dbu
    for inst in top.each_inst():
        if inst.cell.name.endswith(METAL_FILL):
            continue
        total += layer_area(layout, inst.cell, layer, cache) * inst.size()
    die = top.dbbox()
    return total / (die.width() * die.height())


def fill_cell(layout):
    cell = layout.create_cell("chip_fill_activ_gatpoly")
    for spec, box in ((ACTIV_FILL, ACTIV_BOX), (GATPOLY_FILL, GATPOLY_BOX)):
        cell.shapes(layout.layer(*spec)).insert(db.DBox(*box))
    return cell


def main():
    parser = argparse.ArgumentParser(description="Activ and GatPoly fill of the chip")
    parser.add_argument("gds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu

    # Fill area: inside the seal ring, off every cell and top-level device
    seal = db.Region(top.shapes(layout.find_layer(*EDGE_SEAL)))
    seal.merge()
    if seal.is_empty():
        sys.exit("fill: no seal ring in the top cell")
    frame = seal.holes().sized(-int(SEAL_MARGIN / dbu))
    keep = db.Region()
    for inst in top.each_inst():
        if not inst.cell.name.endswith(METAL_FILL):
            keep.insert(inst.bbox())
    for spec in KEEP_LAYERS:
        layer = layout.find_layer(*spec)
        if layer is not None:
            keep.insert(top.shapes(layer))
    keep.merge()
    area = frame - keep.sized(int(KEEP_OUT / dbu))

    before = {name: density(layout, top, spec) for name, spec in (("Activ", ACTIV), ("GatPoly", GATPOLY))}

    cell = fill_cell(layout)
    box = db.Box(0, 0, int(FILL_WIDTH / dbu), int(FILL_HEIGHT / dbu))
    top.fill_region(area, cell.cell_index(), box, db.Point(0, 0))

    # Fill shapes count with their drawn layers
    count = sum(inst.size() for inst in top.each_inst() if inst.cell_index == cell.cell_index())
    fill_area = count * ACTIV_BOX[2] * ACTIV_BOX[3]
    poly_area = count * (GATPOLY_BOX[2] - GATPOLY_BOX[0]) * (GATPOLY_BOX[3] - GATPOLY_BOX[1])
    die = top.dbbox()
    die_area = die.width() * die.height()
    print(f"fill: {count} fill cells over {area.area() * dbu * dbu / 1e6:.3f} mm2")

    srams = db.Region()
    for inst in top.each_inst():
        if inst.cell.name.startswith(SRAM_PREFIX):
            srams.insert(inst.bbox())
    srams.merge()
    for name in SRAM_FILL_LAYERS:
        squares = sum(fill_metal(layout, top, name, db.Region(polygon)) for polygon in srams.each())
        print(f"fill: {squares} {name} fill shapes over {srams.count()} SRAMs")
    print(f"fill: Activ {100 * before['Activ']:.1f}% -> "
          f"{100 * (before['Activ'] + fill_area / die_area):.1f}%, GatPoly "
          f"{100 * before['GatPoly']:.1f}% -> {100 * (before['GatPoly'] + poly_area / die_area):.1f}%")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)


if __name__ == "__main__":
    main()
