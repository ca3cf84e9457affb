# both levels flat at one corner: the final netlists, the top's and every tile copy's parasitics, and a mode's constraints
set_thread_count $::env(THREADS)

foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}
set top_results build/kiosk_top
if {[info exists ::env(FLAT_TOP)]} {
  set top_results $::env(FLAT_TOP)
}
read_verilog build/kiosk_tile/final.v
read_verilog $top_results/final.v
link_design kiosk_top

read_spef $top_results/final.spef
foreach inst [get_cells -filter "ref_name == kiosk_tile" *] {
  read_spef -path [get_full_name $inst] build/kiosk_tile/final.spef
}

set ::clock_tree_built 1
read_sdc constraints/kiosk_top/$::env(FLAT_MODE).sdc
set_propagated_clock [all_clocks]
