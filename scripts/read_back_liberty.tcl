set level $::env(LEVEL)
set view_dir $::env(VIEW_DIR)
set corners {SS TT FF}

proc fail {reason} {
  puts "READ BACK FAIL: $::level liberty: $reason"
  exit 1
}

# each corner's view as a corner of its own
define_corners {*}$corners
foreach corner $corners {
  set file $view_dir/${level}_$corner.lib
  if {![file readable $file]} { fail "$file is missing" }
  if {[catch { read_liberty -corner $corner $file } message]} { fail "read_liberty $file: $message" }
}
foreach corner $corners {
  if {[get_libs -quiet ${level}_$corner] eq ""} { fail "no library ${level}_$corner" }
  if {[get_lib_cells -quiet ${level}_$corner/$level] eq ""} { fail "library ${level}_$corner has no cell $level" }
}

# pins and buses, which every corner must give alike
proc pin_list {corner} {
  set pins {}
  foreach pin [get_lib_pins ${::level}_$corner/$::level/*] {
    lappend pins "[get_name $pin] [get_property $pin direction]"
  }
  lsort -unique $pins
}
set pins [pin_list SS]
foreach corner {TT FF} {
  if {[pin_list $corner] ne $pins} { fail "the pins at $corner differ from those at SS" }
}
set cell [sta::find_liberty_cell $level]
set buses {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  if {[$port is_bus]} { lappend buses [$port name] [$port bus_name] }
}
$iterator finish

# bit pins for the comparison with the LEF, and a wrapper that places the cell once with every
# pin or bus on a port of its own name
set pin_file [open $::env(OUT).pins w]
set names {}
set declarations {}
set clocks {}
foreach pin [get_lib_pins ${level}_SS/$level/*] {
  set name [get_name $pin]
  set direction [get_property $pin direction]
  if {$direction ni {input output inout}} continue
  if {![dict exists $buses $name]} { puts $pin_file "$name $direction" }
  if {[regexp {^(.*)\[\d+\]$} $name -> base] && [dict exists $buses $base]} continue
  set range ""
  if {[dict exists $buses $name]} { regexp {\[.*\]} [dict get $buses $name] range }
  lappend names $name
  lappend declarations "  $direction $range $name;"
  if {[get_property $pin is_clock]} { lappend clocks $name }
}
close $pin_file

set wrapper_file $::env(OUT).wrapper.v
set wrapper [open $wrapper_file w]
puts $wrapper "module ${level}_view ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  $level view ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
if {![link_design ${level}_view]} { fail "the cell does not link in a wrapper" }
if {![llength $clocks]} { fail "no pin is a clock" }

# ports at the cell's pins, without drivers or wires, against a long clock; every data port is
# timed against each clock, so that each path is seen launched and caught on the rising edge
set period 100000
foreach clock $clocks { create_clock -name $clock -period $period [get_ports $clock] }
set data_inputs [lmap port [all_inputs] { if {[get_name $port] in $clocks} continue; set port }]
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set_propagated_clock [all_clocks]

# the worst slack over the clocks, of paths that start at the clock into an output or end at it
# from an input
proc worst_slack {corner side ports} {
  set worst ""
  foreach clock $::clocks {
    if {$ports eq "outputs"} {
      set paths [find_timing_paths -corner $corner -path_delay $side -rise_from [get_clocks $clock] -to [all_outputs] \
        -group_path_count 1 -sort_by_slack]
    } else {
      set paths [find_timing_paths -corner $corner -path_delay $side -from $::data_inputs -rise_to [get_clocks $clock] \
        -group_path_count 1 -sort_by_slack]
    }
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# per corner: clock to output, late and early, and the largest setup and hold at an input
set report [open $::env(OUT) w]
puts $report [format "%-6s %12s %12s %10s %10s" corner clk_to_q_max clk_to_q_min setup_max hold_max]
foreach corner $corners {
  set output_late [worst_slack $corner max outputs]
  set output_early [worst_slack $corner min outputs]
  set input_setup [worst_slack $corner max inputs]
  set input_hold [worst_slack $corner min inputs]
  foreach figure {output_late output_early input_setup input_hold} {
    if {[set $figure] eq ""} { fail "no $figure path at $corner" }
  }
  set figures($corner) [list [expr {$period - $output_late}] $output_early [expr {$period - $input_setup}] [expr {-$input_hold}]]
  puts $report [format "%-6s %12.1f %12.1f %10.1f %10.1f" $corner {*}$figures($corner)]
}
close $report

# a view that took another corner's delays shows here, as in a fast view with slow clock-to-output
foreach {slower faster} {SS TT TT FF} {
  foreach index {0 1} label {late early} {
    if {[lindex $figures($slower) $index] <= [lindex $figures($faster) $index]} {
      fail "clock to output ($label) at $faster is not shorter than at $slower"
    }
  }
}
puts "READ BACK PASS: $level liberty, [llength $pins] pins and buses, clock pins [join $clocks {, }]"
