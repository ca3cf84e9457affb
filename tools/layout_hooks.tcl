# Layout steps that take the layout tool's own commands, as procedures that the stage scripts call.
# OpenROAD has no command for either: another tool gives these procedures its own bodies.

# setup and hold repair on extracted wires, routing each round again, undoing rounds that lose;
# limits are left to the global-route stage
proc routed_repair {extraction_rules setup_margin hold_margin min_layer max_layer} {
  repair_routed_timing -skip_design -extract_args "-ext_model_file $extraction_rules -exact" \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -route_args "-bottom_routing_layer $min_layer -top_routing_layer $max_layer"
}

# the number of opens, shorts and dangling wires in the routed design
proc wiring_faults {} {
  check_wiring
}
