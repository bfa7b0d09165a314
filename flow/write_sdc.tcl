source flow/load.tcl
read_db $::env(IN).odb

# the mode's constraints as the routed level reads them, with the port budgets resolved
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -digits 4 $::env(OUT)
