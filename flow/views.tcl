source flow/common.tcl
read_db $results/detail_place.odb

# hand-off views, one corner to a session, from constraints without the driving cell
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef $results/$level.lef
} else {
  read_sdc $results/views.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_$::env(CORNER) $results/${level}_$::env(CORNER).lib
}
