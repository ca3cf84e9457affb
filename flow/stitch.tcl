set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# serpentine over the flops, in bands of about the spacing that the path length is least for
proc serpentine {flops} {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
  set band [expr {max(sqrt(3.0 * $width * $height / [llength $flops]), 1.0)}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach inst $flops x $xs y $ys {
    set row [expr {int(($y - $bottom) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -index 0 -integer [lsort -index 1 -real $keyed]] { lindex $entry 2 }
}

proc port_net {name} {
  [$::block findBTerm $name] getNet
}

# a pin leaves its old net, and a net with nothing left on it goes
proc move_iterm {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
}

# An output port takes the chain's last net, and the constant that drove it goes with its buffers.
# A net that keeps its loads gives up the port's name, which would stand for the port in a netlist.
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[$old getName] eq $name} {
      $old rename "[regsub -all {[][]} $name _]through_blocks"
    }
    remove_dead_driver $old
  }
  $bterm connect $net
}

# a net that drives nothing loses its tie or buffer, and so on back to the tie
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    set driver [$iterm getInst]
  }
  set inputs {}
  if {$driver ne ""} {
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} return
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

proc output_of {inst} {
  [$inst findITerm QN] getNet
}

# Where hardened blocks carry a chain, the synthesized netlist already runs it from the port through
# every block in index order, so the top's own flops continue it from the net that reached the
# output port, and the blocks' pins keep their synthesized nets. A block's scan output comes late in
# the cycle, so each such chain first takes the free flop nearest the block's pin, and the long way
# to the rest of its flops starts from that flop.
set blocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr blocks
  }
}

# the place of the pin that drives a net
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        return [list $x $y]
      }
    }
  }
  error "[$net getName] has no placed driver"
}

# the flop nearest a place, taken out of the list
proc take_nearest {listname place} {
  upvar $listname flops
  lassign $place px py
  set best -1
  set distance 0
  set index 0
  foreach inst $flops {
    lassign [centre $inst] x y
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$best < 0 || $d < $distance} {
      set best $index
      set distance $d
    }
    incr index
  }
  set inst [lindex $flops $best]
  set flops [lreplace $flops $best $best]
  return $inst
}

foreach group $SCAN_GROUPS {
  lassign $group clock ports
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set count [llength $ports]
  set through_blocks [expr {$clock eq $SCAN_BLOCK_CLOCK && $blocks > 0}]
  set heads {}
  set sources {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [lindex $ports $chain]
    if {$through_blocks} {
      set net [port_net "scan_out\[$port\]"]
      if {$net eq "NULL"} {
        error "scan_out\[$port\] has no net to continue from"
      }
      lappend heads [take_nearest flops [driver_place $net]]
    } else {
      set net [port_net "scan_in\[$port\]"]
      lappend heads {}
    }
    lappend sources $net
  }
  set order [serpentine $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [lindex $ports $chain]
    set first [expr {$chain * [llength $order] / $count}]
    set last [expr {($chain + 1) * [llength $order] / $count - 1}]
    set net [lindex $sources $chain]
    set length 0
    foreach inst [list {*}[lindex $heads $chain] {*}[lrange $order $first $last]] {
      move_iterm [$inst findITerm SI] $net
      set net [output_of $inst]
      incr length
    }
    drive_port "scan_out\[$port\]" $net
    puts "chain $port: $length flops[expr {$through_blocks ? " after $blocks blocks" : {}}]"
  }
}
