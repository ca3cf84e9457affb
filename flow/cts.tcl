source flow/common.tcl
load_stage detail_place

# clock wires are estimated on the layer that the trunks take
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_ROUTING_LAYERS
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
estimate_parasitics -placement

clock_tree_synthesis -buf_list $CLOCK_BUFFERS -root_buf $CLOCK_ROOT_BUFFER -max_skew $CLOCK_MAX_SKEW {*}$CLOCK_TREE_ARGS
estimate_parasitics -placement

# late branches get a trunk of their own where the level asks for it
if {[info exists CLOCK_BALANCE]} {
  source flow/clock_balance.tcl
  balance_clock_leaves {*}$CLOCK_BALANCE
  remove_unloaded_clock_buffers
  estimate_parasitics -placement
}
# early leaves get a delay where the level asks for it, and the port registers' spread is held
if {[info exists CLOCK_DELAY] || [info exists PORT_SPREAD]} {
  source flow/clock_balance.tcl
}
if {[info exists CLOCK_DELAY]} {
  delay_early_leaves {*}$CLOCK_DELAY $CLOCK_OFFSET_REGISTERS $CLOCK_DELAY_GATES
  estimate_parasitics -placement
}
# a gate whose branch comes out late is moved up the tree, where the level asks for it: gate
# instance and number of buffers to pass, in pairs; its input then takes the net ahead of each
if {[info exists CLOCK_GATE_HOIST]} {
  source flow/clock_balance.tcl
  foreach {gate levels} $CLOCK_GATE_HOIST {
    set inst [[ord::get_db_block] findInst $gate]
    if {$inst eq "NULL"} {
      error "clock gate hoist: no instance $gate"
    }
    set clk [$inst findITerm CLK]
    for {set i 0} {$i < $levels} {incr i} {
      set driver [net_driver [$clk getNet]]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "clock gate hoist: no tree buffer ahead of $gate at level [expr {$i + 1}]"
      }
      set net [[$driver findITerm A] getNet]
      $clk disconnect
      $clk connect $net
      puts "clock gate hoist: $gate from [$driver getName] to [$net getName]"
    }
  }
  remove_unloaded_clock_buffers
  estimate_parasitics -placement
}
# a gated branch that the tree builder clocks early gets buffers after its gate, where the level
# asks for it: gate instance, buffer cell and count, in triples
if {[info exists CLOCK_GATE_DELAY]} {
  foreach {gate cell count} $CLOCK_GATE_DELAY {
    set inst [[ord::get_db_block] findInst $gate]
    if {$inst eq "NULL"} {
      error "clock gate delay: no instance $gate"
    }
    for {set i 0} {$i < $count} {incr i} {
      set net [[$inst findITerm GCLK] getNet]
      insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name clock_gate_delay -net_name clock_gate_delay
    }
    puts "clock gate delay: $count $cell after $gate"
  }
  estimate_parasitics -placement
}
if {[info exists PORT_SPREAD]} {
  lassign $PORT_SPREAD clock scene limit
  set spread [port_register_spread $clock $scene $CLOCK_OFFSET_REGISTERS]
  if {$spread > $limit} {
    error [format "port register spread %.1f ps over %.1f ps" $spread $limit]
  }
}
report_clock_latency
report_clock_skew

# port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# setup and hold at the slow and the fast corner
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
repair_timing -setup -setup_margin $CTS_SETUP_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency
foreach corner {slow fast} {
  puts "$corner: setup [worst_slack -max -corner $corner], hold [worst_slack -min -corner $corner]"
}
report_design_area

save_stage cts
stage_summary cts
