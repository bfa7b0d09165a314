source flow/load.tcl
read_db $::env(IN).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(OUT)
set name $::env(DESIGN)_$::env(VIEW_CORNER)
write_timing_model -library_name $name -cell_name $::env(DESIGN) $::env(OUT)/$name.lib
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(DESIGN).lef
}
