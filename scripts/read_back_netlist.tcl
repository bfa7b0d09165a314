set level $::env(LEVEL)
set mode $::env(SIGNOFF_MODE)
set view_dir $::env(VIEW_DIR)

proc fail {reason} {
  puts "READ BACK FAIL: $::level netlist, parasitics and $::mode constraints: $reason"
  exit 1
}

# errors and the timer's warnings fail a step, which runs at global level
proc quiet {step script} {
  set ::step_script $script
  sta::with_output_to_variable log { set ::step_status [catch { uplevel #0 $::step_script } ::step_message] }
  foreach line [split $log \n] {
    if {[regexp {ERROR|Error|WARNING|Warning} $line]} { fail "$step: $line" }
  }
  if {$::step_status} { fail "$step: $::step_message" }
}

foreach name {netlist parasitics constraints} file [list $view_dir/$level.v $view_dir/$level.spef $view_dir/${level}_$mode.sdc] {
  if {![file readable $file]} { fail "the $name $file is missing" }
}

# slow corner: the kit's cells and the memories, whose own warnings are left unread, and at the
# top the engine's view
foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIB_SLOW)] {
  sta::with_output_to_variable log { set ::step_status [catch { read_liberty $::lib } ::step_message] }
  if {$::step_status} { fail "read_liberty $lib: $::step_message" }
}
if {[info exists ::env(BLOCK_LIB)]} {
  quiet "read_liberty $::env(BLOCK_LIB)" { read_liberty $::env(BLOCK_LIB) }
}

quiet "read_verilog" { read_verilog $view_dir/$level.v }
quiet "link" { if {![link_design -no_black_boxes $level]} { error "$level does not link" } }

# the mode's constraints name only objects of the netlist
quiet "read_sdc" { read_sdc $view_dir/${level}_$mode.sdc }
if {![llength [all_clocks]]} { fail "the constraints define no clock" }

# every driver with loads has parasitics. The timer's annotation report needs the constraints read
# first, or it crashes
quiet "read_spef" { read_spef $view_dir/$level.spef }
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[string trim $line] ne "" && $section ne ""} {
    set name [string trim $line]
    set object [get_pins -quiet $name]
    if {$object eq ""} { set object [get_ports -quiet $name] }
    if {$object eq ""} { fail "the annotation report names $name, which the netlist lacks" }
    set net [get_nets -quiet -of_objects $object]
    set loads 0
    if {$net ni {"" NULL}} {
      set loads [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]]
    }
    if {$section eq "partial" || $loads} { lappend unannotated $name }
  }
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded drivers lack parasitics in part or whole, the first [lindex $unannotated 0]"
}

# report
set report [open $::env(OUT) w]
puts $report "level $level, mode $mode, slow corner"
puts $report "leaf instances [sta::network_leaf_instance_count]"
puts $report "clocks [join [lmap clock [all_clocks] { get_name $clock }] {, }]"
foreach side {max min} label {setup hold} {
  puts $report [format "worst %s slack %.1f ps" $label [sta::worst_slack -$side]]
}
close $report
puts "READ BACK PASS: $level netlist, parasitics and $mode constraints, [sta::network_leaf_instance_count] instances"
