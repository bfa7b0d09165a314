source flow/load.tcl
read_db $::env(IN).odb

# the SDC's port drivers are left out while it is read, because the timing model would count a
# driver into every arc of its port; the constraints as read are kept beside the view
set ::clock_tree_built 1
rename ::set_driving_cell ::view_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename ::set_driving_cell {}
rename ::view_set_driving_cell ::set_driving_cell

file mkdir $::env(OUT)
set name $::env(DESIGN)_$::env(VIEW_CORNER)
write_sdc $::env(OUT)/$name.sdc
set constraints [open $::env(OUT)/$name.sdc]
set drivers [regexp -all -line {^\s*set_driving_cell} [read $constraints]]
close $constraints
if {$drivers} {
  puts "ERROR: $drivers ports keep a driving cell in the constraints of the timing view"
  exit 1
}

# the view is taken from the routed block with its extracted wires and built clock tree. The kit
# has one set of extraction rules, so the slow session's parasitics serve every corner and are
# kept; the other sessions drop theirs once they are read
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set parasitics $::env(OUT)/$name.spef
if {$::env(VIEW_CORNER) eq "SS"} {
  set parasitics $::env(OUT)/$::env(DESIGN).spef
}
write_spef $parasitics
read_spef $parasitics
if {$::env(VIEW_CORNER) ne "SS"} {
  file delete $parasitics
}

write_timing_model -library_name $name -cell_name $::env(DESIGN) $::env(OUT)/$name.lib
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(DESIGN).lef
}
