# release 3.0: release 2.1's tile on a smaller outline runs the 2.1 steps with these changes
source flow/kiosk_tile_1100_lp.tcl

# floorplan
# The outline is sized from the synthesized cells, not taken from release 1.0. At 60% of the core
# sixteen tiles and the narrower spines fit 88% of release 2.1's die.
set CORE_UTILIZATION 60

# power grid
# as in release 2.1

# scan
# as in release 2.1

# placement
# the denser core keeps the placer's target above the starting utilization by the same ratio as before
set PLACE_DENSITY 0.68
# The tile placed at 70.7% and the tree, hold and routed repair added 4.7 points on the way to a
# clean route at 75.4%, so a placement above 72% would end beyond what was routed.
set PLACED_UTILIZATION_LIMIT 72

# clock tree
# as in release 2.1

# threshold swap
# as in release 2.1

# routing
# as in release 2.1
