source flow/common.tcl
load_stage detail_place
estimate_parasitics -placement

set report $results/timing.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# figures for the run table
set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

# routability, by a global route of the placement
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT
file delete $results/congestion.rpt
global_route -allow_congestion -congestion_report_file $results/congestion.rpt
lassign [routing_overflow $results/congestion.rpt] overflow places

set summary [format "%s placed at %s: setup slack %.1f ps, TNS %.1f ps, hold slack %.1f ps, %d cells, %.1f um2, SLVT %.1f%%, routing overflow %d tracks at %d places" \
  $level $::env(CORNER) [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $cells $area [expr {100.0 * $slvt / $cells}] $overflow $places]
puts $summary
set out [open $results/timing.summary w]
puts $out $summary
close $out
