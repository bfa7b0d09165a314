source flow/load.tcl
read_db $::env(IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# the view is taken from the routed block with its extracted wires and built clock tree
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing

file mkdir $::env(OUT)
set name $::env(DESIGN)_$::env(VIEW_CORNER)
write_timing_model -library_name $name -cell_name $::env(DESIGN) $::env(OUT)/$name.lib
if {$::env(VIEW_CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(DESIGN).lef
  write_spef $::env(OUT)/$::env(DESIGN).spef
}
