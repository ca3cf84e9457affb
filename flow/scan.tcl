source flow/common.tcl
load_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]

proc is_flop {inst} {
  string match DFFHQN* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# flops that a net reaches through buffers and inverters
proc flops_after {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    } elseif {[is_repeater $inst]} {
      lappend found {*}[flops_after [output_net $inst]]
    }
  }
  return $found
}

# the flop that drives a net through buffers and inverters
proc flop_before {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      return $inst
    }
    if {[is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [flop_before [$input getNet]]
        }
      }
    }
  }
  return NULL
}

# flops kept off the chains
# the two stages of each reset synchronizer, and the divider register behind each generated clock
set excluded {}
foreach port $SCAN_ASYNC_PORTS {
  foreach first [flops_after [[$block findBTerm $port] getNet]] {
    lappend excluded $first
    lappend excluded {*}[flops_after [output_net $first]]
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    set inst [$block findInst [get_full_name [get_property $source instance]]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend excluded [flop_before [$iterm getNet]]
      }
    }
  }
}
set excluded [lsort -unique [lsearch -all -inline -not $excluded NULL]]
foreach inst $excluded {
  puts "kept off the chains: [$inst getName]"
}

# swap to scan flops
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
  if {$inst in $excluded} continue
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] "${name}.scan"]
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "scan flops: $swapped, kept off the chains: [llength $excluded]"

save_stage scan
