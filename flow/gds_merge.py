import re
import sys

import pya

# variables from klayout -rd: tech, def_file, lefs, cells (gds files, blocks first), top, out
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# LEF paths in the technology count from the DEF's folder, so every LEF is named by its full path
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"{def_file} has no cell {top}")
    sys.exit(1)

# the cells' abstracts give way to their layouts
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# an empty cell takes a layout's content, and a cell that has one already keeps it
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cells.split():
    layout.read(path, merge)

missing = []
for index in top_cell.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        missing.append(cell.name)
orphans = [cell.name for cell in layout.top_cells() if cell.cell_index() != top_cell.cell_index()]
for cell in layout.top_cells():
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

if missing:
    print(f"cells without a layout: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)
# no time stamps, so that a rebuild from the same database gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print(f"wrote {out}: {len(list(top_cell.called_cells()))} cells under {top}, {len(orphans)} unused layouts dropped")
