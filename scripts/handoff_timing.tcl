set ::check_name "HANDOFF TIMING"
set ::flat_load_only 1
set timing_level $::env(TIMING_LEVEL)
if {$timing_level ni {view flat}} {
  puts "$::check_name FAIL: TIMING_LEVEL is $timing_level, not view or flat"
  exit 1
}
if {$timing_level eq "view"} {
  set ::level_alone 1
}

# the hand-off netlists leave output pins that drive nothing without a net, and the loader asks
# for the loads of each such pin's net, so an absent net is given no loads
rename ::sta::net_load_pins ::sta::handoff_net_load_pins
proc ::sta::net_load_pins {net} {
  if {$net in {"" NULL}} { return {} }
  ::sta::handoff_net_load_pins $net
}
source [file join [file dirname [info script]] flat_timing.tcl]

if {[llength $engines] != $::env(NUM_ENGINES)} {
  fail "[llength $engines] instances of $engine_module, and $::env(NUM_ENGINES) are expected"
}

# every path that an engine launches passes its clock pin, so that pin is left out of the inputs
set engine_inputs [get_pins -of_objects $engines -filter "direction == input && name != clk"]
set engine_outputs [get_pins -of_objects $engines -filter "direction == output"]

# the worst path of a kind: slack, startpoint and endpoint
proc worst_path {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return [list none - -] }
  set path [lindex $paths 0]
  list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

# paths of the top alone start and end at its own registers and ports
set engine_instances [lmap engine $engines { get_full_name $engine }]
proc outside_engines {objects} {
  lmap object $objects {
    if {[lindex [split [get_full_name $object] /] 0] in $::engine_instances} continue
    set object
  }
}
set top_starts [concat [outside_engines [all_registers -clock_pins]] [all_inputs]]
# clock gate enables are no register data pins, but their checks are paths of the top too
set top_ends [concat [outside_engines [all_registers -data_pins]] [get_pins */ENA] [all_outputs]]

# one line a kind of path: all, the top alone, into an engine, out of one, and each way between
# the two clocks, whose margin bounds an offset between the clock pins
set report [open $::env(OUT) w]
foreach {side label} {max setup min hold} {
  foreach {kind options} [list all {} top [list -from $top_starts -to $top_ends] into [list -through $engine_inputs] \
                              out_of [list -through $engine_outputs] \
                              axil_to_clk [list -from [get_clocks axil_clk] -to [get_clocks clk]] \
                              clk_to_axil [list -from [get_clocks clk] -to [get_clocks axil_clk]]] {
    lassign [worst_path $side {*}$options] slack start end
    puts $report [format "%-4s %-5s %-2s %-5s %-11s %8s  %s -> %s" $timing_level $SIGNOFF_MODE $corner $label $kind $slack $start $end]
  }
}
foreach {side label} {max setup min hold} {
  sta::with_output_to_variable text { report_checks -path_delay $side -format full_clock_expanded -digits 1 }
  puts $report "\nworst $label path\n$text"
}
close $report
puts "$::check_name DONE"
