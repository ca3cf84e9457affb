source flow/common.tcl
set sdc [file dirname $::env(SDC_FILE)]/$::env(CHECK_MODE).sdc
load_stage $::env(CHECK_STAGE) $sdc
set block [ord::get_db_block]
set faults {}

# every object that the constraints name exists
set text [read [open $sdc]]
foreach {match command pattern} [regexp -all -inline {\[(get_ports|get_pins|get_cells|get_nets|get_clocks)\s+(?:-hierarchical\s+)?(\{[^\}]*\}|[^\]\s]+)\]} $text] {
  foreach name [string trim $pattern "{}"] {
    set options [expr {$command eq "get_pins" ? "-hierarchical" : ""}]
    if {[llength [$command {*}$options -quiet $name]] == 0} {
      lappend faults "constraint matches nothing: $command $name"
    }
  }
}

# every endpoint and register clock is constrained
# an asynchronous input's first synchronizer stage is bounded by set_max_delay alone, which check_setup does not count
with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
foreach line [split $gaps "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match {\[*} $line] || [string match "Warning: There are *" $line]} continue
  set bounded 0
  set endpoint [get_pins -quiet $line]
  if {[llength $endpoint] && ![catch {find_timing_paths -to $endpoint -path_delay max} ends]} {
    foreach end $ends {
      if {[$end is_path_delay]} {
        set bounded 1
      }
    }
  }
  if {!$bounded} {
    lappend faults "unconstrained: $line"
  }
}

# every supply pin is on a supply net, and the grid joins them all
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
# before legalization cells sit off the rails, so only the grid itself is judged then
set grid_options [expr {$::env(CHECK_STAGE) eq "global_place" ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
    lappend faults "power grid $net: $message"
  }
}

foreach fault [lrange $faults 0 49] {
  puts "FAULT $fault"
}
if {[llength $faults]} {
  puts "[llength $faults] faults in the $::env(CHECK_MODE) constraints or the supplies of $level"
  exit 1
}
puts "$::env(CHECK_MODE) constraints and supplies of $level: clean"
