set level $::env(LEVEL)
set netlist $::env(RESULTS)/synth.v

set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# registers stay as written, so that the sign-off checks pair them with the rtl by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# register files are flip-flops by design
set_memory_limit 65536

foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $level -include rtl/common {*}$::env(RTL_FILES)
link_design $level

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $::env(RESULTS)/synth.stages
report_results
report_results > $::env(RESULTS)/synth.summary
report_cell_usage > $::env(RESULTS)/synth.cells.rpt
write_register_record $::env(RESULTS)/synth.registers.tsv
write_netlist $netlist
