source flow/load.tcl
source flow/checks.tcl
source flow/$::env(DESIGN).tcl

read_db $::env(IN).odb
set block [ord::get_db_block]

# fill the gaps left in the rows, each flavour's rows with fill of their own implant
set fill_cells {}
foreach flavour {R L SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
check_placement -verbose
source flow/supplies.tcl
check_supplies $block

# a net inside the level that has a port's name but not its port, as the chain ends leave
# behind, would be joined to the port in the netlist, so it is renamed
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename ${name}_inner
    puts "renamed net $name to ${name}_inner"
  }
}

write_db $::env(OUT).odb
write_def $::env(OUT).def

# the netlist keeps taps and fill out, since they have no function
write_verilog -remove_cells "TAPCELL* $fill_cells" $::env(OUT).v
