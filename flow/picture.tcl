foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and blocks without the supply mesh
set view {
  gui::set_display_controls {Nets/Power} visible false
  gui::set_display_controls {Nets/Ground} visible false
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Misc/Instances/*} visible true
  save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
}
gui::show $view false
