source signoff/flat_design.tcl

# Port budgets count from the mean arrival at the top's own registers, which flat, with the tiles'
# registers among them, moves by up to 100 ps at FF. Each level's sign-off times its ports, so here
# only paths between registers count.
set_false_path -from [all_inputs]
set_false_path -to [all_outputs]

# worst paths of the flat design, inside the tiles and across their edges
set name "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report

set setup [worst_slack -max]
set hold [worst_slack -min]
set line [format "flat timing %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, hold TNS %.1f ps" \
  $name $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
puts $line
set out [open $report a]
puts $out $line
close $out
if {$setup < 0 || $hold < 0} {
  puts "flat timing $name: missed"
  exit 1
}
