# The clock pin's share of each register's internal power: each register's power with the
# workload's activity, then again with the activity of every pin but its clock set to zero.
# Reads: LIB_FILES (typical corner), LEF_FILES, DEF, SPEF, ACTIVITY (a Tcl file of pin activity from
# a workload run), OUT (a table: instance, cell, internal power, clock-only internal power, in W).
foreach name {LIB_FILES LEF_FILES DEF SPEF ACTIVITY OUT} {
  if {![info exists ::env($name)]} { puts "ERROR: $name is not set"; exit 1 }
}
foreach lib $::env(LIB_FILES) { read_liberty $lib }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)
read_spef $::env(SPEF)
namespace eval ::so {}
source $::env(ACTIVITY)
set registers {}
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(SDF|DFF|ASYNC)} $cell]} { lappend registers $inst }
}
if {![llength $registers]} { puts "ERROR: no register in $::env(DEF)"; exit 1 }
set scene [sta::cmd_scene]
foreach inst $registers { set full($inst) [lindex [sta::instance_power $inst $scene] 0] }
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ne "power" && [get_property $pin direction] ne "ground" \
        && ![regexp {/CLK$} [get_full_name $pin]]} {
      sta::set_power_pin_activity $pin 0 0
    }
  }
}
set table [open $::env(OUT) w]
puts $table "instance\tcell\tinternal_w\tclock_internal_w"
set total 0.0
set clock 0.0
foreach inst $registers {
  set only [lindex [sta::instance_power $inst $scene] 0]
  puts $table "[string map {\\ {}} [get_full_name $inst]]\t[get_property $inst ref_name]\t$full($inst)\t$only"
  set total [expr {$total + $full($inst)}]
  set clock [expr {$clock + $only}]
}
close $table
puts [format "REGISTERS %d internal %.4f mW clock pins %.4f mW" [llength $registers] [expr {$total * 1e3}] [expr {$clock * 1e3}]]
