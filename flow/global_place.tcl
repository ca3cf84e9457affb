source flow/common.tcl
load_stage scan

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# chains by location
source flow/stitch.tcl

# port buffers
# buffer_ports passes over scan_en, which case analysis holds in every mode, so it gets its buffer by hand
buffer_ports
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$scan_enable getName] -buffer_name scan_en_port -net_name scan_en_tree

estimate_parasitics -placement
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
report_design_area

save_stage global_place
write_verilog -remove_cells {TAPCELL*} $results/global_place.v
