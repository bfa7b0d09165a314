set top $::env(DESIGN)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# libraries, slow corner
foreach lib $::env(LIB_SLOW) { read_liberty $lib }
foreach lib $::env(MACRO_LIB_SLOW) { read_liberty $lib }

# cells without a scan twin stay out, since scan insertion swaps every flop for SDFH or SDFL
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
              ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

read_rtl -top $top {*}$::env(RTL_FILES)
foreach module $::env(SYNTH_BLACKBOX) { read_rtl -blackbox $module }

# synchronizers keep their module, so that layout can leave them out of the scan chains
set_keep_hierarchy reset_sync*

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R
if {[info exists ::env(CLOCK_GATE_MAX_BITS)] && $::env(CLOCK_GATE_MAX_BITS) ne ""} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -max_bits $::env(CLOCK_GATE_MAX_BITS) -free_trees
}

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages
write_hints $out/hints

write_netlist $out/synth.v
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_cell_usage -flat > $out/cells_flat.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
