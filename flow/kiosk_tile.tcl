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
