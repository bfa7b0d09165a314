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

set drc_report $::env(OUT)_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1
set report [open $drc_report]
set violations [regexp -all {violation type:} [read $report]]
close $report
set faults [check_wiring]
puts "router violations $violations, wiring faults $faults"

# saved before extraction, which drops the router's patches
write_db $::env(OUT).odb
write_def $::env(OUT).def

extract_parasitics -for_timing
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators

# the routes are saved for a look before a stage that leaves faults fails
if {$violations || $faults} {
  fail_flow "$violations router violations and $faults wiring faults are left, see $drc_report"
}
