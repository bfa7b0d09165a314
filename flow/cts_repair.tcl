source flow/load.tcl
source flow/checks.tcl
source flow/$::env(DESIGN).tcl

read_db $::env(IN).odb

# port budgets count from the tree's mean arrival once the tree is built, so the SDC is read again
set ::clock_tree_built 1
sta::with_output_to_variable sdc_log { read_sdc $::env(SDC_FILE) }
puts -nonewline $sdc_log
check_constraints $sdc_log
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# unread inputs keep their port buffers, which repair would take out as unloaded
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1} {
      set_dont_touch [get_cells [$inst getName]]
      puts "kept [$inst getName] on unread input [$bterm getName]"
    }
  }
}

repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
source flow/supplies.tcl
check_supplies $block
check_timed_endpoints

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
write_db $::env(OUT).odb
write_def $::env(OUT).def
