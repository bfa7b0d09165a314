# floorplan
set utilization 0.54
set row_pair 0.54
set x_step 0.432
set core_margin_x 0.864
set core_margin_y 1.08
set tap_distance 25

# the outline keeps the top's die at 2:1 with two rows of engines, the spine between them
# and plain channels between neighbours in a row, for the engine count of the top's RTL
set spine_height 42.0
set channel_width 12.0
set top_margin 5.4

# macros
# the 256x128 pair takes the side edges and the rest stands beside them
set neighbor_row_pattern "*syntax*"
set init_table_pattern "*ctx_init*"
set context_bank_master fakeregfile_128x64
set window_master fakeregfile_64x64
set table_master fakeram_256x128

# the outer macro's pins escape through this channel on M5 and cross the inner one on M6
set macro_channel 4.32
set macro_halo 1.08
set window_gap 1.08

# macros stand on row boundaries with their M4 pins on tracks (0.048 um), which meet every 2.16 um,
# and the inner columns' pins between two tracks of the layer above
set macro_y_step 2.16
set macro_via_layer M5

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_groups {
  {bs_in_* rst_n clk_en}
  {desc_* status_* test_mode scan_en scan_in* scan_out* clk}
  {se_out_*}
}

# power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_pitch 5.4
set memory_strap_m5_pitch 1.8
set memory_strap_m5_offset 0.9

# routing
set min_routing_layer M2
set max_routing_layer M6

# scan
set scan_chain_groups {clk {0 1 2 3 4 5 6 7}}
set chain_end_lockup 1
set lockup_master DLLx1_ASAP7_75t_R

# placement
set place_density 0.62

# clock tree
# clock wires are estimated as M5 wires (19 ohm/um), in place of the platform's 51 ohm/um
set clock_port_name clk
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 40

# memories hang on the tree behind a buffer of their own, a little ahead of the flops
set memory_clock_buffer BUFx8_ASAP7_75t_L
set memory_buffer_delay 50
set memory_clock_lead 20

# chain-end lockup latches hang on the tree, behind a buffer of their own, ahead of the flops and
# inside the 62.5 ps that port registers keep to the mean
set lockup_clock_lead 25

# repair behind the tree and on the global routes, at the slow and fast corners
# hold read up to 17 ps worse on the detailed routes than on the placed estimate, so repair
# keeps 5 ps in hand at each of its two steps
set hold_margin 5

# repair on the routed and extracted level, for the last misses
set eco_hold_margin 3

# leakage recovery on the routed level: a data cell moves to the next slower flavour when its
# outputs keep the margin over the floor and the level's worst slack stays above it; the floor
# reads about 14 ps under the sign-off's figure
set clock_ports {clk}
set vt_setup_floor 40
set vt_recovery_margin 10
