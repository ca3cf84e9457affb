# Clock arrival at SS by register group of the routed tile: the broadcast register (bc_data_q), the
# read-out register (rd_data), the status pin registers (st_) and all registers, each as the mean,
# least and most of the middle of early and late arrival, with the tile's view constraints and its
# routed parasitics. Reads RESULTS and LIB_FILES.
set results $::env(RESULTS)
source flow/clock_balance.tcl
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $results/final.odb
read_spef $results/final.spef
set ::clock_tree_built 1
read_sdc $results/views.sdc
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]
foreach {name pattern} {broadcast *bc_data_q* read-out rd_data* status st_* all *} {
  set sum 0.0
  set count 0
  set least 1e9
  set most -1e9
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match $pattern [get_full_name [get_cells -of_objects $pin]]]} continue
    if {![get_property $pin is_register_clock]} continue
    set arrival [clock_mid_arrival $pin core_clk $scene]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
    set least [expr {min($least, $arrival)}]
    set most [expr {max($most, $arrival)}]
  }
  if {$count == 0} {
    error "clock groups: no register of group $name"
  }
  puts [format "clock group %-9s %5d registers, mean %.1f ps, least %.1f, most %.1f" $name $count \
    [expr {$sum / $count}] $least $most]
}
