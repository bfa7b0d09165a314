source flow/load.tcl
source flow/checks.tcl
source flow/$::env(DESIGN).tcl

read_db $::env(IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# the router writes the congestion report only where overflow is left, and the stage then
# stops with the routes saved for a look
proc check_overflow {congestion} {
  if {[file exists $congestion]} {
    write_db $::env(OUT)_overflow.odb
    fail_flow "global routing overflows, see $congestion"
  }
}
set congestion $::env(OUT)_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
check_overflow $congestion

# hold on the global routes, which read a few ps better than the detailed ones
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
check_overflow $congestion
source flow/supplies.tcl
check_supplies $block

estimate_parasitics -global_routing
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(OUT).guide
write_db $::env(OUT).odb
write_def $::env(OUT).def
