# floorplan
set CORE_UTILIZATION 50
set CORE_MARGIN 1.08
set PINS_NORTH {scan_en scan_in scan_out}
set PIN_CENTER_NORTH clk
set MAX_ROUTING_LAYER M5

# scan
set SCAN_GROUPS {{core_clk {0}}}
set SCAN_BLOCK_CLOCK core_clk
set SCAN_PLAIN_FLOPS 0

# placement
set PLACED_UTILIZATION_LIMIT 70
