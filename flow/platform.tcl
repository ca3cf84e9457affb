set platform $::env(FLOW_HOME)/platforms/asap7

foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}

# one corner, or slow and fast together for the repairs after the clock tree
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
  define_corners slow fast
  foreach lib [list {*}$::env(LIB_FILES) {*}$::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [list {*}$::env(FAST_LIB_FILES) {*}$::env(FAST_MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [list {*}$::env(LIB_FILES) {*}$::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}
# scan flops come in by the swap stage, and the repairs may size them after that
set_dont_use [lsearch -all -inline -not $::env(DONT_USE_CELLS) SDF*]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set extraction_rules $platform/rcx_patterns.rules
