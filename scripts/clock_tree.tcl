set ::check_name "CLOCK TREE"
set ::flat_load_only 1
set level $::env(CLOCK_LEVEL)
if {$level ni {engine top flat}} {
  puts "$::check_name FAIL: CLOCK_LEVEL is $level, not engine, top or flat"
  exit 1
}
if {$level ne "flat"} {
  set ::level_alone 1
}
source [file join [file dirname [info script]] flat_timing.tcl]

# insertion delay of a clock pin: midway between early and late arrival of the active edge,
# from that edge at the source
proc insertion {pin edge origin} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {$early eq "" || $late eq "" || abs($early) > 1e20 || abs($late) > 1e20} { return "" }
  expr {($early + $late) / 2.0 - $origin}
}

proc drives_clock {instance} {
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} { return 1 }
  }
  return 0
}

# sinks by clock and kind: flops of the top or of the level alone, flops inside the engines,
# memory pins and engine clock pins; clock gates and dividers are no sinks
set edge_triggered {}
foreach pin [all_registers -edge_triggered -clock_pins] { dict set edge_triggered [get_full_name $pin] 1 }
set reached {}
set groups {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set waveform [$clock waveform]
  foreach {edge option origin} [list rise -rise_clock [sta::time_sta_ui [lindex $waveform 0]] \
                                     fall -fall_clock [sta::time_sta_ui [lindex $waveform 1]]] {
    foreach pin [all_registers $option $clock -clock_pins] {
      set name [get_full_name $pin]
      if {[dict exists $reached $name]} continue
      dict set reached $name 1
      set instance [get_cells -of_objects $pin]
      set cell [get_property $instance ref_name]
      if {$cell in $memory_cells} {
        set kind memories
      } elseif {$cell eq $engine_module} {
        set kind engine_pins
      } elseif {[drives_clock $instance]} {
        continue
      } elseif {![dict exists $edge_triggered $name]} {
        continue
      } elseif {[lindex [split $name /] 0] in $engine_names} {
        set kind engine_flops
      } else {
        set kind flops
      }
      set delay [insertion $pin $edge $origin]
      if {$delay eq ""} {
        lappend unreached($clock_name) $name
        continue
      }
      dict lappend groups [list $clock_name $kind] $delay
    }
  }
  # the engines' clock pins in the flat design are hierarchical, and only the clock that reaches
  # the flops inside is counted there
  if {$level eq "flat" && [dict exists $groups [list $clock_name engine_flops]]} {
    set engine_clock_pin [expr {[info exists ::env(ENGINE_CLOCK_PIN)] ? $::env(ENGINE_CLOCK_PIN) : "clk"}]
    foreach engine $engine_names {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $engine]/$engine_clock_pin]
      set delay [expr {$pin eq "" ? "" : [insertion $pin rise [sta::time_sta_ui [lindex $waveform 0]]]}]
      if {$delay eq ""} {
        lappend unreached($clock_name) $engine/$engine_clock_pin
        continue
      }
      dict lappend groups [list $clock_name engine_pins] $delay
    }
  }
}

# every register clock pin must be reached by a clock
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $reached [get_full_name $pin]]} { lappend unclocked [get_full_name $pin] }
}
if {[llength $unclocked]} {
  note_failure "[llength $unclocked] register clock pins are reached by no clock, the first [lindex $unclocked 0]"
}
foreach clock_name [array names unreached] {
  note_failure "[llength $unreached($clock_name)] clock pins have no arrival of $clock_name, the first [lindex $unreached($clock_name) 0]"
}

# table
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
set lines {}
lappend lines [format "%-6s %-6s %-8s %-12s %6s %8s %8s %8s %8s   %s" level corner clock sinks count min mean max skew \
  "against the flops' mean"]
set flop_means {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach kind {flops engine_flops} {
    if {[dict exists $groups [list $clock_name $kind]]} {
      dict set flop_means $clock_name [mean [dict get $groups [list $clock_name $kind]]]
      break
    }
  }
  if {![dict exists $flop_means $clock_name]} {
    note_failure "$clock_name reaches no flop"
    continue
  }
  set reference [dict get $flop_means $clock_name]
  foreach kind {flops engine_flops memories engine_pins} {
    if {![dict exists $groups [list $clock_name $kind]]} continue
    set values [lsort -real [dict get $groups [list $clock_name $kind]]]
    set low [lindex $values 0]
    set high [lindex $values end]
    set against ""
    if {$kind ne "flops"} {
      set against [format "%+.1f to %+.1f" [expr {$low - $reference}] [expr {$high - $reference}]]
    }
    lappend lines [format "%-6s %-6s %-8s %-12s %6d %8.1f %8.1f %8.1f %8.1f   %s" $level $corner $clock_name $kind \
      [llength $values] $low [mean $values] $high [expr {$high - $low}] $against]
  }
}
if {[dict exists $flop_means clk] && [dict exists $flop_means axil_clk]} {
  lappend lines [format "%-6s %-6s clk against axil_clk, flops' mean latency: %+.1f ps" $level $corner \
    [expr {[dict get $flop_means clk] - [dict get $flop_means axil_clk]}]]
}

file mkdir [file dirname $::env(OUT)]
set table [open $::env(OUT) w]
foreach line $lines {
  puts $line
  puts $table $line
}
if {[llength $::failures]} {
  puts $table "$level $corner $::check_name FAIL: [join $::failures {; }]"
  close $table
  puts "$::check_name FAIL: [join $::failures {; }]"
  exit 1
}
close $table
puts "$::check_name PASS"
