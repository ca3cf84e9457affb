source flow/common.tcl
load_clocked_stage cts
estimate_parasitics -placement
set before [worst_slack -max]
set hold_before [worst_slack -min]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $results/vt_swap_before.rpt

# usable cells of one threshold flavour
proc flavour_cells {flavour} {
  get_lib_cells -quiet */*_ASAP7_75t_$flavour
}

proc flavour_count {flavour} {
  set count 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_$flavour [$master getName]]} {
      incr count
    }
  }
  list $count $cells
}

# swap to the fast flavour on failing paths only
set kept [lsearch -all -inline -not -glob [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*] *_$SWAP_FLAVOUR]
unset_dont_use [flavour_cells $SWAP_FLAVOUR]
set_dont_use $kept
repair_timing -setup -sequence vt_swap -setup_margin $SWAP_SETUP_MARGIN
set_dont_use [flavour_cells $SWAP_FLAVOUR]
lassign [flavour_count $SWAP_FLAVOUR] swapped cells
set share [expr {100.0 * $swapped / $cells}]
puts [format "threshold swap: %d of %d cells are %s (%.1f%%, budget %.1f%%)" $swapped $cells $SWAP_FLAVOUR $share $SWAP_BUDGET]
if {$share > $SWAP_BUDGET} {
  error "threshold swap over its budget"
}

# hold with one flavour alone
foreach flavour {R L SL} {
  if {$flavour ne $HOLD_FLAVOUR} {
    set_dont_use [flavour_cells $flavour]
  }
}
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $results/vt_swap_after.rpt
foreach corner {slow fast} {
  puts "$corner: setup [worst_slack -max -corner $corner], hold [worst_slack -min -corner $corner]"
}

save_stage vt_swap
stage_summary vt_swap [format "setup %.1f ps and hold %.1f ps before, %s %.1f%%" $before $hold_before $SWAP_FLAVOUR $share]
