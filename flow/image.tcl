read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) { read_lef $lef }
foreach lef [concat $::env(MACRO_LEF) $::env(EXTRA_LEF)] { read_lef $lef }
read_def $::env(DEF)

# display controls act only in the GUI, which stays hidden
gui::show {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  if {$::env(IMAGE_VIEW) eq "grid"} {
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
  }
  if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
    set group 0
    foreach pattern $::env(IMAGE_HIGHLIGHT) {
      foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { gui::highlight_inst [$inst getName] $group }
      }
      incr group
    }
  }
  save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE)
} false
