read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) { read_lef $lef }
foreach lef $::env(MACRO_LEF) { read_lef $lef }

# one corner a session: the slow one unless a timing view asks for another
set corner_libs $::env(LIB_SLOW)
if {[info exists ::env(VIEW_LIBS)]} {
  set corner_libs $::env(VIEW_LIBS)
}
foreach lib $corner_libs { read_liberty $lib }
foreach lib $::env(MACRO_LIB_SLOW) { read_liberty $lib }

if {[info exists ::env(BLOCK_LEF)]} {
  foreach lef $::env(BLOCK_LEF) { read_lef $lef }
  foreach lib $::env(BLOCK_LIB) { read_liberty $lib }
}
