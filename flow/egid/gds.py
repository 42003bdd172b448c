# egid GDS merge

# Run as: klayout -zz -r flow/egid/gds.py -rd tech=LYT -rd lefs="TECH CELLS BLOCKS"
#   -rd layout_def=DEF -rd cells="GDS ..." -rd blocks="GDS ..." -rd empty="PATTERN ..."
#   -rd top=NAME -rd out=GDS

import fnmatch
import os
import sys

import klayout.db as db

# Read the layout with the platform's layer map, cells and blocks left
# empty. The reader takes a relative LEF path from the DEF's folder, and
# makes an empty block of no size where it finds no LEF, so every path is
# made absolute.
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(layout_def, options)
print(f"gds: read {len(list(layout.each_cell()))} cells from the DEF")

# Fill the empty cells from the kit's cell layouts, then from the hardened
# blocks' own GDS. A block's GDS carries the kit's cells too, so a cell that
# is read again replaces the earlier one rather than adding its shapes twice.
reading = db.LoadLayoutOptions()
reading.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells.split() + blocks.split():
    layout.read(path, reading)
    print(f"gds: read {path}")
design = layout.cell(top)
if design is None:
    sys.exit(f"gds: no top cell {top}")

# Drop the library cells the design does not place, then stop on any placed
# cell that is still empty, unless it is a macro that has no layout.
used = set(design.called_cells()) | {design.cell_index()}
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()
allowed = empty.split()
left_empty = sorted(layout.cell(index).name for index in used
                    if index != design.cell_index() and layout.cell(index).is_empty())
missing = [name for name in left_empty if not any(fnmatch.fnmatch(name, pattern) for pattern in allowed)]
if missing:
    sys.exit(f"gds: {len(missing)} placed cells have no layout: {' '.join(missing[:10])}")
if left_empty:
    print(f"gds: {len(left_empty)} macros without a layout stay empty: {' '.join(left_empty)}")

layout.write(out)
print(f"gds: wrote {out} with {len(used)} cells, top {top}")
