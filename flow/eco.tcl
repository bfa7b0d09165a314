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

# delay chain of a clock port, from the port to its tree
proc delay_chain {block port prefix} {
  set chain {}
  set net [[$block findBTerm $port] getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
    if {[llength $loads] != 1 || ![string match ${prefix}* [[lindex $loads 0] getName]]} break
    set next [lindex $loads 0]
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  return $chain
}

# the delayed clock was matched to the main tree on estimated wires, and the routed main tree
# comes out faster, so buffers nearest the port are taken out again until the trees' mean
# arrivals meet on the extracted wires
set cut 0
if {[info exists clock_delay_port]} {
  set main_mean [mean_clock_arrival $clock_port_name slow]
  set delayed_mean [mean_clock_arrival $clock_delay_port slow]
  puts [format "routed: mean arrivals %s %.1f ps, %s %.1f ps" $clock_port_name $main_mean $clock_delay_port $delayed_mean]
  set chain [delay_chain $block $clock_delay_port ${clock_delay_port}_delay_]
  # with buffers taken out, the port drives the first one left, whose output then comes as early
  # as the first buffer's does now, so the gain is counted between outputs: the first stage,
  # slowed by the port's drive, stays in every case
  set start [get_property [get_pins [[lindex $chain 0] getName]/Y] arrival_max_rise]
  set best_error [expr {abs($delayed_mean - $main_mean)}]
  for {set count 1} {$count < [llength $chain]} {incr count} {
    set shift [expr {[get_property [get_pins [[lindex $chain $count] getName]/Y] arrival_max_rise] - $start}]
    set error [expr {abs($delayed_mean - $shift - $main_mean)}]
    if {$error < $best_error} {
      set best_error $error
      set cut $count
    }
  }
  puts "$clock_delay_port: [llength $chain] delay buffers, $cut to take out"
}

# the last misses are repaired on the extracted wires, and only the nets at new or changed
# cells lose their wires and are routed again
if {$cut || $setup < 0 || $hold < 0} {
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

  global_route -start_incremental
  set touched [dict create]
  if {$cut} {
    set port_net [[$block findBTerm $clock_delay_port] getNet]
    set kept [[lindex $chain $cut] findITerm A]
    set loose [$kept getNet]
    $kept disconnect
    foreach buffer [lrange $chain 0 [expr {$cut - 1}]] {
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    $kept connect $port_net
    dict set touched [$port_net getName] $port_net
  }
  # the nets that the repair changes are routed again and can come out a few ps slower than
  # their estimate, so a level may ask the repair to keep a setup margin in hand
  set setup_margin {}
  if {[info exists eco_setup_margin]} { set setup_margin [list -setup_margin $eco_setup_margin] }
  repair_timing -setup -hold -hold_margin $eco_hold_margin {*}$setup_margin
  detailed_placement
  check_placement -verbose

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
if {[info exists clock_delay_port]} {
  set main_mean [mean_clock_arrival $clock_port_name slow]
  set delayed_mean [mean_clock_arrival $clock_delay_port slow]
  puts [format "repaired: mean arrivals %s %.1f ps, %s %.1f ps" $clock_port_name $main_mean $clock_delay_port $delayed_mean]
  if {abs($delayed_mean - $main_mean) > $clock_balance_limit} {
    file delete $::env(OUT).odb $::env(OUT).def
    fail_flow "$clock_delay_port is [expr {$delayed_mean - $main_mean}] ps off $clock_port_name"
  }
}
