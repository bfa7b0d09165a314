module syntax_decoder
  import cabac_pkg::*;
(
  input  logic         gclk,
  input  logic         rst_n_q,

  input  logic         start,
  input  logic [31:0]  desc0,
  input  logic [31:0]  desc1,
  input  logic [31:0]  desc2,
  input  logic [31:0]  ps0,
  input  logic [31:0]  ps1,
  input  logic [31:0]  ps2,
  input  logic [31:0]  ps3,
  input  logic [31:0]  ps4,
  input  logic [31:0]  ps5,
  input  logic [31:0]  ps6,
  input  logic [31:0]  ps7,
  input  logic         dep_ok,
  // engine port name
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic [3:0]   abort_code,
  output logic         done,
  output logic         error,
  output logic [3:0]   error_code,

  output logic         req0_valid,
  output logic [2:0]   req0_type,
  output logic [8:0]   req0_arg,
  output logic         req1_valid,
  output logic [2:0]   req1_type,
  output logic [8:0]   req1_arg,
  input  logic         bin_valid,
  input  logic [15:0]  bin_value,

  output logic         ctx_cmd_valid,
  output logic [2:0]   ctx_cmd,
  input  logic         ctx_busy,

  output logic         rec_valid,
  output logic [31:0]  rec_data,
  input  logic         rec_room,

  input  logic         scan_en,
  input  logic         test_mode
);

  // codec of the running slice
  logic hevc_q;

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      hevc_q <= 1'b0;
    end
    else if (start) begin
      hevc_q <= ps0[0];
    end
  end

  logic         h264_done;
  logic         h264_error;
  logic [3:0]   h264_error_code;
  logic         h264_req0_valid;
  logic [2:0]   h264_req0_type;
  logic [8:0]   h264_req0_arg;
  logic         h264_req1_valid;
  logic [2:0]   h264_req1_type;
  logic [8:0]   h264_req1_arg;
  logic         h264_ctx_cmd_valid;
  logic [2:0]   h264_ctx_cmd;
  logic         h264_rec_valid;
  logic [31:0]  h264_rec_data;
  logic         h264_nb_ce;
  logic         h264_nb_we;
  logic [7:0]   h264_nb_addr;
  logic [127:0] h264_nb_wdata;

  logic         hevc_done;
  logic         hevc_error;
  logic [3:0]   hevc_error_code;
  logic         hevc_req0_valid;
  logic [2:0]   hevc_req0_type;
  logic [8:0]   hevc_req0_arg;
  logic         hevc_req1_valid;
  logic [2:0]   hevc_req1_type;
  logic [8:0]   hevc_req1_arg;
  logic         hevc_ctx_cmd_valid;
  logic [2:0]   hevc_ctx_cmd;
  logic         hevc_rec_valid;
  logic [31:0]  hevc_rec_data;
  logic         hevc_nb_ce;
  logic         hevc_nb_we;
  logic [7:0]   hevc_nb_addr;
  logic [127:0] hevc_nb_wdata;

  logic [127:0] nb_rdata;

  // a bin belongs to the codec that requested it
  logic h264_bin_valid;
  logic hevc_bin_valid;
  assign h264_bin_valid = bin_valid & ~hevc_q;
  assign hevc_bin_valid = bin_valid & hevc_q;

  h264_syntax u_h264 (
    .clk(gclk),
    .rst_n(rst_n_q),
    .start(start & ~ps0[0]),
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
    .abort(abort & ~hevc_q),
    .abort_code(abort_code),
    .done(h264_done),
    .error(h264_error),
    .error_code(h264_error_code),
    .req0_valid(h264_req0_valid),
    .req0_type(h264_req0_type),
    .req0_arg(h264_req0_arg),
    .req1_valid(h264_req1_valid),
    .req1_type(h264_req1_type),
    .req1_arg(h264_req1_arg),
    .bin_valid(h264_bin_valid),
    .bin_value(bin_value),
    .ctx_cmd_valid(h264_ctx_cmd_valid),
    .ctx_cmd(h264_ctx_cmd),
    .ctx_busy(ctx_busy),
    .rec_valid(h264_rec_valid),
    .rec_data(h264_rec_data),
    .rec_room(rec_room),
    .nb_ce(h264_nb_ce),
    .nb_we(h264_nb_we),
    .nb_addr(h264_nb_addr),
    .nb_wdata(h264_nb_wdata),
    .nb_rdata(nb_rdata)
  );

  hevc_syntax u_hevc (
    .clk(gclk),
    .rst_n(rst_n_q),
    .start(start & ps0[0]),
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
    .abort(abort & hevc_q),
    .abort_code(abort_code),
    .done(hevc_done),
    .error(hevc_error),
    .error_code(hevc_error_code),
    .req0_valid(hevc_req0_valid),
    .req0_type(hevc_req0_type),
    .req0_arg(hevc_req0_arg),
    .req1_valid(hevc_req1_valid),
    .req1_type(hevc_req1_type),
    .req1_arg(hevc_req1_arg),
    .bin_valid(hevc_bin_valid),
    .bin_value(bin_value),
    .ctx_cmd_valid(hevc_ctx_cmd_valid),
    .ctx_cmd(hevc_ctx_cmd),
    .ctx_busy(ctx_busy),
    .rec_valid(hevc_rec_valid),
    .rec_data(hevc_rec_data),
    .rec_room(rec_room),
    .nb_ce(hevc_nb_ce),
    .nb_we(hevc_nb_we),
    .nb_addr(hevc_nb_addr),
    .nb_wdata(hevc_nb_wdata),
    .nb_rdata(nb_rdata)
  );

  // outputs of the running codec, but records of both, because one codec can drain while the other starts
  assign done = hevc_q ? hevc_done : h264_done;
  assign error = hevc_q ? hevc_error : h264_error;
  assign error_code = hevc_q ? hevc_error_code : h264_error_code;
  assign req0_valid = hevc_q ? hevc_req0_valid : h264_req0_valid;
  assign req0_type = hevc_q ? hevc_req0_type : h264_req0_type;
  assign req0_arg = hevc_q ? hevc_req0_arg : h264_req0_arg;
  assign req1_valid = hevc_q ? hevc_req1_valid : h264_req1_valid;
  assign req1_type = hevc_q ? hevc_req1_type : h264_req1_type;
  assign req1_arg = hevc_q ? hevc_req1_arg : h264_req1_arg;
  assign ctx_cmd_valid = hevc_q ? hevc_ctx_cmd_valid : h264_ctx_cmd_valid;
  assign ctx_cmd = hevc_q ? hevc_ctx_cmd : h264_ctx_cmd;
  assign rec_valid = hevc_rec_valid | h264_rec_valid;
  assign rec_data = hevc_rec_valid ? hevc_rec_data : h264_rec_data;

  // neighbor row memory
  logic         nb_ce;
  logic         nb_we;
  logic [7:0]   nb_addr;
  logic [127:0] nb_wdata;
  assign nb_ce = hevc_q ? hevc_nb_ce : h264_nb_ce;
  assign nb_we = hevc_q ? hevc_nb_we : h264_nb_we;
  assign nb_addr = hevc_q ? hevc_nb_addr : h264_nb_addr;
  assign nb_wdata = hevc_q ? hevc_nb_wdata : h264_nb_wdata;

  table_ram u_neighbor_row (
    .clk(gclk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .ce(nb_ce),
    .we(nb_we),
    .addr(nb_addr),
    .wdata(nb_wdata),
    .rdata(nb_rdata)
  );

endmodule
