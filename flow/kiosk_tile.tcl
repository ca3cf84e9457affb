# floorplan
set CORE_UTILIZATION 52
set CORE_ASPECT_RATIO 1.0
set CORE_MARGIN 1.08
set PIN_LAYER_V M5
set PIN_LAYER_H M4
set PIN_SPAN 0.9
set PINS_NORTH {rst tile_id ctl_cmd ctl_bf_iterations ctl_ms_iterations ctl_halt bc_valid bc_data st_converged st_done st_weight st_metric st_metric_valid rd_valid rd_data scan_en scan_in scan_out}
set PIN_CENTER_NORTH clk
set TAP_DISTANCE 25
set BLOCK_HALO 0
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M5

# power grid
set PDN_STRAP_M5 {0.12 0.072 5.184 0.324}
set PDN_STRAP_M6 {0.288 0.096 5.4 0.513}

# scan
set SCAN_ASYNC_PORTS {}
set SCAN_GROUPS {{core_clk {0 1 2 3 4 5 6 7}}}
set SCAN_BLOCK_CLOCK core_clk
set SCAN_PLAIN_FLOPS 0

# placement
set PLACE_DENSITY 0.60
set PLACED_UTILIZATION_LIMIT 70
set SETUP_SLACK_MARGIN 0
set ROUTING_LAYER_ADJUSTMENT 0.25
# spares: about 1.5% of the logic, in clusters of one cell of each kind and the rest by the logic's mix
set SPARE_SHARE 1.5
set SPARE_CLUSTER_SIZE 12
set SPARE_TIE_CELL TIELOx1_ASAP7_75t_R
set SPARE_CELLS {inv INVx2_ASAP7_75t_R buf BUFx4_ASAP7_75t_R nand NAND2x1_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R
  aoi AOI22x1_ASAP7_75t_R oai OAI22x1_ASAP7_75t_R mux AO22x1_ASAP7_75t_R}
set KEEP_PORT_BUFFERS 0

# clock tree
# M5 has 19 ohm/um against the platform's estimate of 51 for clock wires, and the lvt buffers keep
# the tile's own insertion near its 250 ps share
set CLOCK_ROUTING_LAYERS M4-M5
set CLOCK_WIRE_LAYER M5
set CLOCK_BUFFERS {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CLOCK_ROOT_BUFFER BUFx12f_ASAP7_75t_L
set CLOCK_MAX_SKEW 30
set CLOCK_TREE_ARGS {}
set CTS_SETUP_MARGIN 10
# flat timing reads hold inside a block some 5 ps worse than the block alone
set HOLD_SLACK_MARGIN 10

# routing
set LIMIT_MARGIN 0
set SLEW_LIMIT 320
set GLOBAL_ROUTE_ADJUSTMENT 0.15
set ROUTE_SETUP_MARGIN 5
# the routed tile meets its limits with sign-off as read
set ECO_LIMIT_MARGIN 0
set ECO_ROUNDS 3
# the tile's hold is left as routed, since any change to it rebuilds the top from new views
set ECO_HOLD_MARGIN 0
set ECO_BUFFER BUFx6f_ASAP7_75t_R
# each threshold flavour fills beside its own cells
set FILL_CELLS {}
foreach flavour {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend FILL_CELLS ${cell}_ASAP7_75t_$flavour
  }
}
