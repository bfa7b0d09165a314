proc fail_flow {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# every supply pin of every instance is on a net of its kind
proc check_supplies {block} {
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    fail_flow "[llength $open] supply pins unconnected, such as [lrange $open 0 4]"
  }
}

# macros inside the core, on the manufacturing grid, in a legal orientation, overlapping nothing
proc check_macros {block} {
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail_flow "macro $name is not fixed"
    }
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      fail_flow "macro $name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      fail_flow "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      fail_flow "macro $name is turned to [$inst getOrient], which takes its M4 pins off a horizontal track"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        fail_flow "macros $name and $other overlap"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
}

# every signal pin of a macro is centred on a track of its layer, or the router finds no way in
proc check_macro_pins {block} {
  set off {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
      set grid [$block findTrackGrid $layer]
      set box [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set tracks [$grid getGridY]
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set tracks [$grid getGridX]
      }
      if {[lsearch -sorted -integer $tracks $centre] < 0} {
        lappend off "[$inst getName]/[$mterm getName]"
      }
    }
  }
  if {[llength $off]} {
    fail_flow "[llength $off] macro pins lie off the tracks of their layer, such as [lrange $off 0 2]"
  }
}

# every constraint matches an object, and every endpoint is timed
proc check_constraints {log_text} {
  if {[regexp -line {^.*(not found|matches nothing|no objects? match).*$} $log_text line]} {
    fail_flow "a constraint matches nothing: $line"
  }
}

# an input that nothing reads is listed by the timer as an endpoint, and is left to the
# structure check of sign-off
proc check_timed_endpoints {} {
  set report [sta::with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock }]
  set unread {}
  set rest {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [regexp {There are \d+ unconstrained endpoints} $name]} continue
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"
        && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
      lappend unread $name
    } else {
      lappend rest $line
    }
  }
  if {[llength $unread]} {
    puts "unread inputs, not timed: $unread"
  }
  if {[llength $rest]} {
    puts $text
    fail_flow "unconstrained endpoints or unclocked registers"
  }
}
