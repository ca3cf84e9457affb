# release 2.1: the 1,100 MHz grade's tile with its power recovered runs the grade's steps with these
# changes
source flow/kiosk_tile_1100.tcl

# floorplan
# the grade's: die, core, rows and pins of the released floorplan

# power grid
# as in the grade

# scan
# as in the grade

# placement
# as in the grade

# clock tree
# as in the grade; the pin registers that idle between broadcasts and read-outs sit behind gates of
# their own in the register-transfer code

# threshold swap
# as in the grade

# routing
# as in the grade
