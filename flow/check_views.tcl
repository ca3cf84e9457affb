source flow/platform.tcl
set views $::env(VIEWS)
set corner $::env(CORNER)
set faults {}

proc fault {text} {
  lappend ::faults $text
}

# supply and signal pins of a level's abstract
proc abstract_pins {level supply_layer} {
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    fault "no abstract of $level"
    return {}
  }
  if {![$master isBlock]} {
    fault "$level is not a block"
  }
  set signals {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    switch [$mterm getSigType] {
      POWER - GROUND {
        dict set supplies [$mterm getName] [lsort -unique $layers]
      }
      default {
        lappend signals [$mterm getName]
      }
    }
  }
  foreach {name type} {VDD POWER VSS GROUND} {
    set term [$master findMTerm $name]
    if {$term eq "NULL" || [$term getSigType] ne $type} {
      fault "$level abstract has no $type pin $name"
    } elseif {$supply_layer ni [dict get $supplies $name]} {
      fault "$level abstract has $name on [dict get $supplies $name], not on $supply_layer"
    }
  }
  return [lsort $signals]
}

switch $::env(CHECK) {
  liberty {
    foreach {level supply_layer} $::env(SUPPLY_LAYERS) {
      set before [llength $faults]
      set signals [abstract_pins $level $supply_layer]
      set cell [get_lib_cells -quiet ${level}_$corner/$level]
      if {[llength $cell] != 1} {
        fault "${level}_$corner.lib has no cell $level"
        continue
      }
      set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
      if {$pins ne $signals} {
        fault "${level}_$corner.lib has [llength $pins] pins, the abstract [llength $signals], and they differ"
      }
      if {[llength $faults] == $before} {
        puts "views: $level at $corner, the same [llength $pins] pins in the Liberty and the abstract, supplies on $supply_layer"
      }
    }
  }
  sdc {
    # the written constraints stand alone: no file sourced, no procedure of the sign-off helper
    set level $::env(LEVEL)
    set sdc $views/${level}_$::env(MODE).sdc
    set file [open $sdc]
    set text [read $file]
    close $file
    if {[regexp -line {(^|[;\[])\s*source\s} $text]} {
      fault "[file tail $sdc] sources a file"
    }
    if {[regexp {\m(at_mean_arrival|mean_clock_arrival)\M} $text -> name]} {
      fault "[file tail $sdc] calls $name"
    }

    read_verilog $views/$level.v
    link_design $level

    # a threshold flavour left out of the libraries leaves its cells without timing
    set masters [lsort -unique [lmap cell [get_cells *] {get_property $cell ref_name}]]
    set untimed {}
    foreach master $masters {
      if {![llength [get_lib_cells -quiet */$master]]} {
        lappend untimed $master
      }
    }

    if {[catch {with_output_to_variable messages {read_sdc $sdc}} error]} {
      fault "[file tail $sdc] stops at $corner: $error"
    } elseif {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
      fault "[file tail $sdc] at $corner: $line"
    } elseif {![llength [all_clocks]]} {
      fault "[file tail $sdc] makes no clock"
    } elseif {[llength $untimed]} {
      fault "$level.v has [llength $untimed] cell types without a library at $corner: [lrange $untimed 0 4]"
    } else {
      puts "views: [file tail $sdc] loads on $level.v at $corner, clocks [lmap clock [all_clocks] {get_name $clock}],\
        [llength $masters] cell types all with a library"
    }
  }
  default {
    fault "no check named $::env(CHECK)"
  }
}

foreach text $faults {
  puts "views: $text"
}
exit [expr {[llength $faults] > 0}]
