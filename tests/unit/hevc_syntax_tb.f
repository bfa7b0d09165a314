rtl/cabac_pkg.sv
rtl/engine/h264_pkg.sv
rtl/engine/h264_row.sv
rtl/engine/h264_step.sv
rtl/engine/h264_syntax.sv
rtl/engine/hevc_ctb_walk.sv
rtl/engine/hevc_sao.sv
rtl/engine/hevc_intra_mode.sv
rtl/engine/hevc_residual.sv
rtl/engine/hevc_cu.sv
rtl/engine/hevc_syntax.sv
rtl/engine/syntax_decoder.sv
rtl/common/table_ram.sv
rtl/macros/fakeram_256x128.v
tests/unit/hevc_syntax_tb.sv
