source flow/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(TILE_DB)

# the top's wires over one slot, as a grounded net of their own
# Cut shapes stay out, because the extractor refuses them on a special net and they add little capacitance.
if {$::env(SHAPES) ne ""} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set net [odb::dbNet_create $block over_top]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set count 0
  set stream [open $::env(SHAPES)]
  foreach line [split [read $stream] "\n"] {
    if {$line eq ""} continue
    if {![regexp {^(M[1-7]) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> layer x0 y0 x1 y1]} {
      error "over_tile: unparsed shape: $line"
    }
    odb::dbSBox_create $wire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
    incr count
  }
  close $stream
  if {$count == 0} {
    error "over_tile: no shapes in $::env(SHAPES)"
  }
  puts "over_tile: $count shapes on net over_top"
}

# extracted and timed as the tile's views are
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $extraction_rules
if {$::env(SPEF) ne ""} {
  write_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# worst and total negative slack of both checks, the clock's mean arrival and the register that the
# port delays take as reference, and every endpoint of the corner's own check
set out [open $::env(OUT).summary.part w]
puts $out [format "setup %.3f %.3f hold %.3f %.3f" [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min] [total_negative_slack -min]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [at_mean_arrival $name]
  set pin [expr {[llength $reference] > 2 ? [get_full_name [lindex $reference 3]] : "none"}]
  puts $out [format "clock %s mean %.3f reference %s" $name [mean_clock_arrival $name] $pin]
}
close $out
set check [expr {$::env(CORNER) eq "FF" ? "min" : "max"}]
report_checks -path_delay $check -format summary -group_path_count 1000000 -digits 3 > $::env(OUT).endpoints
file rename -force $::env(OUT).summary.part $::env(OUT).summary
