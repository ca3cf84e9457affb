# release 2.1: the 1,100 MHz grade's top over the 2.1 tile runs the grade's steps with these changes
source flow/kiosk_top_1100.tcl

# floorplan
# the grade's: die, core, rows, tile slots, strips and pins of the released floorplan

# power grid
# as in the grade

# scan
# as in the grade

# placement
# as in the grade

# clock tree
# The grade's tree estimated the port registers' spread at 17.9 ps where the routes gave 33.0 ps
# against sign-off's 45.4 ps, a ratio near 1.9, so the estimate is held to 24 ps.
set PORT_SPREAD {core_clk slow 24}

# threshold swap
# as in the grade

# routing
# The routed stage's hold repair aims 2 ps above the 13 ps margin that the later steps hold it to:
# aimed at the margin itself it reached 13.0 ps by its estimate and 12.6 ps once routed and
# extracted, on the shift paths into the LLR store's scan inputs.
set ECO_HOLD_REPAIR_MARGIN 15
