module cabac_engine
  import cabac_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_en,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [31:0]  desc_data,
  input  logic         desc_last,

  input  logic         bs_in_valid,
  input  logic [127:0] bs_in_data,
  input  logic         bs_in_first,
  input  logic         bs_in_last,
  output logic         bs_in_room,

  output logic         se_out_valid,
  input  logic         se_out_ready,
  output logic [127:0] se_out_data,
  output logic         se_out_first,
  output logic         se_out_last,
  output logic [1:0]   se_out_pipe,

  output logic         status_busy,
  output logic         status_done,
  output logic         status_error,
  output logic [3:0]   status_error_code,
  output logic [1:0]   status_bins,
  output logic         status_clk_running,

  input  logic         test_mode,
  input  logic         scan_en,
  // scan chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // free-running side of the root gate
  logic rst_n_q;
  logic clk_en_q;
  logic busy_q;
  logic running_seen_q;
  logic gate_enable;
  logic gclk;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    clk_en_q <= clk_en;
  end

  // The top judges a descriptor word taken by the clock-running status of the cycle before, so
  // the gate stays open for one cycle after the status was high, and the intake uses the same
  // registered status. Reset holds the gate open so that every gated register sees it.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      running_seen_q <= 1'b0;
    end
    else begin
      running_seen_q <= status_clk_running;
    end
  end

  assign gate_enable = clk_en_q | busy_q | running_seen_q | ~rst_n_q;

  clock_gate u_root_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_mode),
    .gated_clk(gclk)
  );

  // clock-running status: set from the gated side, cleared by the enable flop
  logic clk_seen_q;

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      clk_seen_q <= 1'b0;
    end
    else begin
      clk_seen_q <= clk_en_q;
    end
  end

  assign status_clk_running = clk_seen_q & clk_en_q;

  // slice control
  logic         sd_start;
  logic [31:0]  desc0;
  logic [31:0]  desc1;
  logic [31:0]  desc2;
  logic [31:0]  ps0;
  logic [31:0]  ps1;
  logic [31:0]  ps2;
  logic [31:0]  ps3;
  logic [31:0]  ps4;
  logic [31:0]  ps5;
  logic [31:0]  ps6;
  logic [31:0]  ps7;
  logic         dep_ok;
  logic         sd_done;
  logic         sd_error;
  // the code reaches the ports through the SLICE_END record
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   sd_error_code;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         table_write_valid;
  logic [7:0]   table_write_addr;
  logic [127:0] table_write_data;
  logic         table_write_ready;
  logic         set_req;
  logic         set_hevc;
  logic [6:0]   set_qp;
  logic [1:0]   set_slice_type;
  logic [1:0]   set_init_idc;
  logic         set_bank;
  logic         set_done;
  logic         run_bank;
  logic         run_hevc;
  logic         reader_start;
  logic [3:0]   reader_offset;
  logic         reader_flush;
  logic         reader_open;
  logic         arith_clear;
  logic         end_wait;
  logic         slice_busy;
  logic         intake_busy;

  slice_control u_slice_control (
    .gclk(gclk),
    .rst_n_q(rst_n_q),
    .bus_enable(running_seen_q),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_last(desc_last),
    .start(sd_start),
    .desc0(desc0),
    .desc1(desc1),
    .desc2(desc2),
    .ps0(ps0),
    .ps1(ps1),
    .ps2(ps2),
    .ps3(ps3),
    .ps4(ps4),
    .ps5(ps5),
    .ps6(ps6),
    .ps7(ps7),
    .dep_ok(dep_ok),
    .done(sd_done),
    .error(sd_error),
    .table_write_valid(table_write_valid),
    .table_write_addr(table_write_addr),
    .table_write_data(table_write_data),
    .table_write_ready(table_write_ready),
    .set_req(set_req),
    .set_hevc(set_hevc),
    .set_qp(set_qp),
    .set_slice_type(set_slice_type),
    .set_init_idc(set_init_idc),
    .set_bank(set_bank),
    .set_done(set_done),
    .run_bank(run_bank),
    .run_hevc(run_hevc),
    .reader_start(reader_start),
    .reader_offset(reader_offset),
    .reader_flush(reader_flush),
    .reader_open(reader_open),
    .arith_clear(arith_clear),
    .end_wait(end_wait),
    .slice_busy(slice_busy),
    .intake_busy(intake_busy)
  );

  // bitstream reader
  logic [31:0] bits;
  logic [5:0]  bits_avail;
  logic        bits_end;
  logic [4:0]  bits_used;
  logic        reader_active;

  bitstream_reader u_reader (
    .gclk(gclk),
    .rst_n_q(rst_n_q),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bs_in_valid(bs_in_valid),
    .bs_in_data(bs_in_data),
    .bs_in_first(bs_in_first),
    .bs_in_last(bs_in_last),
    .bs_in_room(bs_in_room),
    .start(reader_start),
    .start_offset(reader_offset),
    .flush(reader_flush),
    .bits(bits),
    .bits_avail(bits_avail),
    .bits_end(bits_end),
    .bits_used(bits_used),
    .input_open(reader_open),
    .active(reader_active)
  );

  // arithmetic decoder
  logic        req0_valid;
  logic [2:0]  req0_type;
  logic [8:0]  req0_arg;
  logic        req1_valid;
  logic [2:0]  req1_type;
  logic [8:0]  req1_arg;
  logic        bin_valid;
  logic [15:0] bin_value;
  logic [39:0] rd_word_select;
  logic [7:0]  rd_lane_select;
  logic [6:0]  rd_state;
  logic        ctx_we;
  logic [8:0]  ctx_widx;
  logic [6:0]  ctx_wstate;
  logic        trunc;
  logic        cur_valid;

  arith_decoder u_arith (
    .gclk(gclk),
    .rst_n_q(rst_n_q),
    .clear(arith_clear),
    .req0_valid(req0_valid),
    .req0_type(req0_type),
    .req0_arg(req0_arg),
    .req1_valid(req1_valid),
    .req1_type(req1_type),
    .req1_arg(req1_arg),
    .bin_valid(bin_valid),
    .bin_value(bin_value),
    .rd_word_select(rd_word_select),
    .rd_lane_select(rd_lane_select),
    .rd_state(rd_state),
    .ctx_we(ctx_we),
    .ctx_widx(ctx_widx),
    .ctx_wstate(ctx_wstate),
    .bits(bits),
    .bits_avail(bits_avail),
    .bits_end(bits_end),
    .bits_used(bits_used),
    .trunc(trunc),
    .cur_valid(cur_valid),
    .bins_q(status_bins)
  );

  // context store and initialization
  logic        ctx_cmd_valid;
  logic [2:0]  ctx_cmd;
  logic        ctx_busy;
  logic        init_wr_valid;
  logic        init_wr_array;
  logic        init_wr_bank;
  logic [5:0]  init_wr_word;
  logic [55:0] init_wr_data;
  logic        fresh_req;
  logic        fresh_done;
  logic        init_active;

  ctx_store u_ctx_store (
    .gclk(gclk),
    .rst_n_q(rst_n_q),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .rd_word_select(rd_word_select),
    .rd_lane_select(rd_lane_select),
    .rd_state(rd_state),
    .ctx_we(ctx_we),
    .ctx_widx(ctx_widx),
    .ctx_wstate(ctx_wstate),
    .ctx_cmd_valid(ctx_cmd_valid),
    .ctx_cmd(ctx_cmd),
    .ctx_busy(ctx_busy),
    .run_hevc(run_hevc),
    .run_bank(run_bank),
    .init_wr_valid(init_wr_valid),
    .init_wr_array(init_wr_array),
    .init_wr_bank(init_wr_bank),
    .init_wr_word(init_wr_word),
    .init_wr_data(init_wr_data),
    .fresh_req(fresh_req),
    .fresh_done(fresh_done)
  );

  ctx_init u_ctx_init (
    .gclk(gclk),
    .rst_n_q(rst_n_q),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .table_write_valid(table_write_valid),
    .table_write_addr(table_write_addr),
    .table_write_data(table_write_data),
    .table_write_ready(table_write_ready),
    .set_req(set_req),
    .set_hevc(set_hevc),
    .set_qp(set_qp),
    .set_slice_type(set_slice_type),
    .set_init_idc(set_init_idc),
    .set_bank(set_bank),
    .set_done(set_done),
    .fresh_req(fresh_req),
    .fresh_hevc(run_hevc),
    .fresh_qp(desc0[26:20]),
    .fresh_slice_type(desc0[14:13]),
    .fresh_init_idc(desc0[28:27]),
    .fresh_done(fresh_done),
    .init_wr_valid(init_wr_valid),
    .init_wr_array(init_wr_array),
    .init_wr_bank(init_wr_bank),
    .init_wr_word(init_wr_word),
    .init_wr_data(init_wr_data),
    .active(init_active)
  );

  // syntax decoder
  logic        rec_valid;
  logic [31:0] rec_data;
  logic        rec_room;

  syntax_decoder u_syntax (
    .gclk(gclk),
    .rst_n_q(rst_n_q),
    .start(sd_start),
    .desc0(desc0),
    .desc1(desc1),
    .desc2(desc2),
    .ps0(ps0),
    .ps1(ps1),
    .ps2(ps2),
    .ps3(ps3),
    .ps4(ps4),
    .ps5(ps5),
    .ps6(ps6),
    .ps7(ps7),
    .dep_ok(dep_ok),
    .abort(trunc),
    .abort_code(ERR_TRUNCATED),
    .done(sd_done),
    .error(sd_error),
    .error_code(sd_error_code),
    .req0_valid(req0_valid),
    .req0_type(req0_type),
    .req0_arg(req0_arg),
    .req1_valid(req1_valid),
    .req1_type(req1_type),
    .req1_arg(req1_arg),
    .bin_valid(bin_valid),
    .bin_value(bin_value),
    .ctx_cmd_valid(ctx_cmd_valid),
    .ctx_cmd(ctx_cmd),
    .ctx_busy(ctx_busy),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_room(rec_room),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // output packer
  logic packer_holding;

  se_packer u_packer (
    .gclk(gclk),
    .rst_n_q(rst_n_q),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_room(rec_room),
    .pipe(desc0[4:3]),
    .end_wait(end_wait),
    .se_out_valid(se_out_valid),
    .se_out_ready(se_out_ready),
    .se_out_data(se_out_data),
    .se_out_first(se_out_first),
    .se_out_last(se_out_last),
    .se_out_pipe(se_out_pipe),
    .status_done(status_done),
    .status_error(status_error),
    .status_error_code(status_error_code),
    .holding(packer_holding)
  );

  // busy keeps the root gate open until the last status pulse has cleared
  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      busy_q <= 1'b0;
      status_busy <= 1'b0;
    end
    else begin
      busy_q <= slice_busy | intake_busy | packer_holding | init_active | reader_active | ctx_busy | cur_valid | status_done | (status_bins != 2'd0);
      status_busy <= slice_busy | packer_holding;
    end
  end

  assign scan_out = 8'd0;

endmodule
