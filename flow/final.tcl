source flow/common.tcl
# a speed grade swaps thresholds on the routed design ahead of the fill
load_clocked_stage [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "eco"}]

# fill every row, then give the new cells their supplies
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
source $::env(LAYOUT_HOOKS)
set wiring_faults [wiring_faults]
set violations [router_markers $results/final_drc.rpt]

# the database and the DEF go out before extraction, which drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/final.v

# timed as sign-off does: extracted wires, then the constraints read again
extract_parasitics -for_timing -ext_model_file $extraction_rules
write_spef $results/final.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists PORT_SPREAD]} {
  source flow/clock_balance.tcl
  port_register_spread [lindex $PORT_SPREAD 0] [lindex $PORT_SPREAD 1] $CLOCK_OFFSET_REGISTERS
}
set report $results/final_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set out [open $report a]
puts $out $violators
close $out
set limits [regexp -all {VIOLATED} $violators]
report_clock_latency >> $report
foreach corner {slow fast} {
  puts "$corner: setup [worst_slack -max -corner $corner], hold [worst_slack -min -corner $corner]"
}
stage_summary final "router violations $violations, wiring faults $wiring_faults, pins over limits $limits"
