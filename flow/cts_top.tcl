source flow/load.tcl
source flow/checks.tcl
source flow/$::env(DESIGN).tcl

read_db $::env(IN).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew

# the axil_clk tree is shorter than the clk tree, which waits for the engines' insertion delay.
# Every crossing between the two is a single-cycle path, so buffers at the axil_clk port delay
# its tree until the two trees' mean arrivals at the flops meet. They stand apart, since nets
# between abutting cells get no wire to extract.
set ::clock_tree_built 1
estimate_parasitics -placement
set db [ord::get_db]
set delay_master [$db findMaster $clock_delay_buffer]
set port [$block findBTerm axil_clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set port_net [$port getNet]
set count 0
while {[mean_clock_arrival clk] - [mean_clock_arrival axil_clk] > $clock_balance_step} {
  if {$count == $clock_delay_limit} {
    fail_flow "axil_clk is still [expr {[mean_clock_arrival clk] - [mean_clock_arrival axil_clk]}] ps ahead after $count buffers"
  }
  set buffer [odb::dbInst_create $block $delay_master axil_clk_delay_$count]
  set net [odb::dbNet_create $block axil_clk_delayed_$count]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation $pin_x [expr {$pin_y - round(($clock_delay_gap * ($count + 1)) * [$block getDbUnitsPerMicron])}]
  $buffer setPlacementStatus PLACED
  incr count
  estimate_parasitics -placement
}
puts [format "axil_clk delayed by %d buffers: mean arrivals clk %.1f ps, axil_clk %.1f ps" $count \
  [mean_clock_arrival clk] [mean_clock_arrival axil_clk]]

detailed_placement
check_placement -verbose
source flow/supplies.tcl
check_supplies $block

# the engines' clock pins against the spine flops, each clock
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  report_arrival [get_pins [$inst getName]/clk]
}
foreach clock {clk axil_clk} {
  puts [format "%s: flops' mean clock arrival %.1f ps" $clock [mean_clock_arrival $clock]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(OUT).odb
write_def $::env(OUT).def
