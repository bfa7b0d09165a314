foreach lef $::env(POWER_LEF) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set SIGNOFF_MODE func
source $::env(SDC_FILE)

set folder $::env(POWER_DIR)
set level $::env(POWER_LEVEL)
set marker [open $folder/$level.parasitics w]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts $marker $::env(SPEF)
} else {
  puts $marker none
}
close $marker

# one activity read per window and instance of the level
foreach scopes [lsort [glob $folder/*.scopes]] {
  set stream [open $scopes]
  set rows [split [string trim [read $stream]] "\n"]
  close $stream
  foreach row $rows {
    lassign [split $row " "] label scope run
    if {![string match $::env(POWER_LABELS) $label]} {
      continue
    }
    read_saif -scope $scope [file rootname $scopes].saif
    report_activity_annotation > $folder/$run.$label.annotation
    report_power -format json > $folder/$run.$label.json
    puts "POWER $run $label $scope"
  }
}
