set level $::env(LEVEL)
set results $::env(RESULTS)
source flow/$level.tcl
source flow/platform.tcl
set_thread_count $::env(THREADS)

proc load_stage {name {sdc ""}} {
  read_db $::results/$name.odb
  read_sdc [expr {$sdc eq "" ? $::env(SDC_FILE) : $sdc}]
  source $::platform/setRC.tcl
}

# cells added since the power grid take their supply pins here
proc save_stage {name} {
  global_connect
  write_db $::results/$name.odb
  write_def $::results/$name.def
}
