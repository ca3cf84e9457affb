# Late leaves of the built tree get a trunk of their own.
#
# Where the tree's buffers could not stand where the builder meant them (the blocks cover most of the
# core), some branches take a detour, and their registers are clocked late. For each leaf buffer that
# drives only registers of this level, the mean arrival at its registers is compared with the mean
# over all such registers. Leaves later than that by more than the slack are grouped by place; each
# group gets a short chain of new buffers from the net of a nearby ancestor on the branch of the
# group's middle leaf, the chain that brings the group nearest the mean by the placement estimate.
# The leaves stay in place. Arrivals are the mean of early and late in one scene.

# empty where the clock does not reach the pin
proc clock_mid_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc clock_mid_arrival_required {pin clock scene} {
  set arrival [clock_mid_arrival $pin $clock $scene]
  if {$arrival eq ""} {
    error "clock balance: no rising arrival of $clock at [get_full_name $pin]"
  }
  return $arrival
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc iterm_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_register_clock {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return 0
  }
  get_property [iterm_pin $iterm] is_register_clock
}

# leaves with the mean arrival at their registers, and the mean over all their registers
proc clock_leaves {clock scene} {
  set block [ord::get_db_block]
  set leaves {}
  set total 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst findITerm Y] eq "NULL"} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
    set sum 0.0
    set sinks 0
    set leaf 1
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {![is_register_clock $iterm]} {
        set leaf 0
        break
      }
      # leaves of other clocks are left out
      set arrival [clock_mid_arrival [iterm_pin $iterm] $clock $scene]
      if {$arrival eq ""} {
        set leaf 0
        break
      }
      set sum [expr {$sum + $arrival}]
      incr sinks
    }
    if {!$leaf || $sinks == 0} continue
    lappend leaves [list $inst [expr {$sum / $sinks}] $sinks]
    set total [expr {$total + $sum}]
    incr count $sinks
  }
  if {$count == 0} {
    error "clock balance: no leaf of $clock drives registers only"
  }
  list $leaves [expr {$total / $count}] $count
}

proc report_clock_leaves {clock scene} {
  lassign [clock_leaves $clock $scene] leaves mean count
  set arrivals [lmap entry $leaves { lindex $entry 1 }]
  puts [format "clock balance: %d leaves, %d registers, mean arrival %.1f ps, leaves from %+.1f to %+.1f ps of it" \
    [llength $leaves] $count $mean [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
  list $leaves $mean
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the nets above a leaf, its own input net first, with the arrival at each driver's output
proc clock_ancestors {leaf clock scene} {
  set chain {}
  set net [[$leaf findITerm A] getNet]
  while {$net ne "NULL" && [llength $chain] < 12} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [$driver findITerm Y] eq "NULL" || [$driver findITerm A] eq "NULL"} break
    lappend chain [list $net [clock_mid_arrival_required [get_pins [$driver getName]/Y] $clock $scene]]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# the net in the chain whose arrival is nearest the aim
proc nearest_ancestor {chain aim} {
  set best ""
  set distance 1e9
  foreach entry $chain {
    lassign $entry net arrival
    if {abs($arrival - $aim) < $distance} {
      set best $net
      set distance [expr {abs($arrival - $aim)}]
    }
  }
  return $best
}

# the clock gate above a net of the tree, or root where none is
proc clock_gate_of {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    if {[$driver findITerm A] eq "NULL"} break
    set net [[$driver findITerm A] getNet]
  }
  return root
}

# mean lateness of a group's leaves against the mean of all leaves
proc group_lateness {group clock scene} {
  estimate_parasitics -placement
  lassign [clock_leaves $clock $scene] leaves mean
  set by_leaf {}
  foreach entry $leaves {
    dict set by_leaf [[lindex $entry 0] getName] [lindex $entry 1]
  }
  set sum 0.0
  foreach leaf $group {
    set sum [expr {$sum + [dict get $by_leaf [$leaf getName]] - $mean}]
  }
  expr {$sum / [llength $group]}
}

# a chain of buffers from a net to the group's leaves, evenly between the net's driver and the centre
proc build_trunk {name master source group cx cy stages {input A}} {
  set block [ord::get_db_block]
  lassign [inst_centre [net_driver $source]] sx sy
  set net $source
  set trunk {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set inst [odb::dbInst_create $block $master "${name}_$stage"]
    set share [expr {($stage + 1.0) / $stages}]
    set x [expr {int($sx + $share * ($cx - $sx)) - [$master getWidth] / 2}]
    set y [expr {int($sy + $share * ($cy - $sy)) - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_${stage}_net"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend trunk $inst
  }
  foreach leaf $group {
    set pin [$leaf findITerm $input]
    $pin disconnect
    $pin connect $net
  }
  return $trunk
}

proc remove_trunk {trunk group old {input A}} {
  foreach leaf $group {
    set pin [$leaf findITerm $input]
    $pin disconnect
    $pin connect [dict get $old [$leaf getName]]
  }
  foreach inst $trunk {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# Late leaves, grouped along x within span um, get a chain of one to max_stages buffers from an ancestor
# net whose driver lies within reach um of the group's centre; of all such chains the one that brings
# the group nearest the mean stays.
proc balance_clock_leaves {clock scene slack span reach buffer max_stages} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} {
    error "clock balance: no cell $buffer"
  }
  lassign [report_clock_leaves $clock $scene] leaves mean
  set late {}
  foreach entry $leaves {
    lassign $entry leaf arrival sinks
    if {$arrival - $mean > $slack} {
      lappend late [list {*}[inst_centre $leaf] $leaf]
    }
  }
  set groups {}
  set group {}
  foreach entry [lsort -integer -index 0 $late] {
    lassign $entry x y
    if {[llength $group] > 0} {
      lassign [lindex $group 0] x0 y0
      if {$x - $x0 > $span * $dbu || abs($y - $y0) > $span * $dbu} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $entry
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }

  set index 0
  foreach group $groups {
    set cx [expr {int([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / [llength $group])}]
    set cy [expr {int([tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group])}]
    set leaves [lmap entry $group { lindex $entry 2 }]
    set old {}
    foreach leaf $leaves {
      dict set old [$leaf getName] [[$leaf findITerm A] getNet]
    }
    set before [group_lateness $leaves $clock $scene]
    set middle [lindex $leaves [expr {[llength $leaves] / 2}]]
    set best [list $before "" 0]
    # a chain may only feed leaves behind the clock gate that its source is behind
    set gates [lsort -unique [lmap leaf $leaves { clock_gate_of [[$leaf findITerm A] getNet] }]]
    foreach entry [clock_ancestors $middle $clock $scene] {
      set source [lindex $entry 0]
      lassign [inst_centre [net_driver $source]] sx sy
      if {abs($sx - $cx) + abs($sy - $cy) > $reach * $dbu} continue
      for {set stages 1} {$stages <= $max_stages} {incr stages} {
        set trunk [build_trunk "clock_balance_$index" $master $source $leaves $cx $cy $stages]
        set lateness [group_lateness $leaves $clock $scene]
        remove_trunk $trunk $leaves $old
        puts [format "clock balance: group %d from %s through %d buffers: %+.1f ps" $index [$source getName] \
          $stages $lateness]
        if {abs($lateness) < abs([lindex $best 0]) && $gates eq [list [clock_gate_of $source]]} {
          set best [list $lateness $source $stages]
        }
      }
    }
    lassign $best lateness source stages
    # a chain stays only where it takes off at least half the lateness
    if {$source ne "" && abs($lateness) > abs($before) / 2.0} {
      set source ""
    }
    if {$source eq ""} {
      puts [format "clock balance: group %d of %d leaves stays %+.1f ps late, no chain does better" \
        $index [llength $leaves] $before]
    } else {
      build_trunk "clock_balance_$index" $master $source $leaves $cx $cy $stages
      puts [format "clock balance: group %d of %d leaves at (%.1f, %.1f) um from %+.1f to %+.1f ps, from %s through %d buffers" \
        $index [llength $leaves] [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}] $before $lateness \
        [$source getName] $stages]
    }
    incr index
  }
  estimate_parasitics -placement
  report_clock_leaves $clock $scene
  return $index
}

# buffers of the tree left with no load go, and so on up the branch
proc remove_unloaded_clock_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst findITerm Y] eq "NULL"} continue
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} continue
      if {[llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      set again 1
    }
  }
  puts "clock balance: $removed unloaded tree buffers removed"
  return $removed
}

# mean arrival at one leaf's registers
proc leaf_arrival {leaf clock scene {output Y}} {
  set sum 0.0
  set sinks 0
  foreach iterm [[[$leaf findITerm $output] getNet] getITerms] {
    if {[$iterm isOutputSignal] || ![is_register_clock $iterm]} continue
    set sum [expr {$sum + [clock_mid_arrival_required [iterm_pin $iterm] $clock $scene]}]
    incr sinks
  }
  expr {$sum / $sinks}
}

# clock gates of one clock whose gated registers are all registers, with their mean arrival
proc clock_gate_leaves {clock scene pattern} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} continue
    set out [[$inst findITerm GCLK] getNet]
    if {$out eq "NULL"} continue
    set sum 0.0
    set sinks 0
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal] || ![is_register_clock $iterm]} continue
      set arrival [clock_mid_arrival [iterm_pin $iterm] $clock $scene]
      if {$arrival eq ""} continue
      set sum [expr {$sum + $arrival}]
      incr sinks
    }
    if {$sinks > 0} {
      lappend gates [list $inst [expr {$sum / $sinks}] $sinks]
    }
  }
  return $gates
}

# Early leaves, and clock gates matching gate_pattern, get a chain of one to max_stages buffers
# ahead of them, the one that brings their registers nearest the mean of the tree's registers.
# Leaves of registers clocked early on purpose are left alone.
proc delay_early_leaves {clock scene slack buffer max_stages {offset_registers {}} {gate_pattern ""}} {
  set master [[ord::get_db] findMaster $buffer]
  if {$master eq "NULL"} {
    error "clock balance: no cell $buffer"
  }
  lassign [report_clock_leaves $clock $scene] leaves mean
  set candidates {}
  foreach entry $leaves {
    lappend candidates [list {*}$entry A Y]
  }
  if {$gate_pattern ne ""} {
    foreach entry [clock_gate_leaves $clock $scene $gate_pattern] {
      lappend candidates [list {*}$entry CLK GCLK]
    }
  }
  set index 0
  foreach entry $candidates {
    lassign $entry leaf arrival sinks input output
    if {$mean - $arrival <= $slack} continue
    set offset_leaf 0
    foreach iterm [[[$leaf findITerm $output] getNet] getITerms] {
      foreach pattern $offset_registers {
        if {[string match $pattern [[$iterm getInst] getName]]} {
          set offset_leaf 1
        }
      }
    }
    if {$offset_leaf} continue
    set source [[$leaf findITerm $input] getNet]
    lassign [inst_centre $leaf] cx cy
    set best [list [expr {$arrival - $mean}] 0]
    for {set stages 1} {$stages <= $max_stages} {incr stages} {
      set trunk [build_trunk "clock_delay_$index" $master $source [list $leaf] $cx $cy $stages $input]
      estimate_parasitics -placement
      set offset [expr {[leaf_arrival $leaf $clock $scene $output] - $mean}]
      remove_trunk $trunk [list $leaf] [dict create [$leaf getName] $source] $input
      if {abs($offset) < abs([lindex $best 0])} {
        set best [list $offset $stages]
      }
    }
    lassign $best offset stages
    if {$stages > 0} {
      build_trunk "clock_delay_$index" $master $source [list $leaf] $cx $cy $stages $input
      puts [format "clock balance: %s of %d registers from %+.1f to %+.1f ps through %d buffers" \
        [$leaf getName] $sinks [expr {$arrival - $mean}] $offset $stages]
      incr index
    }
  }
  estimate_parasitics -placement
  report_clock_leaves $clock $scene
  return $index
}

# spread of the clock at the registers next to the data ports, against their mean
proc port_register_spread {clock scene {offset_registers {}}} {
  set registers {}
  set inputs [get_ports -quiet {in_* out_*} -filter "direction == input"]
  set outputs [get_ports -quiet {in_* out_*} -filter "direction == output"]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
      [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {$name ne ""} {
      dict set registers $name $cell
    }
  }
  set arrivals {}
  dict for {name cell} $registers {
    if {[lsearch -glob $offset_registers $name] >= 0} continue
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      set arrival [clock_mid_arrival $pin $clock $scene]
      if {$arrival ne ""} {
        lappend arrivals [list $name $arrival]
      }
    }
  }
  if {[llength $arrivals] == 0} {
    error "clock balance: no port register of $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals { lindex $entry 1 }]] / [llength $arrivals]}]
  set worst ""
  set spread 0.0
  foreach entry $arrivals {
    lassign $entry name arrival
    if {abs($arrival - $mean) > $spread} {
      set spread [expr {abs($arrival - $mean)}]
      set worst $name
    }
  }
  puts [format "clock balance: %d port registers of %s, mean %.1f ps, spread %.1f ps at %s" \
    [llength $arrivals] $clock $mean $spread $worst]
  return $spread
}
