set utilization 0.60
set core_margin_x 0.864
set core_margin_y 1.08
set macro_halo 1.08
set table_master fakeram_256x128
set min_routing_layer M2
set max_routing_layer M7
