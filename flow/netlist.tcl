source flow/load.tcl
read_db $::env(IN).odb
set block [ord::get_db_block]

# the equivalence copy drops the chain outputs, which the RTL ties low, and bridges the lockup
# latches, which lie on the shift path alone; with scan_en held low neither is observable
if {[info exists ::env(SCAN_FREE)]} {
  foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
  foreach inst [$block getInsts] {
    if {![string match "scan_lockup_*" [$inst getName]]} continue
    set input [[$inst findITerm D] getNet]
    set output [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
  }
}
write_verilog $::env(OUT)
