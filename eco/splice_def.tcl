# The NETS entries of a DEF, by name without escapes: name -> lines
proc def_net_entries {path wanted} {
  set entries [dict create]
  set in_nets 0
  set name ""
  set input [open $path]
  while {[gets $input line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS \d+ ;} $line]} {
        set in_nets 1
      }
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s+- (\S+)} $line -> raw]} {
      set name [string map {\\ ""} $raw]
      if {![dict exists $wanted $name]} {
        set name ""
      }
    }
    if {$name ne ""} {
      dict lappend entries $name $line
    }
    if {[string index [string trimright $line] end] eq ";"} {
      set name ""
    }
  }
  close $input
  return $entries
}

# Writes the start DEF with the touched nets' entries taken from the routed scratch DEF and the new nets added.
# Every other line is copied as it stands.
proc splice_def {start_def routed_def touched_nets new_nets out_def} {
  set wanted [dict create]
  foreach name [concat $touched_nets $new_nets] {
    dict set wanted $name 1
  }
  set routed [def_net_entries $routed_def $wanted]
  foreach name [dict keys $wanted] {
    if {![dict exists $routed $name]} {
      error "splice: net $name is not in $routed_def"
    }
  }
  set new [dict create]
  foreach name $new_nets {
    dict set new $name 1
  }

  set input [open $start_def]
  set output [open $out_def w]
  set in_nets 0
  set skipping 0
  set replaced 0
  while {[gets $input line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS (\d+) ;} $line -> count]} {
        set in_nets 1
        puts $output "NETS [expr {$count + [llength $new_nets]}] ;"
        continue
      }
      puts $output $line
      continue
    }
    if {[string match "END NETS*" $line]} {
      foreach name $new_nets {
        puts $output [join [dict get $routed $name] "\n"]
      }
      puts $output $line
      set in_nets 0
      continue
    }
    if {!$skipping && [regexp {^\s+- (\S+)} $line -> raw]} {
      set name [string map {\\ ""} $raw]
      if {[dict exists $new $name]} {
        error "splice: new net $name is in $start_def already"
      }
      if {[dict exists $wanted $name]} {
        puts $output [join [dict get $routed $name] "\n"]
        incr replaced
        set skipping 1
      }
    }
    if {!$skipping} {
      puts $output $line
    }
    if {$skipping && [string index [string trimright $line] end] eq ";"} {
      set skipping 0
    }
  }
  close $input
  close $output
  if {$replaced != [llength $touched_nets] - [llength $new_nets]} {
    error "splice: replaced $replaced nets of the start DEF, expected [expr {[llength $touched_nets] - [llength $new_nets]}]"
  }
  puts "splice: $replaced nets replaced and [llength $new_nets] added in $out_def"
}
