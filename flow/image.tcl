read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) { read_lef $lef }
foreach lef [concat $::env(MACRO_LEF) $::env(EXTRA_LEF)] { read_lef $lef }
read_def $::env(DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
save_image -resolution 0.1 $::env(IMAGE)
