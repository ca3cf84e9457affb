# both levels flat at one corner: the final netlists, the top's and every tile copy's parasitics, and a mode's constraints
set_thread_count $::env(THREADS)

foreach lib $::env(FLAT_LIB_FILES) {
  read_liberty $lib
}
set tile_results $::env(FLAT_TILE)
set top_results $::env(FLAT_TOP)
set constraints $::env(FLAT_CONSTRAINTS)
puts "read: tile $tile_results, top $top_results, constraints $constraints"
read_verilog $tile_results/final.v
read_verilog $top_results/final.v
link_design kiosk_top

read_spef $top_results/final.spef
foreach inst [get_cells -filter "ref_name == kiosk_tile" *] {
  read_spef -path [get_full_name $inst] $tile_results/final.spef
}

set ::clock_tree_built 1
read_sdc $constraints/$::env(FLAT_MODE).sdc
set_propagated_clock [all_clocks]
