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

extract_parasitics -for_timing
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup $hold]

# the last misses are repaired on the extracted wires, and only the nets at new or changed
# cells lose their wires and are routed again
if {$setup < 0 || $hold < 0} {
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

  global_route -start_incremental
  repair_timing -setup -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement -verbose

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "ECO: [dict size $touched] nets routed again"
  global_route -end_incremental
  source flow/supplies.tcl
  check_supplies $block

  set drc_report $::env(OUT)_drc.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  set report [open $drc_report]
  set violations [regexp -all {violation type:} [read $report]]
  close $report
  set faults [check_wiring]
  puts "router violations $violations, wiring faults $faults"
  if {$violations || $faults} {
    write_db $::env(OUT)_failed.odb
    fail_flow "$violations router violations and $faults wiring faults are left, see $drc_report"
  }
}

# saved before extraction, which drops the router's patches
write_db $::env(OUT).odb
write_def $::env(OUT).def

extract_parasitics -for_timing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
