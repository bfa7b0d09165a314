source flow/load.tcl
source flow/checks.tcl
source flow/$::env(DESIGN).tcl

read_db $::env(IN).odb
sta::with_output_to_variable sdc_log { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_log
check_constraints $sdc_log
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# first placement, then the chains are stitched by location and the design placed again
# ports are buffered once the chains reach them
global_placement -timing_driven -density $place_density
source flow/scan_stitch.tcl
buffer_ports
source flow/supplies.tcl
global_placement -timing_driven -density $place_density -incremental

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
source flow/supplies.tcl
check_supplies $block
check_timed_endpoints

report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
write_db $::env(OUT).odb
write_def $::env(OUT).def
