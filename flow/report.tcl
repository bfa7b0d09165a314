source flow/load.tcl
read_db $::env(IN).odb
set tree_built [info exists ::env(CLOCK_TREE_BUILT)]
set ::clock_tree_built $tree_built
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$tree_built} {
  source flow/$::env(DESIGN).tcl
  set_wire_rc -clock -layer $clock_wire_layer
}

# wires as placed, as globally routed, or extracted from the detailed routes
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
if {$parasitics eq "extracted"} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  extract_parasitics -for_timing
} else {
  estimate_parasitics -$parasitics
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells by kind and flavour
set counts [dict create]
set flavours [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match SDF* $name]} {
    set kind scan_flop
  } elseif {[string match DFF* $name]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind clock_gate
  } elseif {[string match DLL* $name]} {
    set kind lockup_latch
  } else {
    set kind logic
  }
  dict incr counts $kind
  if {$kind ni {macro tap} && [regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set report [open $::env(OUT) w]
puts $report "mode $::env(SIGNOFF_MODE)"
puts $report "parasitics $parasitics"
puts $report "corners [expr {[info exists ::env(TWO_CORNERS)] ? {slow fast} : {slow}}]"
puts $report [format "worst_setup_slack_ps %.1f" [sta::worst_slack -max]]
puts $report [format "total_negative_slack_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "worst_hold_slack_ps %.1f" [sta::worst_slack -min]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "core_area_um2 %.1f" $core_area]
dict for {kind count} $counts { puts $report "cells_$kind $count" }
set total [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours { puts $report [format "share_%s_pct %.1f" $flavour [expr {100.0 * $count / $total}]] }
if {$tree_built} {
  # flops' clock arrivals, midway between early and late, with latches and memories left out
  set scene {}
  if {[info exists ::env(TWO_CORNERS)]} {
    set scene {-scene slow}
  }
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    sta::with_output_to_variable text { report_arrival {*}$scene $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  set arrivals [lsort -real $arrivals]
  puts $report [format "clock_latency_min_ps %.1f" [lindex $arrivals 0]]
  puts $report [format "clock_latency_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  puts $report [format "clock_latency_max_ps %.1f" [lindex $arrivals end]]
  puts $report [format "clock_skew_ps %.1f" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  sta::with_output_to_variable skew { report_clock_skew -digits 1 }
  sta::with_output_to_variable latency { report_clock_latency -digits 1 }
  puts $report "$skew\n$latency"
}
close $report
puts [exec cat $::env(OUT)]
report_checks -path_delay max -format full_clock_expanded -digits 1
