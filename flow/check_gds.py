import sys

import pya

# variables from klayout -rd: gds, top
# klayout ends with 0 on sys.exit with a message, so a fault is printed and the exit is 1
layout = pya.Layout()
layout.read(gds)
names = sorted(cell.name for cell in layout.top_cells())
if names != [top]:
    print(f"views: {gds} has top cells {' '.join(names) or 'none'}, not {top}")
    sys.exit(1)

empty = [layout.cell(index).name for index in layout.top_cell().called_cells() if layout.cell(index).is_empty()]
if empty:
    print(f"views: {gds} has cells without a layout: {' '.join(sorted(empty)[:20])}")
    sys.exit(1)
print(f"views: {gds} has the one top cell {top}, over {len(list(layout.top_cell().called_cells()))} cells")
