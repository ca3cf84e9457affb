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

# an output port takes the chain's last net, and the constant that drove it goes with its buffers
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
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

# hardened blocks in index order, whose chain k continues the top's chain k
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {\d+} [$inst getName] index
    lappend blocks [list $index $inst]
  }
}
set blocks [lmap entry [lsort -integer -index 0 $blocks] { lindex $entry 1 }]

foreach group $SCAN_GROUPS {
  lassign $group clock ports
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set order [serpentine $flops]
  set count [llength $ports]
  set through_blocks [expr {$clock eq $SCAN_BLOCK_CLOCK}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [lindex $ports $chain]
    set first [expr {$chain * [llength $order] / $count}]
    set last [expr {($chain + 1) * [llength $order] / $count - 1}]
    set net [port_net "scan_in\[$port\]"]
    set length 0
    foreach inst [lrange $order $first $last] {
      move_iterm [$inst findITerm SI] $net
      set net [output_of $inst]
      incr length
    }
    if {$through_blocks} {
      foreach inst $blocks {
        move_iterm [$inst findITerm "scan_in\[$chain\]"] $net
        set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
        move_iterm [$inst findITerm "scan_out\[$chain\]"] $net
      }
    }
    drive_port "scan_out\[$port\]" $net
    puts "chain $port: $length flops[expr {$through_blocks ? [format { and %d blocks} [llength $blocks]] : {}}]"
  }
}
