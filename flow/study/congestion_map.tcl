foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEFS)] {
  read_lef $lef
}
read_def $::env(MAP_DEF)

# the level's own layers and track adjustment, as its global-route stage has them
set map_level $::env(LEVEL)
source flow/$map_level.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GLOBAL_ROUTE_ADJUSTMENT
global_route -allow_congestion -verbose

# the heat map takes its figures from the routes once the viewer is up
set dump {
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $::env(MAP_FILE)
}
gui::show $dump false
if {![file exists $::env(MAP_FILE)]} {
  error "no congestion map written to $::env(MAP_FILE)"
}
