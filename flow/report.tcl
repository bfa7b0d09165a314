source flow/load.tcl
read_db $::env(IN).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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
puts $report [format "worst_setup_slack_ps %.1f" [sta::worst_slack -max]]
puts $report [format "total_negative_slack_ps %.1f" [sta::total_negative_slack -max]]
puts $report [format "worst_hold_slack_ps %.1f" [sta::worst_slack -min]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "core_area_um2 %.1f" $core_area]
dict for {kind count} $counts { puts $report "cells_$kind $count" }
set total [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours { puts $report [format "share_%s_pct %.1f" $flavour [expr {100.0 * $count / $total}]] }
close $report
puts [exec cat $::env(OUT)]
report_checks -path_delay max -format full_clock_expanded -digits 1
