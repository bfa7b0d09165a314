if {![info exists ::check_name]} {
  set ::check_name "FLAT TIMING"
}
set ::failures {}

proc fail {reason} {
  puts "$::check_name FAIL: $reason"
  exit 1
}

proc note_failure {reason} {
  lappend ::failures $reason
  puts "$::check_name FAIL: $reason"
}

proc say {line} {
  puts $line
  if {[info exists ::report]} { puts $::report $line }
}

# inputs, where a level timed alone has no engine netlist and may take the engine's Liberty view
set inputs {TOP_NETLIST TOP_SPEF SDC_FILE ENGINE_SDC}
if {![info exists ::level_alone]} {
  lappend inputs ENGINE_NETLIST ENGINE_SPEF
}
foreach name [concat $inputs TOP ENGINE NUM_ENGINES FLAT_CORNER SIGNOFF_MODE] {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name $inputs {
  if {![file readable $::env($name)]} { fail "$name $::env($name) is missing" }
}
set corner $::env(FLAT_CORNER)
if {$corner ni {SS TT FF}} { fail "FLAT_CORNER is $corner, not SS, TT or FF" }
set SIGNOFF_MODE $::env(SIGNOFF_MODE)
set engine_module $::env(ENGINE)

# libraries: the corner's cells and the memories' single view
foreach lib $::env([dict get {SS LIB_SLOW TT LIB_TYPICAL FF LIB_FAST} $corner]) { read_liberty $lib }
set cell_libraries [lmap library [get_libs *] { get_name $library }]
foreach lib $::env(MACRO_LIB_SLOW) { read_liberty $lib }
set memory_cells {}
foreach library [get_libs *] {
  if {[get_name $library] in $cell_libraries} continue
  foreach cell [get_lib_cells [get_name $library]/*] { lappend memory_cells [get_name $cell] }
}
if {[info exists ::level_alone] && [info exists ::env(BLOCK_LIB)]} {
  foreach lib $::env(BLOCK_LIB) { read_liberty $lib }
}

# link both levels
set netlists [list $::env(TOP_NETLIST)]
if {![info exists ::level_alone]} {
  set netlists [list $::env(ENGINE_NETLIST) $::env(TOP_NETLIST)]
}
foreach netlist $netlists {
  if {[catch { read_verilog $netlist } message]} { fail "read_verilog $netlist: $message" }
}

# the design is linked from Liberty alone, and errors and the timer's warnings fail the link
sta::with_output_to_variable link_log { set linked [link_design -no_black_boxes $::env(TOP)] }
foreach line [split $link_log \n] {
  if {[string trim $line] eq ""} continue
  puts $line
  if {[regexp {ERROR|WARNING STA-} $line]} { fail "link: $line" }
}
if {!$linked} { fail "link: $::env(TOP) does not link from the netlists and the libraries" }

set engines [get_cells -quiet -filter "ref_name == $engine_module" *]
set engine_names {}
if {![info exists ::level_alone]} {
  set engine_names [lmap engine $engines { get_full_name $engine }]
  if {[llength $engines] != $::env(NUM_ENGINES)} {
    fail "link: [llength $engines] instances of $engine_module, and $::env(NUM_ENGINES) are expected"
  }
  foreach engine $engines {
    if {[sta::Instance_is_leaf $engine]} { fail "link: [get_full_name $engine] is a leaf cell, not the engine's netlist" }
  }
}

# parasitics of the top, then the engine's once for each instance, each file read with its own divider
proc read_parasitics {file args} {
  sta::with_output_to_variable spef_log { set status [catch { read_spef {*}$args $file } message] }
  set faults [regexp -all -line {^\[ERROR} $spef_log]
  if {$status || $faults} { fail "read_spef $args $file: $message [string range $spef_log 0 400]" }
  set warnings [regexp -all -line {^\[WARNING} $spef_log]
  if {$warnings} {
    lappend ::spef_notes "read_spef $args $file: $warnings warnings, the first: [lindex [split [string trim $spef_log] \n] 0]"
    puts [lindex $::spef_notes end]
  }
}
set spef_notes {}
read_parasitics $::env(TOP_SPEF)
foreach engine $engine_names { read_parasitics $::env(ENGINE_SPEF) -path $engine }

# a driver without parasitics counts only where its net has loads, since outputs left open
# (spare sums, unused memory bits) have no wire to extract
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set open_drivers 0
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
    set unannotated_count $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    set partial_count $count
  } elseif {[string trim $line] ne ""} {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} { set pin [get_ports -quiet [string trim $line]] }
    if {$pin eq ""} { fail "parasitics: no pin [string trim $line] of the annotation report" }
    # a driver without a net, such as an unused output of a cell, counts as an open driver
    set net [get_nets -quiet -of_objects $pin]
    if {$section eq "partial"} {
      lappend partial [get_full_name $pin]
    } elseif {$net ni {"" NULL} && [llength [sta::net_load_pins $net]]} {
      lappend unannotated [get_full_name $pin]
    } else {
      incr open_drivers
    }
  }
}
if {![info exists unannotated_count] || ![info exists partial_count]} { fail "parasitics: the annotation report was not read" }
if {$unannotated_count != [llength $unannotated] + $open_drivers || $partial_count != [llength $partial]} {
  fail "parasitics: the annotation report lists other counts than it names"
}
set inside 0
foreach pin $unannotated {
  if {[lindex [split $pin /] 0] in $engine_names} { incr inside }
}
if {[llength $unannotated]} {
  note_failure "[llength $unannotated] loaded nets have no parasitics, [expr {[llength $unannotated] - $inside}] at the top\
    and $inside in the engines, the first [lindex $unannotated 0]"
}
if {[llength $partial]} { note_failure "[llength $partial] nets have parasitics only in part" }

# memories inside the engines keep the derates that the engine's SDC gives them, since the
# top's SDC names no memory
set memory_derates {}
set sdc [open $::env(ENGINE_SDC)]
foreach line [split [read $sdc] \n] {
  if {[regexp {^\s*set_timing_derate\s+-cell_delay\s} $line]} { lappend memory_derates $line }
}
close $sdc

# the top's constraints. The port budgets count from the mean clock arrival at the top's own
# registers, as when the top is timed alone, so the engines' registers are hidden while the SDC is read.
set ::clock_tree_built 1
rename ::all_registers ::flat_all_registers
proc ::all_registers {args} {
  set kept {}
  foreach object [::flat_all_registers {*}$args] {
    if {[lindex [split [get_full_name $object] /] 0] ni $::engine_names} { lappend kept $object }
  }
  return $kept
}
set status [catch { read_sdc $::env(SDC_FILE) } message]
rename ::all_registers {}
rename ::flat_all_registers ::all_registers
if {$status} { fail "read_sdc $::env(SDC_FILE): $message" }
foreach line $memory_derates { eval $line }
set_propagated_clock [all_clocks]

if {[info exists ::flat_load_only]} { return }

# report
file mkdir [file dirname $::env(OUT)]
set ::report [open $::env(OUT) w]
say "flat timing, mode $SIGNOFF_MODE, corner $corner"
say "top $::env(TOP_NETLIST) with $::env(TOP_SPEF)"
say "engine $::env(ENGINE_NETLIST) with $::env(ENGINE_SPEF), placed as [join $engine_names {, }]"
say "leaf instances [sta::network_leaf_instance_count]"
foreach line $memory_derates { say "engine memory derate: [string trim $line]" }

foreach note $spef_notes { say $note }
say "drivers without parasitics: [llength $unannotated] with loads, [llength $partial] in part, $open_drivers with no load"
foreach pin [concat $unannotated $partial] { puts $::report "  $pin" }

# endpoints. The timer counts an input port with no load as an unconstrained endpoint, though it
# starts no path, so such ports are listed apart and fail nothing.
sta::with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints -no_clock }
set unconstrained {}
set dangling {}
set unclocked 0
set section ""
foreach line [split $setup_log \n] {
  if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> count]} {
    set section endpoints
    set unconstrained_count $count
  } elseif {[regexp {There (?:are|is) (\d+) unclocked} $line -> count]} {
    set section clocks
    incr unclocked $count
  } elseif {[regexp {^Warning|^\[WARNING|^\[ERROR} $line]} {
    set section other
    note_failure "check_setup: $line"
  } elseif {[string trim $line] ne "" && $section eq "endpoints"} {
    set name [string trim $line]
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input" && ![llength [sta::net_load_pins [get_nets -of_objects $port]]]} {
      lappend dangling $name
    } else {
      lappend unconstrained $name
    }
  }
}
if {[info exists unconstrained_count] && $unconstrained_count != [llength $unconstrained] + [llength $dangling]} {
  fail "check_setup counts $unconstrained_count unconstrained endpoints and names [expr {[llength $unconstrained] + [llength $dangling]}]"
}
say "unconstrained endpoints: [llength $unconstrained], input ports with no load: [llength $dangling] ([join $dangling { }])"
foreach name $unconstrained { puts $::report "  $name" }
say "unclocked register pins: $unclocked"
if {[llength $unconstrained]} { note_failure "[llength $unconstrained] unconstrained endpoints, the first [lindex $unconstrained 0]" }
if {$unclocked} { note_failure "$unclocked register clock pins have no clock" }

# slack
proc slack_text {value} {
  if {abs($value) > 1e20} { return none }
  format %.1f $value
}
set engine_pins [get_pins -of_objects $engines]
foreach {side label} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set crossing [find_timing_paths -path_delay $side -through $engine_pins -group_path_count 1 -sort_by_slack]
  set crossing_worst [expr {[llength $crossing] ? [get_property [lindex $crossing 0] slack] : 1e30}]
  say [format "%-5s worst slack %s ps, total negative slack %.1f ps, worst across an engine boundary %s ps" \
    $label [slack_text $worst] $total [slack_text $crossing_worst]]
  set figures($label) [list $worst $total $crossing_worst]
  if {$worst < 0} { note_failure "$label slack [slack_text $worst] ps" }
}

# worst paths, all and across an engine boundary
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]
proc path_table {title paths} {
  say "\n$title"
  say [format "%9s  %-60s %s" "slack ps" startpoint endpoint]
  foreach path $paths {
    say [format "%9.1f  %-60s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  if {![llength $paths]} { say "  none" }
}
foreach {side label} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  path_table "worst $label paths" [lrange $paths 0 [expr {$path_count - 1}]]
  set paths [find_timing_paths -path_delay $side -through $engine_pins -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  path_table "worst $label paths across an engine boundary" [lrange $paths 0 [expr {$path_count - 1}]]
}
foreach {side label} {max setup min hold} {
  sta::with_output_to_variable text { report_checks -path_delay $side -format full_clock_expanded -digits 1 }
  puts $::report "\nworst $label path\n$text"
  sta::with_output_to_variable text {
    report_checks -path_delay $side -through $engine_pins -format full_clock_expanded -digits 1
  }
  puts $::report "\nworst $label path across an engine boundary\n$text"
}

# verdict, with a row for the summary of all runs
set verdict [expr {[llength $::failures] ? "FAIL" : "PASS"}]
say [format "\nflat %-6s %-6s %10s %11.1f %10s %11.1f %10s %10s   %s" $SIGNOFF_MODE $corner \
  [slack_text [lindex $figures(setup) 0]] [lindex $figures(setup) 1] [slack_text [lindex $figures(hold) 0]] \
  [lindex $figures(hold) 1] [slack_text [lindex $figures(setup) 2]] [slack_text [lindex $figures(hold) 2]] $verdict]
if {[llength $::failures]} {
  say "$::check_name FAIL: [join $::failures {; }]"
  close $::report
  exit 1
}
say "$::check_name PASS"
close $::report
