tb/bench_pkg.sv
tb/cabac_tb.sv
