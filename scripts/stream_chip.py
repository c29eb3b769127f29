#!/usr/bin/env python3
# ============================================================================
# stream_chip.py
# Chip GDS from the routed DEF and the cells' layouts
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def read_def(path, lefs, layer_map):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    # The reader takes relative paths from the DEF's folder
    config.map_file = os.path.abspath(layer_map)
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.read_lef_with_def = False
    config.dbu = 0.001
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Chip GDS from the routed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--seal", help="seal ring GDS, flattened into the top cell")
    parser.add_argument("--abstract", action="append", default=[],
                        help="a cell with no layout yet, kept as its LEF abstract")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_file, args.lef, args.map)
    top = layout.top_cell()
    children = {layout.cell(index).name: index for index in top.each_child_cell()}

    # Each placed cell takes its layout in place of the LEF view
    replaced = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        for name, index in children.items():
            if name in replaced or name in args.abstract:
                continue
            cell = source.cell(name)
            if cell is None:
                continue
            target = layout.cell(index)
            target.clear()
            target.copy_tree(cell)
            replaced.add(name)

    # Every placed macro of the LEF files needs a layout; the rest are the
    # routing's vias
    macros = lef_macros(args.lef)
    unlaid = sorted(name for name in children
                    if name in macros and name not in replaced and name not in args.abstract)
    if unlaid:
        sys.exit("stream: no layout for " + ", ".join(unlaid))
    for name in args.abstract:
        if name in children:
            print(f"stream: {name} stays a LEF abstract, with no layout")

    # The seal ring's shapes go into the top cell itself
    if args.seal:
        seal = db.Layout()
        seal.read(args.seal)
        seal_top = seal.top_cell()
        seal_top.flatten(True)
        for index in seal.layer_indexes():
            target = layout.layer(seal.get_info(index))
            top.shapes(target).insert(seal_top.shapes(index))

    # Cells that the GDS files brought and the chip does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.out, options)
    print(f"stream: {args.out}, top cell {top.name}, {len(replaced)} cells laid, "
          f"die {top.dbbox()}")


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


if __name__ == "__main__":
    main()
