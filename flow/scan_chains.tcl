source flow/load.tcl
read_db $::env(IN).odb
set block [ord::get_db_block]
set design [$block getName]

# shift clocks from the shift mode's constraints, whose time unit is the picosecond
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set shift_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend shift_clocks [get_full_name $source] [expr {[get_property $clock period] / 1000.0}]
  }
}

# port values in shift, and the memory pins that must stay low
set test_settings {test_mode 1 scan_en 1 rst_n 1 axil_rst_n 1}
set memory_enables {ce_in we_in ren_in wen_in}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc fail_chains {message} {
  puts "SCAN CHAINS FAIL: $message"
  exit 1
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  return ""
}

# source of a net behind its buffers and inverters, as a port, a cell or nothing, with the
# number of inverters passed
proc signal_source {net} {
  set inversions 0
  while {1} {
    set port [input_port_of $net]
    if {$port ne ""} { return [list port $port $inversions] }
    set driver [driver_of $net]
    if {$driver eq ""} { return [list none "" $inversions] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } else {
      return [list cell $inst $inversions]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# clock port and clock gates above a clock pin, nearest gate first
proc clock_of {iterm} {
  global clock_memo
  set net [$iterm getNet]
  if {$net eq "NULL"} { fail_chains "[plain [[$iterm getInst] getName]] has no clock" }
  set key [$net getId]
  if {[info exists clock_memo($key)]} { return $clock_memo($key) }
  lassign [signal_source $net] kind source inversions
  if {$inversions % 2} { fail_chains "the clock of net [plain [$net getName]] is inverted" }
  if {$kind eq "none"} { fail_chains "net [plain [$net getName]] has no clock source" }
  if {$kind eq "cell"} {
    set master [[$source getMaster] getName]
    if {![string match ICG* $master]} {
      fail_chains "the clock of net [plain [$net getName]] comes from $master [plain [$source getName]]"
    }
    lassign [clock_of [$source findITerm CLK]] port gates
    set result [list $port [linsert $gates 0 [plain [$source getName]]]]
  } else {
    set result [list $source {}]
  }
  set clock_memo($key) $result
  return $result
}

proc clock_fields {inst} {
  lassign [clock_of [$inst findITerm CLK]] port gates
  return [list $port [expr {[llength $gates] ? [lindex $gates 0] : "-"}]]
}

# chains of the blocks, from their chain files
set block_chains {}
if {[info exists ::env(BLOCK_CHAINS)]} {
  foreach path $::env(BLOCK_CHAINS) {
    set file [open $path]
    set module ""
    foreach line [split [read $file] \n] {
      set words [regexp -inline -all {\S+} $line]
      switch -- [lindex $words 0] {
        design { set module [lindex $words 1] }
        chain {
          lassign $words - number - - length inversion clocks
          dict set block_chains $module $number [list $length $inversion $clocks]
        }
      }
    }
    close $file
  }
}

# trace each chain from its scan output back to its scan input
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set chain_count [expr {max($chain_count, $index + 1)}]
  }
}
if {$chain_count == 0} { fail_chains "$design has no scan_in port" }

set chains {}
set on_chain {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set elements {}
  set inversions 0
  while {$net ne $start} {
    set driver [driver_of $net]
    if {$driver eq ""} { fail_chains "chain $chain: net [plain [$net getName]] has no driver" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set name [plain [$inst getName]]
    set cell [$master getName]
    set pin [[$driver getMTerm] getName]
    if {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> index]} {
      set module $cell
      if {![dict exists $block_chains $module $index]} {
        fail_chains "chain $chain: no chain file holds $module chain $index"
      }
      lassign [dict get $block_chains $module $index] length block_inversion clocks
      lappend elements [list segment $name $inversions $module $index $length $block_inversion $clocks]
      incr inversions $block_inversion
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
    } elseif {[string match SDF* $cell] && $pin eq "QN"} {
      lappend elements [list flop $name $inversions {*}[clock_fields $inst]]
      incr inversions
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(DLL|DHL)} $cell] && $pin eq "Q"} {
      lappend elements [list lockup $name $inversions {*}[clock_fields $inst]]
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      fail_chains "chain $chain: the path from scan_out\[$chain\] passes through pin $pin of $cell $name"
    }
    if {$net eq "NULL"} { fail_chains "chain $chain: an input of $name is open" }
    if {[llength $elements] > 200000} { fail_chains "chain $chain: no end found" }
  }

  # positions and inversions counted from the scan input
  set total [expr {$inversions % 2}]
  set ordered {}
  set position 0
  set clocks {}
  foreach element [lreverse $elements] {
    set kind [lindex $element 0]
    set after [lindex $element 2]
    switch $kind {
      flop {
        lassign $element - name - port gate
        lappend ordered [list flop $position $name [expr {($total + $after + 1) % 2}] $port $gate]
        incr position
        dict set on_chain $name 1
        if {$port ni $clocks} { lappend clocks $port }
      }
      lockup {
        lassign $element - name - port gate
        lappend ordered [list lockup $name $port $gate]
        dict set on_chain $name 1
      }
      segment {
        lassign $element - name - module index length block_inversion block_clocks
        lappend ordered [list segment $position $name $module $index $length \
          [expr {($total + $after + $block_inversion) % 2}]]
        incr position $length
        foreach port [split $block_clocks ,] {
          if {$port ni $clocks} { lappend clocks $port }
        }
      }
    }
  }
  lappend chains [list $chain $position $total [join $clocks ,] $ordered]
}

# clock gates with their parents and test enables
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [plain [$inst getName]]
  lassign [clock_of [$inst findITerm CLK]] port above
  set parent [expr {[llength $above] ? [lindex $above 0] : $port}]
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq "NULL"} { fail_chains "clock gate $name has no test enable" }
  lassign [signal_source [$test_enable getNet]] kind source inversions
  if {$kind ne "port" || $inversions % 2} {
    fail_chains "clock gate $name is not opened by a test port"
  }
  lappend gates [list $name $parent $source]
}

# memory enables and sequential cells left off the chains
set memories {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain [$inst getName]]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin in $memory_enables} { lappend memories [list $name $pin] }
    }
  } elseif {[regexp {^(DFF|SDF|DLL|DHL)} [$master getName]] && ![dict exists $on_chain $name]} {
    lappend unscanned [list $name {*}[clock_fields $inst]]
  }
}

set out [open $::env(OUT) w]
puts $out "# generated by flow/scan_chains.tcl from the final database of $design, not edited by hand"
puts $out "design $design"
puts $out "netlist [lindex [exec md5sum $::env(NETLIST)] 0]"
foreach {port period} $shift_clocks {
  puts $out "shift_clock $port $period"
}
foreach {port value} $test_settings {
  if {[$block findBTerm $port] ne "NULL"} { puts $out "set $port $value" }
}
foreach gate [lsort -dictionary -index 0 $gates] {
  puts $out "gate [join $gate]"
}
foreach memory [lsort -dictionary $memories] {
  puts $out "memory [join $memory] 0"
}
foreach flop [lsort -dictionary -index 0 $unscanned] {
  puts $out "unscanned [join $flop]"
}
foreach chain $chains {
  lassign $chain number length inversion clocks ordered
  puts $out "chain $number scan_in\[$number\] scan_out\[$number\] $length $inversion $clocks"
  foreach element $ordered {
    puts $out [join $element]
  }
  puts $out "end"
}
close $out

puts "scan chains of $design: [llength $chains], lengths [lmap chain $chains {lindex $chain 1}],\
 [llength $gates] clock gates, [llength $memories] memory enables, [llength $unscanned] flops off the chains"
