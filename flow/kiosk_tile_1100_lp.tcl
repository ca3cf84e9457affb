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
# The read-out register behind its gate came out 4.5 ps after release 2.0's (191.8 against 187.3 ps
# at SS, mean of early and late, routed), and the top's read-out paths from the tiles ended the top's
# tree 4.8 ps short. A stronger gate cell (ICGx2) only moved the gate down the tree (202.2 ps): the
# builder balances the branch to the mean. The gate is moved up past one tree buffer after the tree
# is built, and one buffer after it brings the branch back towards release 2.0's arrival.
set CLOCK_GATE_HOIST {u_readout_gate.u_icg 1}
set CLOCK_GATE_DELAY {u_broadcast_gate.u_icg BUFx4f_ASAP7_75t_L 2 u_readout_gate.u_icg BUFx4f_ASAP7_75t_L 1}

# threshold swap
# as in the grade

# routing
# as in the grade
