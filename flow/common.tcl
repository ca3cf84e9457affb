set level $::env(LEVEL)
set results $::env(RESULTS)
source flow/$level.tcl
source flow/platform.tcl
set_thread_count $::env(THREADS)

proc load_stage {name {sdc ""}} {
  read_db $::results/$name.odb
  read_sdc [expr {$sdc eq "" ? $::env(SDC_FILE) : $sdc}]
  source $::platform/setRC.tcl
}

# stages behind the tree: propagated clocks, port budgets from the tree, clock wires on their own layer
proc load_clocked_stage {name} {
  set ::clock_tree_built 1
  load_stage $name
  set_propagated_clock [all_clocks]
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER -clock $::CLOCK_ROUTING_LAYERS
  set_wire_rc -clock -layer $::CLOCK_WIRE_LAYER
}

# cells added since the power grid take their supply pins here
proc save_stage {name} {
  global_connect
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# one line of figures for the run table, kept beside the stage's database
proc stage_summary {name {extra ""}} {
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  set line [format "%s %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, %d cells, %.1f um2" \
    $::level $name [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $cells $area]
  if {$extra ne ""} {
    append line ", $extra"
  }
  puts $line
  set out [open $::results/$name.summary w]
  puts $out $line
  close $out
}

# overflowed tracks and places in a congestion report of the global router
proc routing_overflow {report} {
  set places 0
  set tracks 0
  if {[file exists $report]} {
    foreach line [split [read [open $report]] "\n"] {
      if {[regexp {congestion:(\d+)} $line -> count]} {
        incr places
        incr tracks $count
      }
    }
  }
  list $tracks $places
}

# markers that the router's own check finds in the routed design
proc router_markers {report} {
  detailed_route -check_only -output_drc $report
  set count 0
  foreach line [split [read [open $report]] "\n"] {
    if {[string match -nocase "*violation type*" $line]} {
      incr count
    }
  }
  return $count
}
