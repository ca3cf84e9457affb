set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]
foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEFS) {*}$macro_lefs] {
  read_lef $lef
}
read_def $::env(MAP_DEF)

# the level's own layers and track adjustment, as its global-route stage has them
set map_level $::env(LEVEL)
source flow/$map_level.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GLOBAL_ROUTE_ADJUSTMENT
# a top takes many rounds to clear the open router's overflow, so its map may stop after a few
set rounds [expr {[info exists ::env(MAP_ROUNDS)] ? [list -congestion_iterations $::env(MAP_ROUNDS)] : {}}]
global_route -allow_congestion -verbose {*}$rounds

# the heat map takes its figures from the routes once the viewer is up
set dump {
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $::env(MAP_FILE)
}
gui::show $dump false
if {![file exists $::env(MAP_FILE)]} {
  error "no congestion map written to $::env(MAP_FILE)"
}
