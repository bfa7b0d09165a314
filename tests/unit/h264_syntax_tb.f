rtl/cabac_pkg.sv
rtl/engine/h264_pkg.sv
rtl/engine/h264_row.sv
rtl/engine/h264_step.sv
rtl/engine/h264_syntax.sv
rtl/engine/arith_decoder.sv
rtl/common/table_ram.sv
rtl/macros/fakeram_256x128.v
tests/unit/h264_syntax_tb.sv
