source flow/common.tcl
load_stage global_place

# without this the repair takes out input buffers whose port drives a single gate
if {$KEEP_PORT_BUFFERS} {
  set_opt_config -keep_port_buffers 1
}

# spares go in before legalization, and stay where it puts them
source flow/spares.tcl
estimate_parasitics -placement
detailed_placement
foreach inst $spares {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
improve_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
detailed_placement
check_placement -verbose
report_design_area

save_stage detail_place
write_verilog -remove_cells {TAPCELL*} $results/detail_place.v
