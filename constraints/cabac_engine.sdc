# layout runs leave SIGNOFF_MODE unset and get the functional clocks with the test controls
# free, so that placement and repair also see the scan paths
if {![info exists SIGNOFF_MODE]} {
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set SIGNOFF_MODE $::env(SIGNOFF_MODE)
  } else {
    set SIGNOFF_MODE layout
  }
}

# core clock
if {$SIGNOFF_MODE eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1250
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the memories have a typical view only, so they get twice the derate of the cells
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x128}]

# test controls
if {$SIGNOFF_MODE eq "shift"} {
  # shift mode: every chain shifts with the root gate held open
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$SIGNOFF_MODE eq "func"} {
  # functional mode: scan and test logic are idle
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
# a timing view is written without the drivers, which the model would count into every arc
if {![info exists ::env(TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# the partner of every port register stands in the top's 42 um spine, so an input's outside
# share is a clock-to-output and up to 50 um of buffered wire (about 150 ps at SS) and an
# output's adds one merge stage of the crossbar (about 300 ps), and 300 and 450 ps leave the
# top 150 ps of margin on either
set engine_inputs [get_ports {desc_valid desc_data* desc_last bs_in_valid bs_in_data* bs_in_first bs_in_last se_out_ready}]
set engine_outputs [get_ports {desc_ready bs_in_room se_out_valid se_out_data* se_out_first se_out_last se_out_pipe* status_*}]
set_input_delay {*}$outside -max 300 $engine_inputs
set_input_delay {*}$outside -min 0 $engine_inputs
set_output_delay {*}$outside -max 450 $engine_outputs
set_output_delay {*}$outside -min 0 $engine_outputs

# clk_en and rst_n are caught by flops on the free-running clock at the root gate, about
# 200 ps ahead of the mean arrival that these delays count from, so 750 ps are left inside
set_input_delay {*}$outside -max 300 [get_ports {clk_en rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {clk_en rst_n}]

# scan
set_input_delay {*}$outside -max 300 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
