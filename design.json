{
  "top": "cabac_top",
  "files": [
    "rtl/cabac_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/ctx_bank_ram.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/table_ram.sv",
    "rtl/common/window_ram.sv",
    "rtl/engine/h264_pkg.sv",
    "rtl/engine/arith_decoder.sv",
    "rtl/engine/bitstream_reader.sv",
    "rtl/engine/cabac_engine.sv",
    "rtl/engine/ctx_init.sv",
    "rtl/engine/ctx_store.sv",
    "rtl/engine/h264_row.sv",
    "rtl/engine/h264_step.sv",
    "rtl/engine/h264_syntax.sv",
    "rtl/engine/hevc_ctb_walk.sv",
    "rtl/engine/hevc_cu.sv",
    "rtl/engine/hevc_intra_mode.sv",
    "rtl/engine/hevc_residual.sv",
    "rtl/engine/hevc_sao.sv",
    "rtl/engine/hevc_syntax.sv",
    "rtl/engine/se_packer.sv",
    "rtl/engine/slice_control.sv",
    "rtl/engine/syntax_decoder.sv",
    "rtl/top/axil_slave.sv",
    "rtl/top/cabac_regs.sv",
    "rtl/top/cabac_top.sv",
    "rtl/top/event_counter.sv",
    "rtl/top/inbound_dist.sv",
    "rtl/top/output_xbar.sv",
    "rtl/top/pipe_end_buffer.sv",
    "rtl/top/slice_dispatcher.sv",
    "rtl/top/slice_queue.sv",
    "rtl/top/xbar_merge_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "axil_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cabac_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/cabac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=idle",
      "+test=two_busy",
      "+test=reset_clk",
      "+test=reset_axil",
      "+test=errors",
      "+test=backpressure",
      "+test=wavefront",
      "+test=tiles_pcm",
      "+test=basic",
      "+test=stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "cabac_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cabac_top.tcl",
    "sdc": [
      "constraints/cabac_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
