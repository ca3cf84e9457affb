source flow/common.tcl

read_verilog $results/synth.v
link_design $level
read_sdc $::env(SDC_FILE)

# outline
source $results/floorplan_plan.tcl
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# hardened blocks, in index order
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {\d+} [$inst getName] index
    lappend blocks [list $index $inst]
  }
}
foreach entry [lsort -integer -index 0 $blocks] slot $block_slots {
  lassign $entry index inst
  lassign $slot x y orient
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# strip regions
foreach region_plan $regions {
  lassign $region_plan name patterns boxes
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "region $name: $members cells"
}

# taps
tapcell -distance $TAP_DISTANCE -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $BLOCK_HALO -halo_width_y $BLOCK_HALO

# pins
foreach pin $pins {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

save_stage floorplan
