rtl/cabac_pkg.sv
rtl/common/reset_sync.sv
rtl/top/event_counter.sv
rtl/top/slice_queue.sv
rtl/top/slice_dispatcher.sv
rtl/top/axil_slave.sv
rtl/top/cabac_regs.sv
rtl/top/inbound_dist.sv
rtl/top/xbar_merge_stage.sv
rtl/top/pipe_end_buffer.sv
rtl/top/output_xbar.sv
tests/unit/top_engine_model.sv
tests/unit/top_units_tb.sv
