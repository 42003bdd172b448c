# GDS merge

# Run as: klayout -zz -r flow/gds.py -rd tech=LYT -rd lefs="TECH CELLS"
#   -rd layout_def=DEF -rd cells="GDS ..." -rd top=NAME -rd out=GDS

import sys

import klayout.db as db

# read the layout with the platform's layer map, standard cells left empty
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(layout_def, options)
print(f"gds: read {len(list(layout.each_cell()))} cells from the DEF")

# fill the empty cells from the kit's cell layouts
for path in cells.split():
    layout.read(path)
design = layout.cell(top)
if design is None:
    sys.exit(f"gds: no top cell {top}")

# Drop the library cells the design does not place, then stop on any placed
# cell that is still empty.
used = set(design.called_cells()) | {design.cell_index()}
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()
empty = sorted(layout.cell(index).name for index in used
               if index != design.cell_index() and layout.cell(index).is_empty())
if empty:
    sys.exit(f"gds: {len(empty)} placed cells have no layout: {' '.join(empty[:10])}")

layout.write(out)
print(f"gds: wrote {out} with {len(used)} cells, top {top}")
