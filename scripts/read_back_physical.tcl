set level $::env(LEVEL)
set netlist $::env(VIEW_DIR)/${level}_physical.v

proc fail {reason} {
  puts "READ BACK FAIL: $::level physical netlist: $reason"
  exit 1
}

if {![file readable $netlist]} { fail "$netlist is missing" }
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)] { read_lef $lef }
if {[info exists ::env(BLOCK_LEF)]} { read_lef $::env(BLOCK_LEF) }
if {[catch { read_verilog $netlist } message]} { fail "read_verilog: $message" }
if {[catch { link_design $level } message]} { fail "link: $message" }
set block [ord::get_db_block]

# every supply pin on its rail, one net of each kind with a port, and the cells without a signal
# pin counted apart
set physical 0
set open_supplies 0
set rails {POWER {} GROUND {}}
set masters {}
foreach inst [$block getInsts] {
  set signals 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        incr open_supplies
      } else {
        dict set rails [$iterm getSigType] [$net getName] $net
      }
    } else {
      incr signals
    }
  }
  if {!$signals} {
    incr physical
    dict incr masters [[$inst getMaster] getName]
  }
}
set instances [llength [$block getInsts]]
if {$open_supplies} { fail "$open_supplies supply pins are on no net" }
dict for {kind nets} $rails {
  if {[dict size $nets] != 1} { fail "the [string tolower $kind] pins are on [dict size $nets] nets ([join [dict keys $nets] {, }])" }
  if {![llength [[lindex [dict values $nets] 0] getBTerms]]} { fail "the [string tolower $kind] net [dict keys $nets] has no port" }
}

# the logical netlist holds the rest, as its own read-back counted them
if {![file readable $::env(LOGICAL_REPORT)]} { fail "no count from the logical netlist's read-back" }
set logical_report [open $::env(LOGICAL_REPORT)]
if {![regexp -line {^leaf instances (\d+)} [read $logical_report] -> logical]} { fail "$::env(LOGICAL_REPORT) gives no count" }
close $logical_report
if {$instances - $physical != $logical} {
  fail "[expr {$instances - $physical}] instances with a function, and the logical netlist has $logical"
}
puts "READ BACK PASS: $level physical netlist, $instances instances, $physical of them without a function\
  ([llength [dict keys $masters]] masters)"
