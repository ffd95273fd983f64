# Layout picture from a DEF, for the README and the run records.
# openroad -exit scripts/layout_picture.tcl with DEF and PNG in the environment
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.5 $::env(PNG)
