source flow/common.tcl
read_db $results/final.odb

# hand-off views of the routed block, one corner to a session, from constraints without the driving cell
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef $results/$level.lef
} else {
  source $platform/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  set ::clock_tree_built 1
  read_sdc $results/views.sdc
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${level}_$::env(CORNER) $results/${level}_$::env(CORNER).lib
}
