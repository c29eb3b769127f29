#!/usr/bin/env python3
# ============================================================================
# metal_coverage.py
# Metal coverage of a GDS in sliding windows
# ============================================================================

import argparse
import sys

import klayout.db as db

from metal_fill import FILLER_DATATYPE, METALS


def main():
    parser = argparse.ArgumentParser(description="Metal and filler coverage per window")
    parser.add_argument("gds")
    parser.add_argument("--layers", nargs="+", default=sorted(METALS), choices=sorted(METALS))
    parser.add_argument("--window", type=float, default=800.0, help="window side, um")
    parser.add_argument("--step", type=float, default=400.0, help="window step, um")
    parser.add_argument("--min", type=float, default=0.25, help="least coverage of a window")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.bbox()
    window = int(args.window / dbu)
    step = int(args.step / dbu)

    # Tiles of one window step, summed into windows; every tile is merged
    # once on its own, on several threads
    tiles_x = -(-die.width() // step)
    tiles_y = -(-die.height() // step)
    per_window = window // step

    status = 0
    for name in args.layers:
        drawn, datatype = METALS[name]
        areas = {}

        class Receiver(db.TileOutputReceiver):
            def put(self, ix, iy, tile, obj, dbu_, clip):
                areas[(ix, iy)] = obj

        processor = db.TilingProcessor()
        processor.tile_size(args.step, args.step)
        processor.tile_origin(die.left * dbu, die.bottom * dbu)
        processor.tiles(tiles_x, tiles_y)
        processor.threads = args.threads
        for label, spec in (("drawn", (drawn, datatype)), ("fill", (drawn, FILLER_DATATYPE))):
            layer = layout.find_layer(*spec)
            if layer is None:
                layer = layout.layer(*spec)
            processor.input(label, top.begin_shapes_rec(layer))
        processor.output("area", Receiver())
        processor.queue("_output(area, ((drawn + fill) & _tile).merged.area)")
        processor.execute(f"coverage of {name}")

        worst = None
        low = []
        for ix in range(max(1, tiles_x - per_window + 1)):
            for iy in range(max(1, tiles_y - per_window + 1)):
                covered = sum(areas.get((ix + i, iy + j), 0)
                              for i in range(per_window) for j in range(per_window))
                box = db.Box(die.left + ix * step, die.bottom + iy * step,
                             min(die.right, die.left + ix * step + window),
                             min(die.top, die.bottom + iy * step + window))
                fraction = covered / box.area()
                left, bottom = box.left * dbu, box.bottom * dbu
                if worst is None or fraction < worst[0]:
                    worst = (fraction, left, bottom)
                if fraction < args.min:
                    low.append(f"({left:.0f}, {bottom:.0f}) {100 * fraction:.1f}%")
        print(f"coverage: {name} least {100 * worst[0]:.1f}% at ({worst[1]:.0f}, {worst[2]:.0f}), "
              f"{len(low)} windows under {100 * args.min:.0f}%")
        for line in low:
            print(f"coverage:   {line}")
        if low:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
