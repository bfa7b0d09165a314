source flow/load.tcl
source flow/checks.tcl
source flow/$::env(DESIGN).tcl

read_db $::env(IN).odb
set db [ord::get_db]
set block [ord::get_db_block]

# synchronizer flops stay plain, found as instances of module reset_sync in the netlist
set synchronizers {}
set netlist [open $::env(NETLIST)]
foreach line [split [read $netlist] \n] {
  if {[regexp {^\s*reset_sync\S*\s+(\S+)\s*\(} $line -> name]} {
    lappend synchronizers [string map {\\ ""} $name]
  }
}
close $netlist
puts "synchronizers left out of scan: $synchronizers"

set scan_enable [[$block findBTerm scan_en] getNet]

# each flop gets its scan twin under its own name, with its scan enable tied to the port
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![regexp {^DFF(H|L)QNx([1-3])_ASAP7_75t_(R|L|SL)$} [$master getName] -> edge drive flavour]} continue
  set skip 0
  foreach prefix $synchronizers {
    if {[string match "$prefix/*" $name]} { set skip 1 }
  }
  if {$skip} continue

  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# leaf clock gates from synthesis come with their test enable tied low, which would stop their
# flops in shift, so the test enable joins scan_en; the root gate keeps test_mode
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  set tied 0
  if {$net eq "NULL"} {
    set tied 1
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
    }
  }
  if {!$tied} continue
  if {$net ne "NULL"} { $test_enable disconnect }
  $test_enable connect $scan_enable
  incr opened
}
puts "leaf clock gates opened by scan_en: $opened"

source flow/supplies.tcl
check_supplies $block
write_db $::env(OUT).odb
write_def $::env(OUT).def
