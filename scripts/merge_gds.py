import os
import re
import sys

import pya

# in_def, design_name, tech_file, in_files, allow_empty and out_file come from klayout's -rd options.
errors = 0
for path in in_files.split():
    if not os.path.isfile(path):
        print(f"ERROR no GDS file {path}")
        errors += 1
if errors:
    sys.exit(errors)

# DEF
tech = pya.Technology()
tech.load(tech_file)
layout = pya.Layout()
layout.read(in_def, tech.load_layout_options)
top = layout.cell(design_name)

# The DEF reader draws each master from its LEF. Those drawings are removed and the cells marked as not yet
# defined, so that the first GDS file that defines a cell fills it and a later copy of the same cell is
# skipped. A standard cell that the top and the partitions share is then drawn once, not once a file.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# CELLS AND PARTITIONS
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in in_files.split():
    print(f"reading {path}")
    layout.read(path, merge)

# CELLS WITHOUT LAYOUT
allowed = re.compile(allow_empty)
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"no layout for {cell.name}, kept as an empty cell")
        else:
            print(f"ERROR no layout for {cell.name} in any GDS file")
            errors += 1
    cell.ghost_cell = False

# OUTPUT
# Only the top and the cells below it are written, which leaves out the unused cells of the libraries.
written = pya.Layout()
written.dbu = layout.dbu
written.create_cell(design_name).copy_tree(top)
written.write(out_file)
print(f"wrote {out_file} with {written.cells()} cells")
sys.exit(errors)
