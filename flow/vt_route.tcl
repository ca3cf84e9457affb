source flow/common.tcl
load_clocked_stage eco
set_extraction_rules_file $extraction_rules
extract_parasitics -for_timing -ext_model_file $extraction_rules
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set before [worst_slack -max]
set hold_before [worst_slack -min]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $results/vt_route_before.rpt

# Cells of the routed paths still short of the margin go to SLVT. A flavour has the same footprint,
# so no cell moves and no wire changes.
set kept [lsearch -all -inline -not -glob [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*] *_$SWAP_FLAVOUR]
unset_dont_use [get_lib_cells */*_ASAP7_75t_$SWAP_FLAVOUR]
set_dont_use $kept
repair_timing -setup -sequence vt_swap -setup_margin $ROUTE_SWAP_MARGIN -skip_placing_again
set_dont_use [get_lib_cells */*_ASAP7_75t_$SWAP_FLAVOUR]

set swapped 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_$SWAP_FLAVOUR [$master getName]]} {
    incr swapped
  }
}
set share [expr {100.0 * $swapped / $cells}]
puts [format "threshold swap on the routes: %d of %d cells are %s (%.1f%%, budget %.1f%%)" $swapped $cells $SWAP_FLAVOUR $share $SWAP_BUDGET]
if {$share > $SWAP_BUDGET} {
  error "threshold swap over its budget"
}
check_placement -verbose
extract_parasitics -for_timing -ext_model_file $extraction_rules
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $results/vt_route_after.rpt
foreach corner {slow fast} {
  puts "$corner: setup [worst_slack -max -corner $corner], hold [worst_slack -min -corner $corner]"
}
if {[worst_slack -min] < $ECO_HOLD_MARGIN} {
  error [format "hold %.1f ps under the margin after the swap" [worst_slack -min]]
}

save_stage vt_route
stage_summary vt_route [format "setup %.1f ps and hold %.1f ps before, %s %.1f%%" $before $hold_before $SWAP_FLAVOUR $share]
