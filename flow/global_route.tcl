source flow/common.tcl
# a speed grade puts its threshold swap between the tree and the routes
load_clocked_stage [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "cts"}]

set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $GLOBAL_ROUTE_ADJUSTMENT
global_route -allow_congestion
estimate_parasitics -global_routing
puts "before repair: setup [worst_slack -max], hold [worst_slack -min]"

# nets over their slew or load limit on the global routes, less a margin for sign-off's extraction
set limited {}
set margin_args {}
if {$LIMIT_MARGIN > 0} {
  set_max_transition [expr {(1.0 - $LIMIT_MARGIN / 100.0) * $SLEW_LIMIT}] [current_design]
  set margin_args [list -slew_margin $LIMIT_MARGIN -cap_margin $LIMIT_MARGIN]
}
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -violators}
foreach line [split $violators "\n"] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    dict set limited [get_full_name [get_nets -of_objects $pin]] 1
  }
}
puts "nets over a limit: [dict size $limited]"

# repair on the global routes, then route the touched nets again
# On the top's global routes repair_design also buffers some 14,000 long nets that break no limit,
# and loses 600 ps of setup for it, so every other net is held while it mends those over a limit.
global_route -start_incremental
set held {}
foreach net [get_nets *] {
  if {![dict exists $limited [get_full_name $net]]} {
    lappend held $net
  }
}
set_dont_touch $held
repair_design {*}$::env(REPAIR_DESIGN_ARGS) {*}$margin_args
unset_dont_touch $held
repair_timing -setup -setup_margin $ROUTE_SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
file delete $results/global_route_congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $results/global_route_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "$corner: setup [worst_slack -max -corner $corner], hold [worst_slack -min -corner $corner]"
}
lassign [routing_overflow $results/global_route_congestion.rpt] overflow places

save_stage global_route
write_guides $results/global_route.guide
stage_summary global_route "overflow $overflow tracks at $places places"
