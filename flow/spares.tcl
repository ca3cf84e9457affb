# spare cells for a metal-only change, in clusters spread over the free core, each on its own tie cell
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# the synthesized logic's mix, by the function a spare of each kind stands in for
set family_patterns {
  mux {AO22x* AO222x*}
  aoi {AOI* A2O1A1I* AO*}
  oai {OAI* O2A1O1I* OA*}
  nand {NAND* AND*}
  nor {NOR* OR*}
  inv {INV* CKINV*}
  buf {BUF* HB*}
}
set family_count [dict create]
foreach {family patterns} $family_patterns {
  dict set family_count $family 0
}
set netlist [open $results/synth.v]
set synthesized [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_[RL])\s} [read $netlist]]
close $netlist
foreach {line name} $synthesized {
  foreach {family patterns} $family_patterns {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      dict incr family_count $family
      break
    }
  }
}
set counted 0
dict for {family count} $family_count {
  incr counted $count
}

# the count follows every placed cell, repair buffers too
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    incr logic_cells
  }
}

# one of each kind in every cluster, the rest by the logic's shares
set kinds [dict size $family_count]
set extra [expr {$SPARE_CLUSTER_SIZE - $kinds}]
set cluster_mix [dict create]
set remainders {}
set given 0
dict for {family count} $family_count {
  set share [expr {double($count) / max($counted, 1) * $extra}]
  set whole [expr {int(floor($share))}]
  dict set cluster_mix $family [expr {1 + $whole}]
  incr given $whole
  lappend remainders [list $family [expr {$share - $whole}]]
}
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$extra - $given - 1}]] {
  dict incr cluster_mix [lindex $entry 0]
}
set clusters [expr {max(1, round($logic_cells * $SPARE_SHARE / 100.0 / $SPARE_CLUSTER_SIZE))}]

# keep-outs: the hardened blocks with their halo
set core [$block getCoreArea]
set keepouts {}
set halo [expr {round($BLOCK_HALO * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc spare_point_free {x y margin keepouts} {
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
      return 0
    }
  }
  return 1
}

# a grid over the free core, fine enough for every cluster, thinned evenly
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach box $keepouts {
  lassign $box x1 y1 x2 y2
  set free_area [expr {$free_area - double($x2 - $x1) * ($y2 - $y1)}]
}
set pitch [expr {sqrt($free_area / $clusters)}]
set margin [expr {round(0.5 * $dbu)}]
while {1} {
  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax] - 5 * $dbu} {set x [expr {$x + $pitch}]} {
      if {[spare_point_free $x $y $margin $keepouts]} {
        lappend points [list [expr {round($x)}] [expr {round($y)}]]
      }
    }
  }
  if {[llength $points] >= $clusters} break
  set pitch [expr {$pitch * 0.9}]
}
set chosen {}
for {set index 0} {$index < $clusters} {incr index} {
  lappend chosen [lindex $points [expr {int($index * [llength $points] / double($clusters))}]]
}

# clusters side by side in a row at each point; the legalizer finds their sites
set tie_master [$db findMaster $SPARE_TIE_CELL]
set spares {}
set cluster 0
foreach point $chosen {
  lassign $point x y
  set low [odb::dbNet_create $block spare_${cluster}_low]
  set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  foreach iterm [$tie getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  lappend spares $tie
  set x [expr {$x + [$tie_master getWidth]}]
  set number 0
  dict for {family count} $cluster_mix {
    set master [$db findMaster [dict get $SPARE_CELLS $family]]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${cluster}_${family}_$copy]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      lappend spares $inst
      set x [expr {$x + [$master getWidth]}]
      incr number
    }
  }
  $low setDoNotTouch 1
  incr cluster
}
puts [format "spares: %d clusters of %d cells and a tie cell, %d cells against %d logic cells (%.2f%%), mix %s" \
  $clusters $SPARE_CLUSTER_SIZE [llength $spares] $logic_cells [expr {100.0 * [llength $spares] / $logic_cells}] $cluster_mix]
puts "spares: synthesized cells by kind $family_count"
