# layout runs leave SIGNOFF_MODE unset and get the functional clocks with the test controls
# free, so that placement and repair also see the scan paths
if {![info exists SIGNOFF_MODE]} {
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set SIGNOFF_MODE $::env(SIGNOFF_MODE)
  } else {
    set SIGNOFF_MODE layout
  }
}

# clk and axil_clk: axil_clk is clk divided by two outside the block, with rising edges on
# every second edge of clk, and both are timed together as one synchronous pair
if {$SIGNOFF_MODE eq "shift"} {
  set clk_period 10000
  set axil_period 10000
} else {
  set clk_period 1250
  set axil_period 2500
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axil_clk -period $axil_period -waveform [list 0 [expr {$axil_period / 2}]] [get_ports axil_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk axil_clk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
if {$SIGNOFF_MODE eq "shift"} {
  # shift mode: every chain shifts with the root gates held open
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$SIGNOFF_MODE eq "func"} {
  # functional mode: scan and test logic are idle
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival axil_clk]

# resets: each enters its own two-stage synchronizer, on both edges, so only the wire from the
# pin to the first stage is bounded, at half a core period to keep the pin anywhere on the die.
# The delays count from the clock edge at the pin, not from the tree's mean arrival, which the
# bound leaves out.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock axil_clk 0 [get_ports axil_rst_n]
set_max_delay -ignore_clock_latency 625 -from [get_ports {rst_n axil_rst_n}]
# no hold check: the synchronizer's first stage takes any arrival
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

# bitstream from the DMA across the die
set bitstream_inputs [get_ports {bs_in_valid bs_in_data* bs_in_engine* bs_in_first bs_in_last}]
set_input_delay {*}$core_clock -max 680 $bitstream_inputs
set_input_delay {*}$core_clock -min 0 $bitstream_inputs
set_output_delay {*}$core_clock -max 680 [get_ports bs_in_ready*]
set_output_delay {*}$core_clock -min 0 [get_ports bs_in_ready*]

# syntax elements to the adjacent pipes
set_input_delay {*}$core_clock -max 500 [get_ports se_out_ready*]
set_input_delay {*}$core_clock -min 0 [get_ports se_out_ready*]
set element_outputs [get_ports {se_out_valid* se_out_data* se_out_engine* se_out_first* se_out_last*}]
set_output_delay {*}$core_clock -max 500 $element_outputs
set_output_delay {*}$core_clock -min 0 $element_outputs

# control
set control_inputs [get_ports {s_axil_awvalid s_axil_awaddr* s_axil_awprot* s_axil_wvalid s_axil_wdata* s_axil_wstrb*
  s_axil_bready s_axil_arvalid s_axil_araddr* s_axil_arprot* s_axil_rready}]
set control_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp* s_axil_arready
  s_axil_rvalid s_axil_rdata* s_axil_rresp* irq}]
set_input_delay {*}$register_clock -max 1250 $control_inputs
set_input_delay {*}$register_clock -min 0 $control_inputs
set_output_delay {*}$register_clock -max 1250 $control_outputs
set_output_delay {*}$register_clock -min 0 $control_outputs

# scan: chains 0 to 7 run through the engines on clk, chain 8 holds the axil_clk flops
set_input_delay {*}$core_clock -max 300 [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_clock -min 0 [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_clock -max 300 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$register_clock -max 300 [get_ports scan_in[8]]
set_input_delay {*}$register_clock -min 0 [get_ports scan_in[8]]
set_output_delay {*}$register_clock -max 300 [get_ports scan_out[8]]
set_output_delay {*}$register_clock -min 0 [get_ports scan_out[8]]
