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
# The pin registers that idle between broadcasts and read-outs sit behind gates of their own in the
# register-transfer code. The tree builder clocked the broadcast register's branch 17 ps before the
# tile's mean in the routed tile (185.2 against 202.6 ps at SS), which its input budget passes on to
# the top's broadcast paths. One buffer after its gate brought it to 194.2 ps, so it gets two.
set CLOCK_GATE_DELAY {u_broadcast_gate.u_icg BUFx4f_ASAP7_75t_L 2}

# threshold swap
# as in the grade

# routing
# as in the grade
