# picture of a DEF: macros, cells and the grid, for the run records
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)
gui::set_display_controls "*" visible false
if {[info exists ::env(CELLS_ONLY)]} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Layers/M1" visible true
} else {
  gui::set_display_controls "Layers/*" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
if {[info exists ::env(HIDE_POWER)]} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::fit
save_image -resolution 0.5 $::env(PNG_FILE)
