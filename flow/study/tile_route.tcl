source flow/common.tcl
load_clocked_stage [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "cts"}]

# the first global route of the level's own stage, with the router's table of resources by layer
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GLOBAL_ROUTE_ADJUSTMENT
global_route -allow_congestion -verbose

# the stage's log has the same line for the same routes
estimate_parasitics -global_routing
puts "before repair: setup [worst_slack -max], hold [worst_slack -min]"
