# release 3.0: release 2.1's top over the compact tile runs the 2.1 steps with these changes
source flow/kiosk_top_1100_lp.tcl

# floorplan
# Outline, tile slots and strips are sized from the netlists and the compact tile, not taken from
# release 1.0. The spines are sized on the tracks that release 2.1's spines left free.
set SPINE_WIRES_PER_UM 21.2
# Rounded up, the west strip started at 54.8% of the strips' room, so it is rounded to the nearest
# placement step and starts at 58% as in the other releases.
set STRIP_ROUNDING nearest

# power grid
# as in release 2.1

# scan
# as in release 2.1

# placement
# as in release 2.1

# clock tree
# On the compact die eleven leaves of the tree stayed 23.7 ps late, and the two ancestors within
# 150 um of them arrive later than the mean, so no chain could help and the port registers spread
# 30 ps at the tree. The chains may start from ancestors up to 300 um away.
set CLOCK_BALANCE {core_clk slow 15 200 300 BUFx16f_ASAP7_75t_L 6}

# threshold swap
# as in release 2.1

# routing
# as in release 2.1
