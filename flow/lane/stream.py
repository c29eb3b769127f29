# ============================================================================
# stream.py
# Routed DEF and the kit's cell layouts merged into one GDS
# ============================================================================

# klayout -zz -r flow/lane/stream.py -rd def_file=DEF -rd lefs="TECH CELLS"
#   -rd cells_gds=GDS -rd map=MAP -rd out=GDS
import sys

import klayout.db as db

cells = db.Layout()
cells.read(cells_gds)

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.paths_relative_to_cwd = True
lefdef.read_lef_with_def = False
lefdef.lef_files = lefs.split()
lefdef.map_file = map

# Cells come from the kit's layouts, never from their LEF abstracts
lefdef.macro_resolution_mode = 2
lefdef.macro_layouts = [cells]

layout = db.Layout()
layout.read(def_file, options)

# Every placed cell must have found its layout
top = layout.top_cell()
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty()})
if empty:
    sys.exit(f"stream: cells without a layout: {' '.join(empty)}")

layout.write(out)
print(f"stream: {top.name} to {out}, {top.child_instances()} instances")
