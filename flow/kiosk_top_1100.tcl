# the 1,100 MHz grade runs the top's own steps with these changes
set level kiosk_top
source flow/kiosk_top.tcl

# floorplan
# die, core, rows, tile slots, strips and pins are the released floorplan's, not sized from the netlist

# power grid
# as released

# scan
# as released

# placement
# as released

# clock tree
# Sign-off holds the port registers' spread to 5% of the period, 45.4 ps, where release 1.0 read
# 40 ps with the output registers early. The spread is held to 35 ps at the tree, on placement
# estimates, apart from the divider register, which is clocked early on purpose.
set PORT_SPREAD {core_clk slow 35}
set CLOCK_OFFSET_REGISTERS {u_clock_div.divider_q*}

# threshold swap
# the top's worst paths at the tree are LLR inputs and the broadcast, which the routed repair
# still improves, so the swap only brings them to zero
set SWAP_SETUP_MARGIN 0
set SWAP_BUDGET 12
set SWAP_FLAVOUR SL
set HOLD_FLAVOUR R
# The LLR input paths end the routes 5 ps over, through buffers the repairs added, and sign-off read
# the released top 4 ps below the flow, so their cells are swapped again on the routed design.
set ROUTE_SWAP_MARGIN 20

# routing
foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend FILL_CELLS ${cell}_ASAP7_75t_SL
}
