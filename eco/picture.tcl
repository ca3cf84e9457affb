foreach lef [list $::env(TECH_LEF) {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the change's nets over the placed cells, every other wire hidden
set view {
  gui::set_display_controls {Nets/*} visible false
  gui::set_display_controls {Layers/*} visible false
  gui::set_display_controls {Layers/M2} visible true
  gui::set_display_controls {Layers/M3} visible true
  gui::set_display_controls {Misc/Instances/*} visible true
  foreach name $::env(PICTURE_NETS) {
    select -type Net -name $name -highlight 0
  }
  foreach name $::env(PICTURE_CELLS) {
    select -type Inst -name $name -highlight 1
  }
  save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
}
gui::show $view false
