# The changed layout's database, netlist and parasitics, timed as the final stage times the release
source flow/common.tcl
source $::env(ECO_PATCH_TCL)
set ::clock_tree_built 1
read_def $results/final.def
read_sdc $::env(SDC_FILE)
source $::platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER

source $::env(LAYOUT_HOOKS)
set wiring_faults [wiring_faults]
set violations [router_markers $results/final_drc.rpt]

# a DEF carries no dont_touch, so the spares and their tie nets get it back as placement gave it
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# the database before extraction, which drops the router's patches
write_db $results/final.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/final.v

extract_parasitics -for_timing -ext_model_file $extraction_rules
write_spef $results/final.spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set report $results/final_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1 >> $report
with_output_to_variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set out [open $report a]
puts $out $violators
close $out
set limits [regexp -all {VIOLATED} $violators]
foreach corner {slow fast} {
  puts "$corner: setup [worst_slack -max -corner $corner], hold [worst_slack -min -corner $corner]"
}

# the new paths: address bits through the decode into the read data, and the status bits into the min-sum event
proc path_slack {corner delay args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  get_property [lindex $paths 0] slack
}
set paths_report $results/eco_paths.rpt
set out [open $paths_report w]
puts $out [format "%-20s %-34s %12s %12s %12s %12s" from to "hold FF" "hold SS" "setup SS" "setup FF"]
set missing 0
set worst_hold ""
foreach gate $eco_or_gates {
  lassign $gate spare register
  foreach bit [lsort -integer [dict keys $eco_address_taps]] {
    set port "s_axil_araddr\[$bit\]"
    set through [get_pins "$spare/B1 $spare/B2"]
    set figures {}
    foreach {corner delay} {fast min slow min slow max fast max} {
      set slack [path_slack $corner $delay -from [get_ports $port] -through $through -to [get_pins $register/D]]
      if {$slack eq ""} {
        incr missing
        lappend figures "-"
      } else {
        lappend figures [format %.1f $slack]
      }
      if {$corner eq "fast" && $delay eq "min" && $slack ne "" && ($worst_hold eq "" || $slack < $worst_hold)} {
        set worst_hold $slack
      }
    }
    puts $out [format "%-20s %-34s %12s %12s %12s %12s" $port $register {*}$figures]
  }
}
foreach {corner delay} {fast min slow max} {
  foreach gate $eco_or_gates {
    lassign $gate spare register
    puts $out "\n[string toupper $delay] at $corner, s_axil_araddr into $register through $spare"
    with_output_to_variable text {
      report_checks -path_delay $delay -corner $corner -from [get_ports s_axil_araddr*] \
        -through [get_pins "$spare/B1 $spare/B2"] -to [get_pins $register/D] -fields {slew capacitance} -digits 1
    }
    puts $out $text
  }
  puts $out "\n[string toupper $delay] at $corner, through the min-sum gate $eco_minsum_gate"
  with_output_to_variable text {
    report_checks -path_delay $delay -corner $corner -through [get_pins $eco_minsum_gate/Y] \
      -fields {slew capacitance} -digits 1
  }
  puts $out $text
}
close $out
set minsum_setup [path_slack slow max -through [get_pins $eco_minsum_gate/Y]]
set minsum_hold [path_slack fast min -through [get_pins $eco_minsum_gate/Y]]
puts [format "new paths: address hold at FF %.1f ps worst, min-sum setup at SS %.1f ps, hold at FF %.1f ps" \
  $worst_hold $minsum_setup $minsum_hold]
if {$missing > 0} {
  error "$missing address paths through the decode were not found"
}

set line [format "kiosk_top eco: setup %.1f ps at SS, hold %.1f ps at FF, router violations %d, wiring faults %d, pins over limits %d" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast] $violations $wiring_faults $limits]
puts $line
set out [open $results/final.summary w]
puts $out $line
close $out
