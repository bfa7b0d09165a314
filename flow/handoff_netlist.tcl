source flow/load.tcl
read_db $::env(IN).odb
set block [ord::get_db_block]

# physical netlist: every cell with its supplies
write_verilog -include_pwr_gnd $::env(OUT)_physical.v

# cells without a signal pin (fill, decap, taps) have no function
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals [lmap term [$master getMTerms] { if {[$term getSigType] in {POWER GROUND}} continue; set term }]
  if {![llength $signals]} { lappend physical [$master getName] }
}

# nor does a tie cell whose output reaches no other pin
set dropped 0
foreach inst [$block getInsts] {
  set inputs 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { incr inputs }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {!$inputs && !$loads && [[$inst getMaster] getName] ni $physical} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}

# logical netlist
write_verilog -remove_cells $physical $::env(OUT).v
puts "physical-only masters: [llength $physical] ([join $physical { }]), unloaded tie cells dropped: $dropped"
