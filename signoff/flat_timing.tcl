# port delays held while the constraints are read
# The constraints' port delays are kept here and set again below, because flat their at_mean_arrival would
# take the tiles' registers in as well.
set port_delays {}
rename set_input_delay set_input_delay_now
rename set_output_delay set_output_delay_now
proc set_input_delay {args} { lappend ::port_delays [list input $args] }
proc set_output_delay {args} { lappend ::port_delays [list output $args] }

source signoff/flat_design.tcl

rename set_input_delay {}
rename set_output_delay {}
rename set_input_delay_now set_input_delay
rename set_output_delay_now set_output_delay
set name "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
if {![llength $port_delays]} {
  puts "flat timing $name: the constraints set no port delay"
  exit 1
}

# top's own port registers, outside the tile copies
set tiles [lmap tile [get_cells -filter "ref_name == kiosk_tile" *] { get_full_name $tile }]
set interfaces {in_ out_ s_axil_}
set port_registers {}
foreach interface $interfaces {
  set inputs [get_ports -quiet -filter "direction == input" ${interface}*]
  set outputs [get_ports -quiet -filter "direction == output" ${interface}*]
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells]
  }
  foreach cell $cells {
    set cell_name [get_full_name $cell]
    if {$cell_name eq "" || [lsearch -exact $tiles [lindex [split $cell_name /] 0]] >= 0} continue
    if {![dict exists $port_registers $cell_name] || $interface ni [dict get $port_registers $cell_name]} {
      dict lappend port_registers $cell_name $interface
    }
  }
}

# mean clock arrival at them
# The port budgets count from the mean arrival at the top's own port registers, measured on this layout at this
# corner, because the top's own sign-off counts them from the top's registers, where the tiles are macros, and a
# flat mean would be taken mostly over the tiles' registers.
set means {}
set table {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set arrivals {}
  set met {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $port_registers $cell_name]} continue
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      puts "flat timing $name: no arrival of $clock_name at [get_full_name $pin]"
      exit 1
    }
    set arrival [expr {($early + $late) / 2 - $rise}]
    lappend arrivals $arrival
    foreach interface [dict get $port_registers $cell_name] { dict lappend met $interface $arrival }
  }
  if {![llength $arrivals]} continue
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $clock_name $mean
  # earliest, mean and latest of each interface's registers, and the mean of all, which the port delays use
  foreach interface [list {*}$interfaces all] {
    if {$interface eq "all"} {
      set values $arrivals
      set label all
    } elseif {[dict exists $met $interface]} {
      set values [dict get $met $interface]
      set label ${interface}*
    } else {
      continue
    }
    lappend table [format "%-10s %-10s %10d %10.1f %10.1f %10.1f" $label $clock_name [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::max {*}$values]]
  }
}

# port delays from that mean
# An input's delay grows by the mean and an output's shrinks by it, as a reference pin at the mean would move them.
# -source_latency_included keeps the timer from adding axi_clk's insertion at its divider, which the mean holds already.
foreach delay $port_delays {
  lassign $delay direction words
  set clock_name ""
  set kept {}
  for {set index 0} {$index < [llength $words] - 2} {incr index} {
    set word [lindex $words $index]
    if {$word eq "-reference_pin"} {
      incr index
      continue
    }
    if {$word eq "-clock"} {
      set clock_name [get_name [get_clocks [lindex $words [incr index]]]]
      lappend kept -clock $clock_name
      continue
    }
    lappend kept $word
  }
  lassign [lrange $words end-1 end] value ports
  if {$clock_name eq "" || ![dict exists $means $clock_name]} {
    puts "flat timing $name: no arrival at the top's port registers for a port delay on '$clock_name'"
    exit 1
  }
  set shift [dict get $means $clock_name]
  if {$direction eq "input"} {
    set_input_delay {*}$kept -source_latency_included [expr {$value + $shift}] $ports
  } else {
    set_output_delay {*}$kept -source_latency_included [expr {$value - $shift}] $ports
  }
}

# worst paths of the flat design, inside the tiles, across their edges and at the ports
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
set out [open $report w]
puts $out "clock arrival (ps) at the top's own port registers; the port budgets count from the mean of all"
puts $out [format "%-10s %-10s %10s %10s %10s %10s" interface clock registers earliest mean latest]
puts $out [join $table \n]
puts $out ""
close $out
puts [join $table \n]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report

# worst port paths
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_checks -path_delay min -from [all_inputs] -group_path_count 5 -sort_by_slack -digits 1 >> $report
report_checks -path_delay min -to [all_outputs] -group_path_count 5 -sort_by_slack -digits 1 >> $report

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
