# The router moves neighbours and clock trunks on a routed database, so the touched nets are routed in
# a scratch design read from the DEF, with every other net held as special wiring, and only their
# entries change in the DEF that comes out.
set results $::env(RESULTS)
set start_def $::env(ECO_START_DEF)
set_thread_count $::env(THREADS)
source $::env(ECO_PATCH_TCL)
source eco/splice_def.tcl

foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $start_def
set block [ord::get_db_block]

# spares take their nets, loads move to the new gates
foreach net_name $eco_new_nets {
  if {[$block findNet $net_name] ne "NULL"} {
    error "net $net_name is in the released design already"
  }
  odb::dbNet_create $block $net_name
}
foreach edit $eco_edits {
  lassign $edit inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [$block findNet $net_name]
}
puts "eco: [llength $eco_edits] pin connections, [llength $eco_new_nets] new nets"

# every other net held as special wiring of its own, so that no router moves it
set touched [dict create]
foreach net_name $eco_touched_nets {
  dict set touched $net_name 1
}
set held 0
set shapes 0
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held with $shapes shapes"

# touched nets routed anew, below the kept layers
set rerouted 0
foreach net_name $eco_touched_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [llength $eco_touched_nets] touched nets, $rerouted of them had wires"
set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
global_route -critical_nets_percentage 0 -guide_file $results/eco_route.guide
detailed_route -bottom_routing_layer $::env(ECO_MIN_LAYER) -top_routing_layer $::env(ECO_MAX_LAYER) \
  -output_drc $results/eco_route_drc.rpt
write_def $results/eco_route.def

# the released DEF with the touched nets' text from the scratch design
splice_def $start_def $results/eco_route.def $eco_touched_nets $eco_new_nets $results/final.def
