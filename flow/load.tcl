read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEF) { read_lef $lef }
foreach lef $::env(MACRO_LEF) { read_lef $lef }

# one corner a session: the slow one unless a timing view asks for another. The repair stages
# behind the clock tree load the fast corner beside it, because hold into the memories, whose
# single view keeps its 50 ps of hold at every corner, binds there
if {[info exists ::env(TWO_CORNERS)]} {
  define_corners slow fast
  foreach lib $::env(LIB_SLOW) { read_liberty -corner slow $lib }
  foreach lib $::env(LIB_FAST) { read_liberty -corner fast $lib }
  foreach lib $::env(MACRO_LIB_SLOW) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
} else {
  set corner_libs $::env(LIB_SLOW)
  if {[info exists ::env(VIEW_LIBS)]} {
    set corner_libs $::env(VIEW_LIBS)
  }
  foreach lib $corner_libs { read_liberty $lib }
  foreach lib $::env(MACRO_LIB_SLOW) { read_liberty $lib }
}

# cells that repair and the clock tree may not add
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# hardened blocks: their slow view, and their fast view at the fast corner
if {[info exists ::env(BLOCK_LEF)]} {
  foreach lef $::env(BLOCK_LEF) { read_lef $lef }
  if {[info exists ::env(TWO_CORNERS)]} {
    foreach lib $::env(BLOCK_LIB) { read_liberty -corner slow $lib }
    foreach lib $::env(BLOCK_LIB_FAST) { read_liberty -corner fast $lib }
  } else {
    foreach lib $::env(BLOCK_LIB) { read_liberty $lib }
  }
}
