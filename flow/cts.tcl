source flow/load.tcl
source flow/checks.tcl
source flow/$::env(DESIGN).tcl

read_db $::env(IN).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# root gate and free-running flops at the clock pin
set clock_port [$block findBTerm $clock_port_name]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_gates {}
foreach iterm [[$clock_port getNet] getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { lappend root_gates $inst }
  if {[regexp {^(ICG|SDF)} $master]} {
    $inst setLocation $pin_x [[$block getCoreArea] yMin]
  }
}
detailed_placement
puts "root gates: [lmap inst $root_gates {$inst getName}]"

# memory clock pins leave the tree while it is built, since the builder would give the
# memories a tree of their own, clocked well apart from the flops around them
set memory_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![sta::is_clock $pin]} continue
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} { set root_driver [list [$driver getInst] [[$driver getMTerm] getName]] }
    }
    dict lappend memory_pins $inst $iterm
    $iterm disconnect
  }
}

clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew

# each memory gets a buffer of its own on the tree net whose arrival, with that buffer and the
# wire to it, lands nearest a little ahead of the flops' mean. An early memory clock eases the
# memories' 50 ps of hold.
proc buffer_outputs {net} {
  set outputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] ni $::clock_buffers} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} { lappend outputs $output }
  }
  return $outputs
}

proc tree_nets {net} {
  set found [list $net]
  foreach output [buffer_outputs $net] { lappend found {*}[tree_nets $output] }
  return $found
}

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
}

set ::clock_tree_built 1
estimate_parasitics -placement
set mean [mean_clock_arrival $clock_port_name]
set target [expr {$mean - $memory_clock_lead}]
puts [format "flops' mean clock arrival %.1f ps" $mean]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign $root_driver root_inst root_pin
set candidates {}
foreach net [tree_nets [[$root_inst findITerm $root_pin] getNet]] {
  lappend candidates [list $net [net_arrival $net]]
}
set buffer_master [$db findMaster $memory_clock_buffer]
dict for {inst iterms} $memory_pins {
  set box [[lindex $iterms 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] net_x net_y
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
      set cost [expr {abs($arrival + $memory_buffer_delay + $distance - $target) + $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $distance $arrival] }
    }
  }
  lassign $best cost parent distance arrival
  set buffer [odb::dbInst_create $block $buffer_master "[$inst getName]_clock_buffer"]
  set net [odb::dbNet_create $block "[$inst getName]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms { $iterm connect $net }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s on %s, %.1f um away, arriving at %.1f ps" [$buffer getName] [$parent getName] $distance $arrival]
}

# a lockup latch at a chain end launches on the falling edge toward the next chain, so it gets a
# buffer on the tree net that lands it a little ahead of the flops' mean. That buys the
# half-cycle path to scan_out its time while the latch stays within the window of port registers.
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "" || ![string match DLL* [[$driver getMaster] getName]]} continue
  lassign [$driver getLocation] x y
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] net_x net_y
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
      set cost [expr {abs($arrival + $memory_buffer_delay + $distance - ($mean - $lockup_clock_lead)) + $distance / 4.0}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $arrival] }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "[$driver getName]_clock_buffer"]
  set net [odb::dbNet_create $block "[$driver getName]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 1]
  [$buffer findITerm Y] connect $net
  set clock_pin [$driver findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s on %s, arriving at %.1f ps" [$buffer getName] [[lindex $best 1] getName] [lindex $best 2]]
}

detailed_placement
check_placement -verbose
source flow/supplies.tcl
check_supplies $block

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1
dict for {inst iterms} $memory_pins {
  foreach iterm $iterms {
    puts "[$inst getName]/[[$iterm getMTerm] getName]"
    report_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(OUT).odb
write_def $::env(OUT).def
