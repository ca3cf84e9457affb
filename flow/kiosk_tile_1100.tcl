# the 1,100 MHz grade runs the tile's own steps with these changes
set level kiosk_tile
source flow/kiosk_tile.tcl

# floorplan
# die, core, rows and pins are the released floorplan's, not sized from the netlist

# power grid
# as released

# scan
# as released

# placement
# as released

# clock tree
# as released

# threshold swap
# Cells of paths short of the margin go to SLVT, within a budget far under the 25% bar, and hold
# is then mended with RVT cells alone. Flat timing read the tile's min-sum paths up to 12 ps worse
# than the tile alone, so the margin covers that.
set SWAP_SETUP_MARGIN 20
set SWAP_BUDGET 12
set SWAP_FLAVOUR SL
set HOLD_FLAVOUR R

# routing
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend FILL_CELLS ${cell}_ASAP7_75t_SL
}
