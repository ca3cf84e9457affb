source flow/common.tcl
load_stage global_place

estimate_parasitics -placement
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
detailed_placement
check_placement -verbose
report_design_area

save_stage detail_place
write_verilog -remove_cells {TAPCELL*} $results/detail_place.v
