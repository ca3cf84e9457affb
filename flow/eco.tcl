source flow/common.tcl
load_clocked_stage route
set_extraction_rules_file $extraction_rules

# Limits mended on the routed design, against sign-off's reading of the same wires.
# Sign-off's extraction read a long scan-enable net of the top 18% slower than the flow's (334 ps
# against 282), so pins within ECO_LIMIT_MARGIN percent of the slew limit are mended here, on
# extracted wires, and the touched nets are routed again. Where another load of the net lies
# between the driver and the pin, a buffer at that load drives the pin alone, since a long wire
# and not the driver sets the slew (making the driver of that scan-enable net stronger three times
# left it at 280 ps); otherwise the driver is made stronger. The routed repair's own limit pass was
# tried first: with the lower limit it buffered some 1,900 nets into the tiles, and both its rounds
# were undone for the setup they lost.

# pins over the lowered limit, by name
proc pins_within_margin {} {
  extract_parasitics -for_timing -ext_model_file $::extraction_rules
  set_max_transition [expr {(1.0 - $::ECO_LIMIT_MARGIN / 100.0) * $::SLEW_LIMIT}] [current_design]
  with_output_to_variable violators {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $violators "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+ \(VIOLATED\)} $line -> name slew]} {
      lappend pins [list $name $slew]
    }
  }
  return $pins
}

# the next stronger usable cell of the same kind: same name up to the drive, same flavour
proc stronger_master {master} {
  if {![regexp {^(.*)x(\d+)(f?)(_ASAP7_75t_.)$} [$master getName] -> base drive fast flavour]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp "^[string map {. \\.} $base]x(\\d+)(f?)$flavour\$" [$candidate getName] -> other]} continue
      if {[get_lib_cells -quiet */[$candidate getName]] eq ""} continue
      if {[get_property [lindex [get_lib_cells */[$candidate getName]] 0] dont_use]} continue
      if {$other > $drive && ($best eq "" || $other < $best_drive)} {
        set best $candidate
        set best_drive $other
      }
    }
  }
  return $best
}

proc iterm_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the load of the pin's net that lies nearest the pin and well on the way from the driver, or ""
proc split_point {load driver} {
  set here [iterm_place $load]
  set span [distance [iterm_place $driver] $here]
  set best ""
  set best_distance 0
  foreach iterm [[$load getNet] getITerms] {
    if {$iterm eq $load || $iterm eq $driver || [$iterm isOutputSignal]} continue
    set d [distance [iterm_place $iterm] $here]
    if {$d < 0.6 * $span && ($best eq "" || $d < $best_distance)} {
      set best $iterm
      set best_distance $d
    }
  }
  return $best
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [pins_within_margin]
puts "pins within the margin of the slew limit: [llength $before]"
set rounds 0
set pins $before
while {[llength $pins] > 0 && $rounds < $ECO_ROUNDS} {
  incr rounds
  global_route -start_incremental
  set changed 0
  foreach entry $pins {
    lassign $entry name slew
    lassign [split $name /] inst_name pin_name
    set load [[$block findInst $inst_name] findITerm $pin_name]
    set driver ""
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      puts "round $rounds: $name ($slew ps) has no cell driving it"
      continue
    }
    set point [split_point $load $driver]
    if {$point ne ""} {
      lassign [iterm_place $point] x y
      set buffer [insert_buffer -buffer_cell $ECO_BUFFER -load_pins [get_pins $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name eco_split -net_name eco_split]
      puts "round $rounds: $name ($slew ps): [get_full_name $buffer] at [[$point getInst] getName] drives it alone"
      incr changed
      continue
    }
    set inst [$driver getInst]
    set master [stronger_master [$inst getMaster]]
    if {$master eq ""} {
      puts "round $rounds: $name ($slew ps): [$inst getName] has no stronger cell"
      continue
    }
    puts "round $rounds: $name ($slew ps): [$inst getName] from [[$inst getMaster] getName] to [$master getName]"
    replace_cell [$inst getName] [$master getName]
    incr changed
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
  if {$changed == 0} break
  set pins [pins_within_margin]
  puts "round $rounds: [llength $pins] pins within the margin"
}

# hold at both corners, timed as the final stage times it
# The port budgets count from a register picked by the mean clock arrival, which moves once the wires
# are extracted, so the constraints are read again before the hold paths are judged.
extract_parasitics -for_timing -ext_model_file $extraction_rules
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set hold_before [worst_slack -min]
if {$hold_before < $ECO_HOLD_MARGIN} {
  global_route -start_incremental
  repair_timing -hold -hold_margin [expr {[info exists ECO_HOLD_REPAIR_MARGIN] ? $ECO_HOLD_REPAIR_MARGIN : $ECO_HOLD_MARGIN}]
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER
  extract_parasitics -for_timing -ext_model_file $extraction_rules
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
set hold_after [worst_slack -min]
puts [format "hold: %.1f ps before, %.1f ps after" $hold_before $hold_after]

check_placement -verbose
set violations [router_markers $results/eco_drc.rpt]

save_stage eco
stage_summary eco [format "router violations %d, pins within the margin %d before and %d after, hold %.1f ps before" \
  $violations [llength $before] [llength $pins] $hold_before]
