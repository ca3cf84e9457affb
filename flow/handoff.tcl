source flow/common.tcl
read_db $results/final.odb
set views $::env(VIEWS)

switch $::env(VIEW) {
  lef {
    write_abstract_lef $views/$level.lef
  }
  lib {
    source $platform/setRC.tcl
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${level}_$::env(CORNER) $views/${level}_$::env(CORNER).lib
  }
  spef {
    # the kit's rules hold one model, which every corner takes, as in the final stage
    source $platform/setRC.tcl
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    write_spef $views/${level}_$::env(CORNER).spef
  }
  sdc {
    # the port budgets are resolved to a register nearest the mean clock arrival at both corners
    source $platform/setRC.tcl
    extract_parasitics -for_timing -ext_model_file $extraction_rules
    set ::clock_tree_built 1
    set constraints constraints/$level
    if {[info exists ::env(VIEW_CONSTRAINTS)]} {
      set constraints $::env(VIEW_CONSTRAINTS)
    }
    read_sdc $constraints/$::env(MODE).sdc
    set_propagated_clock [all_clocks]
    set sdc $views/${level}_$::env(MODE).sdc
    write_sdc $sdc

    # The writer names the slow library on every driving cell, and no other corner has that library.
    # The name is dropped so that each corner takes its own BUFx2.
    set file [open $sdc]
    set text [read $file]
    close $file
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set file [open $sdc w]
    puts -nonewline $file $text
    close $file
  }
}
