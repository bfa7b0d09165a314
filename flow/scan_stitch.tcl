set db [ord::get_db]
set block [ord::get_db_block]

# clock tree of a flop
# the tree is the output of the highest gate that feeds other gates, else the port, and the
# root is the port itself
proc clock_trace {inst} {
  set net [[$inst findITerm CLK] getNet]
  set tree ""
  while {1} {
    set driver ""
    set feeds_gates 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} { set feeds_gates 1 }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} break
    if {$feeds_gates} { set tree [$net getName] }
    set net [[$driver findITerm CLK] getNet]
  }
  if {$tree eq ""} { set tree [$net getName] }
  return [list [$net getName] $tree]
}

# scan flops of each clock port sorted into columns of equal count, each walked up and down
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lassign [clock_trace $inst] root tree
    dict lappend flops $root [list $inst $x $y $tree]
  }
}
set chains {}
foreach {root chain_numbers} $scan_chain_groups {
  if {![dict exists $flops $root]} continue
  set members_of_root [lsort -integer -index 1 [dict get $flops $root]]
  set total [llength $members_of_root]
  set count [llength $chain_numbers]
  set start 0
  foreach chain $chain_numbers {
    set index [lsearch $chain_numbers $chain]
    set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set members [lrange $members_of_root $start [expr {$start + $length - 1}]]
    incr start $length
    set direction [expr {$index % 2 ? "-decreasing" : "-increasing"}]
    set members [lsort -integer -index 2 $direction $members]

    # the larger tree first, so that a chain passes between trees at most once
    set groups {}
    foreach member $members {
      dict lappend groups [lindex $member 3] $member
    }
    set order {}
    dict for {tree group} $groups {
      lappend order [list [llength $group] $tree]
    }
    set members {}
    foreach entry [lsort -integer -decreasing -index 0 $order] {
      lappend members {*}[dict get $groups [lindex $entry 1]]
    }
    dict set chains $chain $members
  }
}

proc add_lockup {chain number source net} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_master] "scan_lockup_${chain}_$number"]
  [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  set out [odb::dbNet_create $block "scan_lockup_${chain}_${number}_q"]
  [$latch findITerm Q] connect $out
  $latch setLocation {*}[$source getLocation]
  $latch setPlacementStatus PLACED
  return [list $latch $out]
}

# stitching
# a chain follows an engine's chain where one drives the output port (at the top), and starts at
# its scan input otherwise; the constant that the RTL put on the output port is then removed
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# placement may have put buffers between an engine and the port
proc chain_source {net} {
  set driver [net_driver $net]
  while {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  return $driver
}

proc remove_dead_cone {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {[llength $inputs] != 1} return
    set net [lindex $inputs 0]
  }
}

set record [open $::env(OUT)_chains.txt w]
set lockups 0
dict for {chain members} $chains {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set head [$port getNet]
  set driver [chain_source $head]
  set from_block [expr {$driver ne "" && [[[$driver getInst] getMaster] isBlock]}]
  if {$from_block} {
    set net $head
  } else {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  }
  set previous ""
  foreach member $members {
    lassign $member inst x y tree
    if {$previous ne "" && [lindex $previous 3] ne $tree} {
      lassign [add_lockup $chain $lockups [lindex $previous 0] $net] latch net
      puts $record "$chain [$latch getName]"
      incr lockups
    }
    [$inst findITerm SI] connect $net
    puts $record "$chain [$inst getName]"
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
    set previous $member
  }

  # a block's chain ends in a lockup latch, since the next tree is not known
  if {$chain_end_lockup && $previous ne ""} {
    lassign [add_lockup $chain $lockups [lindex $previous 0] $net] latch net
    puts $record "$chain [$latch getName]"
    incr lockups
  }

  $port disconnect
  $port connect $net
  if {!$from_block} { remove_dead_cone $head }
}
close $record
puts "scan chains: [dict size $chains], lengths [lmap {chain members} $chains {llength $members}], lockup latches $lockups"
