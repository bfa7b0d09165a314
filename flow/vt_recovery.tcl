source flow/load.tcl
source flow/checks.tcl
source flow/$::env(DESIGN).tcl

read_db $::env(IN).odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]
set db [ord::get_db]
extract_parasitics -for_timing

proc worst_setup {} { sta::worst_slack -max }
proc worst_hold {} { sta::worst_slack -min }
# leakage of the level at the slow corner, in mW, from the power report's total line
proc leakage {} {
  sta::with_output_to_variable text { report_power -corner slow }
  if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leak]} {
    fail_flow "the power report has no total line"
  }
  return [expr {$leak * 1e3}]
}

set setup_start [worst_setup]
set hold_start [worst_hold]
set leakage_start [leakage]
puts [format "routed: setup %.1f ps, hold %.1f ps, leakage at SS %.4f mW" $setup_start $hold_start $leakage_start]

# cells of the clock network keep their flavour, since a slower clock buffer moves arrivals and
# hold; the network is followed from the clock ports through every cell that is not a register
set clock_cells [dict create]
set queue {}
foreach port $clock_ports { lappend queue [[$block findBTerm $port] getNet] }
set seen [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}
puts "clock network: [dict size $clock_cells] cells kept"

# cells on paths from input ports and to output ports keep their flavour, and so do the other
# loads of those paths' nets, so that the level's timing view, against which the level above
# was built and balanced, stays as it was
proc stops_paths {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}
set port_cells [dict create]
set queue {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$port getName] in $clock_ports} continue
  if {[$port getIoType] eq "INPUT"} { lappend queue $net }
}
set seen [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[stops_paths $inst]} continue
    dict set port_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}
set queue {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$port getIoType] eq "OUTPUT"} { lappend queue $net }
}
set seen [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set port_cells [$inst getName] 1
    if {![$iterm isOutputSignal] || [stops_paths $inst]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        lappend queue [$input getNet]
      }
    }
  }
}
puts "port paths: [dict size $port_cells] cells kept"

# worst setup slack at the slow corner over a cell's outputs, in ps
proc cell_slack {inst} {
  set worst 1e6
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

# cells go one at a time, those with the most slack first, and a cell whose swap takes the
# level's worst slack under the floor goes back
set swapped 0
foreach {from to} {SL L L R} {
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $clock_cells $name] || [dict exists $port_cells $name] || [$master isSequential] || [$master isBlock]} continue
    if {![regexp "^(.*)_ASAP7_75t_${from}\$" [$master getName] -> base]} continue
    if {[$db findMaster ${base}_ASAP7_75t_$to] eq "NULL"} continue
    lappend candidates [list [cell_slack $inst] $inst ${base}_ASAP7_75t_$to [$master getName]]
  }
  set count 0
  set undone 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate - inst new old
    if {[cell_slack $inst] < $vt_setup_floor + $vt_recovery_margin} continue
    replace_cell [$inst getName] $new
    if {[worst_setup] < $vt_setup_floor} {
      replace_cell [$inst getName] $old
      incr undone
      continue
    }
    incr count
  }
  incr swapped $count
  puts [format "%s to %s: %d of %d cells, %d undone, setup %.1f ps, leakage at SS %.4f mW" \
    $from $to $count [llength $candidates] $undone [worst_setup] [leakage]]
}

set setup_end [worst_setup]
set hold_end [worst_hold]
set leakage_end [leakage]
puts [format "recovered: %d cells, setup %.1f ps, hold %.1f ps, leakage at SS %.4f mW" \
  $swapped $setup_end $hold_end $leakage_end]
if {$setup_end < min($vt_setup_floor, $setup_start)} {
  fail_flow "setup fell to $setup_end ps"
}
if {$hold_end < $hold_start - 0.5} {
  fail_flow "hold fell from $hold_start to $hold_end ps"
}

# each flavour has the same footprint and pins, so the routes stand as they are
write_db $::env(OUT).odb
write_def $::env(OUT).def
