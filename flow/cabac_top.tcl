# floorplan
set engine_master cabac_engine
set engine_pattern "*u_engine"
set row_pair 0.54
set x_step 0.432
set channel_width 12.0
set top_margin 5.4
set engine_halo 1.08
set engine_pin_layer M5
set tap_distance 25

# pins
# bitstream on the west end of the spine, pipes on the east end, control in the middle of the north edge
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set west_ports {bs_in_*}
set east_ports {se_out_*}
set north_ports {s_axil_* irq clk axil_clk rst_n axil_rst_n test_mode scan_en scan_in* scan_out*}
set north_span 60.0

# power grid
# rails and M5 and M6 straps serve the spine, M7 straps reach down to the engines' M6 pins,
# and an M8 and M9 mesh lies under the bumps
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m6_width 0.288
set strap_m6_spacing 0.096
set strap_m6_pitch 5.4
set strap_m7_width 0.544
set strap_m7_pitch 10.8
# M8 and M9 have 0.4 ohm a square, a width limit of 2 um and 1 um of spacing beside wide
# straps, so each rail gets a strap every 6.25 um there, eight to a bump pitch. The drop
# analysis takes each engine's current in at a few points of its M6 pins, and most of the top's
# drop lies between those points and the nearest bump
set strap_m8_width 2.0
set strap_m8_pitch 6.25
set strap_m9_width 2.0
set strap_m9_pitch 6.25
set bump_pitch 50.0
set bump_length 16.0

# routing
set min_routing_layer M2
set max_routing_layer M7

# scan
# the engines' chains run through chains 0 to 7, and the axil_clk flops get chain 8
set scan_chain_groups {clk {0 1 2 3 4 5 6 7} axil_clk {8}}
set chain_end_lockup 0
set lockup_master DLLx1_ASAP7_75t_R

# placement
set place_density 0.45

# clock tree
# both trees reach the engines' clock pins and the spine flops; the builder balances the engines
# by the insertion delay that their timing views give
set clock_wire_layer M5
# the tree runs at every clk edge whatever the engines do, so it is built for power: no BUFx12f,
# whose own internal power at 316 places was 3.2 mW of the tree's 3.9 mW with two engines busy
# (run 5), and leaves that aim at a 60 ps slew at the registers and gates in place of the
# libraries' 37.5 ps. Tried on the run 5 placement, this cut the tree's own power by 16% at SS
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_max_slew 60
set clock_max_skew 40

# the axil_clk tree is delayed at its root, a buffer at a time, to the clk tree's mean arrival,
# and buffers are taken out again on the extracted routes
set clock_port_name clk
set clock_delay_port axil_clk
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_balance_step 10
set clock_delay_limit 20
set clock_delay_gap 1.62
set clock_balance_limit 15

# repair behind the tree and on the global routes
set hold_margin 5

# repair on the routed and extracted level, for the last misses
set eco_hold_margin 3
# with the run 6 tree, the repair met setup by 1.0 ps on estimated wires and the rerouted
# axil_clk read-data paths came out at -3.4 ps
set eco_setup_margin 10

# leakage recovery on the routed level: a data cell moves to the next slower flavour when its
# outputs keep the margin over the floor and the level's worst slack stays above it; the floor
# reads about 14 ps under the sign-off's figure
set clock_ports {clk axil_clk}
set vt_setup_floor 40
set vt_recovery_margin 10
