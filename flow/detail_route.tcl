source flow/common.tcl
load_clocked_stage global_route
read_guides $results/global_route.guide
set_extraction_rules_file $extraction_rules

detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER

# repair on extracted wires, routing each round
# With the default selective extraction the repair read the top 18 ps better than the final report.
# Limits are mended on the global routes. Its own repair_design buffers long nets that break none,
# as on the global routes, and each such round was undone for the setup that it lost.
source $::env(LAYOUT_HOOKS)
routed_repair $extraction_rules $ROUTE_SETUP_MARGIN $HOLD_SLACK_MARGIN $MIN_ROUTING_LAYER $MAX_ROUTING_LAYER
set violations [router_markers $results/route_drc.rpt]

save_stage route
stage_summary route "router violations $violations"
