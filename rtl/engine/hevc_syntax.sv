module hevc_syntax
  import cabac_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  // descriptor and parameter set words carry fields of other units too
  /* verilator lint_off UNUSEDSIGNAL */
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
  /* verilator lint_on UNUSEDSIGNAL */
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

  output logic         nb_ce,
  output logic         nb_we,
  output logic [7:0]   nb_addr,
  output logic [127:0] nb_wdata,
  // one neighbor word holds 24 bits of HEVC data
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] nb_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [1:0] OWN_SEQ = 2'd0;
  localparam logic [1:0] OWN_CU = 2'd1;
  localparam logic [1:0] OWN_RES = 2'd2;
  localparam logic [1:0] OWN_SAO = 2'd3;

  // owner codes of hevc_cu
  localparam logic [1:0] CU_NONE = 2'd0;
  localparam logic [1:0] CU_RES = 2'd2;
  localparam logic [1:0] CU_SEQ = 2'd3;

  localparam logic [4:0] Q_IDLE = 5'd0;
  localparam logic [4:0] Q_START = 5'd1;
  localparam logic [4:0] Q_SETUP = 5'd2;
  localparam logic [4:0] Q_CHECK = 5'd3;
  localparam logic [4:0] Q_CTX = 5'd4;
  localparam logic [4:0] Q_CTX_WAIT = 5'd5;
  localparam logic [4:0] Q_INIT = 5'd6;
  localparam logic [4:0] Q_CTB = 5'd7;
  localparam logic [4:0] Q_CTB_READ = 5'd8;
  localparam logic [4:0] Q_RUN = 5'd9;
  localparam logic [4:0] Q_CTB_END = 5'd11;
  localparam logic [4:0] Q_STORE_WAIT = 5'd12;
  localparam logic [4:0] Q_SUBSET = 5'd14;
  localparam logic [4:0] Q_ALIGN = 5'd15;
  localparam logic [4:0] Q_DEP = 5'd16;
  localparam logic [4:0] Q_DEP_WAIT = 5'd17;
  localparam logic [4:0] Q_FINISH = 5'd18;
  localparam logic [4:0] Q_DONE = 5'd19;

  // slice and parameter set fields
  logic [1:0]  slice_type_q;
  logic        dependent_q;
  logic        sao_luma_q;
  logic        sao_chroma_q;
  logic        mvd_l1_zero_q;
  logic [15:0] first_unit_q;
  logic [4:0]  num_ref_l0_q;
  logic [4:0]  num_ref_l1_q;
  logic [2:0]  max_merge_q;
  logic [12:0] width_q;
  logic [12:0] height_q;
  logic [2:0]  depth_luma_q;
  logic [2:0]  depth_chroma_q;
  logic [2:0]  log2_min_cb_q;
  logic [2:0]  log2_ctb_q;
  logic [2:0]  log2_min_tb_q;
  logic [2:0]  log2_max_tb_q;
  logic [2:0]  depth_inter_q;
  logic [2:0]  depth_intra_q;
  logic        amp_q;
  logic        pcm_q;
  logic        sdh_q;
  logic        qpd_q;
  logic        tqb_q;
  logic        tskip_q;
  logic        sync_q;
  logic [4:0]  pcm_bits_luma_q;
  logic [4:0]  pcm_bits_chroma_q;
  logic [2:0]  log2_min_pcm_q;
  logic [2:0]  log2_max_pcm_q;
  logic [2:0]  diff_qp_depth_q;
  logic        tiles_q;
  logic [2:0]  tile_columns_q;
  logic [2:0]  tile_rows_q;
  logic        supported_q;

  logic [4:0]  state_q;
  logic [1:0]  owner_q;
  logic        in_flight_q;
  logic [12:0] seq_pend_q;
  logic [3:0]  code_q;
  logic        end_flag_q;
  logic        subset_q;
  logic        waited_q;
  logic        early_load_q;
  logic        done_q;
  logic        error_q;
  logic [3:0]  error_code_q;
  logic        seq_rec_valid_q;
  logic [31:0] seq_rec_q;

  // unsupported parameter sets and descriptors, slice type 3 included
  logic [2:0] log2_ctb_cap;
  logic       static_ok;
  assign log2_ctb_cap = (ps1[11:9] < 3'd5) ? ps1[11:9] : 3'd5;

  always_comb begin
    logic [3:0] room;
    room = {1'b0, ps1[11:9]} - {1'b0, ps1[14:12]};
    static_ok = (ps0[28:27] == 2'd1)
                && (ps0[31:29] <= 3'd2) && (ps1[2:0] <= 3'd2)
                && (ps1[11:9] >= 3'd4) && (ps1[11:9] <= 3'd6)
                && (ps1[8:6] >= 3'd3) && (ps1[8:6] <= ps1[11:9])
                && (ps1[14:12] >= 3'd2) && (ps1[14:12] < ps1[8:6])
                && (ps1[14:12] <= ps1[17:15]) && (ps1[17:15] <= log2_ctb_cap)
                && ({1'b0, ps1[20:18]} <= room) && ({1'b0, ps1[23:21]} <= room)
                && (ps2[16:14] <= ps1[11:9] - ps1[8:6])
                && (ps0[13:1] != 13'd0) && (ps0[13:1] <= 13'd4096)
                && (ps0[26:14] != 13'd0) && (ps0[26:14] <= 13'd4096)
                && ((ps0[13:1] & ((13'd1 << ps1[8:6]) - 13'd1)) == 13'd0)
                && ((ps0[26:14] & ((13'd1 << ps1[8:6]) - 13'd1)) == 13'd0)
                && (desc0[28:27] <= 2'd1)
                && (desc0[14:13] != 2'd3)
                && ($signed(desc0[26:20]) <= $signed(7'd51))
                && ($signed(desc0[26:20]) >= -$signed({1'b0, 3'd0, ps0[31:29]} * 7'sd6));
    if (ps1[26]) begin
      static_ok = static_ok
                  && (ps2[10:8] >= 3'd3) && (ps2[10:8] <= ps2[13:11]) && (ps2[13:11] <= log2_ctb_cap)
                  && (ps2[10:8] >= ((ps1[8:6] < 3'd5) ? ps1[8:6] : 3'd5))
                  && ({1'b0, ps2[3:0]} + 5'd1 <= {2'd0, ps0[31:29]} + 5'd8)
                  && ({1'b0, ps2[7:4]} + 5'd1 <= {2'd0, ps1[2:0]} + 5'd8);
    end
    if (desc0[14:13] != 2'd0) begin
      static_ok = static_ok && (desc1[28:26] >= 3'd1) && (desc1[28:26] <= 3'd5) && (desc1[20:16] <= 5'd14);
    end
    if (desc0[14:13] == 2'd2) begin
      static_ok = static_ok && (desc1[25:21] <= 5'd14);
    end
  end

  // CTB addressing
  logic        walk_setup;
  logic        walk_advance;
  logic        walk_ready;
  logic        walk_geometry_ok;
  logic [7:0]  walk_x;
  logic [15:0] walk_rs;
  logic [12:0] walk_x0;
  logic [12:0] walk_y0;
  logic        walk_tile_start;
  logic        walk_row_start;
  logic        walk_left;
  logic        walk_up;
  logic        walk_top_right;
  logic        walk_sao_left;
  logic        walk_sao_up;
  logic        walk_store_wpp;
  logic        walk_last;
  logic        walk_new_tile;
  logic        walk_new_row;

  hevc_ctb_walk u_walk (
    .clk(clk),
    .rst_n(rst_n),
    .setup(walk_setup),
    .dependent(dependent_q),
    .first_unit(first_unit_q),
    .pic_width(width_q),
    .pic_height(height_q),
    .log2_ctb(log2_ctb_q),
    .tiles_enabled(tiles_q),
    .tile_columns_minus1(tile_columns_q),
    .tile_rows_minus1(tile_rows_q),
    .column_bounds({ps4[23:0], ps3}),
    .row_bounds({ps6[23:0], ps5}),
    .sync_enabled(sync_q),
    .advance(walk_advance),
    .ready(walk_ready),
    .geometry_ok(walk_geometry_ok),
    .ctb_x(walk_x),
    .ctb_rs(walk_rs),
    .ctb_x0(walk_x0),
    .ctb_y0(walk_y0),
    .tile_start(walk_tile_start),
    .row_start(walk_row_start),
    .left_available(walk_left),
    .up_available(walk_up),
    .top_right_available(walk_top_right),
    .sao_left_allowed(walk_sao_left),
    .sao_up_allowed(walk_sao_up),
    .store_wpp(walk_store_wpp),
    .last_in_picture(walk_last),
    .next_new_tile(walk_new_tile),
    .next_new_row(walk_new_row)
  );

  logic running;
  logic flush;
  assign running = (state_q != Q_IDLE) && (state_q != Q_FINISH) && (state_q != Q_DONE);
  assign flush = (state_q == Q_FINISH);

  // the walk moves on as the CTB ends, so that the next CTB start sees its position
  assign walk_advance = !end_flag_q && running
                        && ((state_q == Q_CTB_END && !walk_store_wpp)
                            || (state_q == Q_STORE_WAIT && waited_q && !ctx_busy));

  logic take;
  logic v;
  assign take = bin_valid && in_flight_q && running;
  assign v = bin_value[0];

  // sample adaptive offset
  logic        sao_enter;
  logic        sao_take;
  logic [12:0] sao_entry;
  logic [12:0] sao_next0;
  logic [12:0] sao_next1;
  logic        sao_exit0;
  logic        sao_exit1;
  logic [12:0] sao_idle;
  logic        sao_rec_valid;
  logic [31:0] sao_rec;
  logic [4:0]  offset_max_luma;
  logic [4:0]  offset_max_chroma;
  assign offset_max_luma = (depth_luma_q == 3'd0) ? 5'd7 : (depth_luma_q == 3'd1) ? 5'd15 : 5'd31;
  assign offset_max_chroma = (depth_chroma_q == 3'd0) ? 5'd7 : (depth_chroma_q == 3'd1) ? 5'd15 : 5'd31;

  hevc_sao u_sao (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .sao_luma(sao_luma_q),
    .sao_chroma(sao_chroma_q),
    .offset_max_luma(offset_max_luma),
    .offset_max_chroma(offset_max_chroma),
    .left_allowed(walk_sao_left),
    .up_allowed(walk_sao_up),
    .enter(sao_enter),
    .take(sao_take),
    .bin_bits(bin_value[1:0]),
    .entry_request(sao_entry),
    .next_request0(sao_next0),
    .next_request1(sao_next1),
    .exit0(sao_exit0),
    .exit1(sao_exit1),
    .idle_request(sao_idle),
    .record0_valid(sao_rec_valid),
    .record0(sao_rec)
  );

  // coding quadtree, coding and transform units
  logic        cu_ctb_start;
  logic        cu_take;
  logic        cu_run_idle;
  logic        cu_resume0;
  logic        cu_resume1;
  logic [12:0] cu_next0;
  logic [12:0] cu_next1;
  logic [1:0]  cu_owner0;
  logic [1:0]  cu_owner1;
  logic [12:0] cu_idle;
  logic [1:0]  cu_idle_owner;
  logic [1:0]  cu_park_owner;
  logic [12:0] cu_park;
  logic [8:0]  cu_call0;
  logic [8:0]  cu_call1;
  logic [8:0]  cu_call_park;
  logic [8:0]  cu_call_idle;
  logic        mode_push;
  logic [1:0]  mode_kind;
  logic [3:0]  mode_x4;
  logic [3:0]  mode_y4;
  logic [2:0]  mode_log2;
  logic        mode_left_ctb;
  logic        mode_prev;
  logic [4:0]  mode_index;
  logic        mode_room;
  logic        modes_ready;
  logic [23:0] pu_modes;
  logic [5:0]  chroma_mode;
  logic        cu_rec0_valid;
  logic [31:0] cu_rec0;
  logic        cu_rec1_valid;
  logic [31:0] cu_rec1;
  logic        cu_error;
  logic [23:0] bottom_word;
  logic [5:0]  qp_delta_limit;
  assign qp_delta_limit = 6'd25 + {1'b0, depth_luma_q, 1'b0} + {3'd0, depth_luma_q};

  hevc_cu u_cu (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .slice_intra(slice_type_q == 2'd0),
    .slice_b(slice_type_q == 2'd2),
    .pic_width(width_q),
    .pic_height(height_q),
    .log2_ctb(log2_ctb_q),
    .log2_min_cb(log2_min_cb_q),
    .log2_min_tb(log2_min_tb_q),
    .log2_max_tb(log2_max_tb_q),
    .depth_inter(depth_inter_q),
    .depth_intra(depth_intra_q),
    .amp_enabled(amp_q),
    .pcm_enabled(pcm_q),
    .log2_min_pcm(log2_min_pcm_q),
    .log2_max_pcm(log2_max_pcm_q),
    .pcm_bits_luma(pcm_bits_luma_q),
    .pcm_bits_chroma(pcm_bits_chroma_q),
    .bypass_enabled(tqb_q),
    .skip_enabled(tskip_q),
    .sign_hiding_enabled(sdh_q),
    .qp_delta_enabled(qpd_q),
    .log2_min_qg(log2_ctb_q - diff_qp_depth_q),
    .qp_delta_limit(qp_delta_limit),
    .max_merge_cand(max_merge_q),
    .num_ref_l0(num_ref_l0_q),
    .num_ref_l1(num_ref_l1_q),
    .mvd_l1_zero(mvd_l1_zero_q),
    .ctb_start(cu_ctb_start),
    .ctb_x0(walk_x0),
    .ctb_y0(walk_y0),
    .left_ctb_available(walk_left),
    .up_ctb_available(walk_up),
    .above_word(nb_rdata[23:0]),
    .bottom_word(bottom_word),
    .take(cu_take),
    .run_idle(cu_run_idle),
    .resume0(cu_resume0),
    .resume1(cu_resume1),
    .bin_value(bin_value),
    .next_request0(cu_next0),
    .next_request1(cu_next1),
    .next_owner0(cu_owner0),
    .next_owner1(cu_owner1),
    .idle_request(cu_idle),
    .idle_owner(cu_idle_owner),
    .park_owner(cu_park_owner),
    .park_request(cu_park),
    .call0(cu_call0),
    .call1(cu_call1),
    .call_park(cu_call_park),
    .call_idle(cu_call_idle),
    .mode_push(mode_push),
    .mode_kind(mode_kind),
    .mode_x4(mode_x4),
    .mode_y4(mode_y4),
    .mode_log2(mode_log2),
    .mode_left_ctb(mode_left_ctb),
    .mode_prev(mode_prev),
    .mode_index(mode_index),
    .mode_room(mode_room),
    .modes_ready(modes_ready),
    .pu_modes(pu_modes),
    .chroma_mode(chroma_mode),
    .record0_valid(cu_rec0_valid),
    .record0(cu_rec0),
    .record1_valid(cu_rec1_valid),
    .record1(cu_rec1),
    .error(cu_error)
  );

  hevc_intra_mode u_mode (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .push(mode_push),
    .kind(mode_kind),
    .x4(mode_x4),
    .y4(mode_y4),
    .log2(mode_log2),
    .left_ctb(mode_left_ctb),
    .prev(mode_prev),
    .index(mode_index),
    .room(mode_room),
    .ready(modes_ready),
    .pu_modes(pu_modes),
    .chroma_mode(chroma_mode)
  );

  // residual coding
  logic        res_enter_now;
  logic        res_enter0;
  logic        res_enter1;
  logic [12:0] res_request0;
  logic [12:0] res_request1;
  logic [8:0]  res_call0;
  logic [8:0]  res_call1;
  logic        res_take;
  logic        res_run_idle;
  logic [12:0] res_next0;
  logic [12:0] res_next1;
  logic        res_exit0;
  logic        res_exit1;
  logic [12:0] res_idle;
  logic        res_rec0_valid;
  logic [31:0] res_rec0;
  logic        res_rec1_valid;
  logic [31:0] res_rec1;
  logic        res_error;

  hevc_residual u_residual (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .enter_now(res_enter_now),
    .enter0(res_enter0),
    .enter1(res_enter1),
    .request_now(cu_idle),
    .request0(res_request0),
    .request1(res_request1),
    .call_now(cu_call_idle),
    .call0(res_call0),
    .call1(res_call1),
    .take(res_take),
    .run_idle(res_run_idle),
    .bin_bits(bin_value[1:0]),
    .next_request0(res_next0),
    .next_request1(res_next1),
    .exit0(res_exit0),
    .exit1(res_exit1),
    .idle_request(res_idle),
    .record0_valid(res_rec0_valid),
    .record0(res_rec0),
    .record1_valid(res_rec1_valid),
    .record1(res_rec1),
    .error(res_error)
  );

  // requests after the bin in flight, for either value of it
  logic [12:0] cu_resume_request;
  logic [1:0]  cu_resume_owner;
  assign cu_resume_request = (cu_park_owner == CU_NONE) ? 13'd0 : cu_park;
  assign cu_resume_owner = (cu_park_owner == CU_RES) ? OWN_RES : (cu_park_owner == CU_SEQ) ? OWN_SEQ : OWN_CU;

  function automatic logic [1:0] from_cu(input logic [1:0] cu_owner);
    from_cu = (cu_owner == CU_RES) ? OWN_RES : (cu_owner == CU_SEQ) ? OWN_SEQ : OWN_CU;
  endfunction

  logic [12:0] after0;
  logic [12:0] after1;
  logic [1:0]  owner_after0;
  logic [1:0]  owner_after1;
  logic [12:0] idle_out;
  logic [1:0]  owner_idle;

  always_comb begin
    after0 = 13'd0;
    after1 = 13'd0;
    owner_after0 = owner_q;
    owner_after1 = owner_q;
    case (owner_q)
      OWN_SAO: begin
        after0 = sao_exit0 ? cu_resume_request : sao_next0;
        after1 = sao_exit1 ? cu_resume_request : sao_next1;
        owner_after0 = sao_exit0 ? OWN_CU : OWN_SAO;
        owner_after1 = sao_exit1 ? OWN_CU : OWN_SAO;
      end
      OWN_CU: begin
        after0 = cu_next0;
        after1 = cu_next1;
        owner_after0 = from_cu(cu_owner0);
        owner_after1 = from_cu(cu_owner1);
      end
      OWN_RES: begin
        after0 = res_exit0 ? cu_resume_request : res_next0;
        after1 = res_exit1 ? cu_resume_request : res_next1;
        owner_after0 = res_exit0 ? cu_resume_owner : OWN_RES;
        owner_after1 = res_exit1 ? cu_resume_owner : OWN_RES;
      end
      default: begin
        after0 = 13'd0;
        after1 = (state_q == Q_SUBSET) ? {1'b1, REQ_ALIGN, 9'd0} : 13'd0;
      end
    endcase
  end

  always_comb begin
    idle_out = 13'd0;
    owner_idle = owner_q;
    case (owner_q)
      OWN_SAO: idle_out = sao_idle;
      OWN_CU: begin
        idle_out = cu_idle;
        owner_idle = from_cu(cu_idle_owner);
      end
      OWN_RES: idle_out = res_idle;
      default: begin
        idle_out = seq_pend_q;
        if (state_q == Q_CTB_READ && (sao_luma_q || sao_chroma_q)) begin
          idle_out = sao_entry;
          owner_idle = OWN_SAO;
        end
        else if (state_q == Q_CTB_READ) begin
          owner_idle = OWN_CU;
        end
      end
    endcase
  end

  // record queue: two records in, one out per cycle
  logic [31:0] queue_q [0:3];
  logic [1:0]  head_q;
  logic [2:0]  count_q;
  logic        push_a;
  logic        push_b;
  logic [31:0] data_a;
  logic [31:0] data_b;

  always_comb begin
    push_a = 1'b0;
    push_b = 1'b0;
    data_a = 32'd0;
    data_b = 32'd0;
    if (seq_rec_valid_q) begin
      push_a = 1'b1;
      data_a = seq_rec_q;
    end
    else if (sao_rec_valid) begin
      push_a = 1'b1;
      data_a = sao_rec;
    end
    else if (cu_rec0_valid) begin
      push_a = 1'b1;
      data_a = cu_rec0;
      push_b = cu_rec1_valid;
      data_b = cu_rec1;
    end
    else if (res_rec0_valid || res_rec1_valid) begin
      push_a = 1'b1;
      data_a = res_rec0_valid ? res_rec0 : res_rec1;
      push_b = res_rec0_valid && res_rec1_valid;
      data_b = res_rec1;
    end
    if (!running && !seq_rec_valid_q) begin
      push_a = 1'b0;
      push_b = 1'b0;
    end
  end

  logic pop;
  logic [2:0] count_d;
  assign pop = (count_q != 3'd0);
  assign count_d = count_q + {2'd0, push_a} + {2'd0, push_b} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= 2'd0;
      count_q <= 3'd0;
      for (int k = 0; k < 4; k++) begin
        queue_q[k] <= 32'd0;
      end
    end
    else begin
      if (push_a) begin
        queue_q[head_q + count_q[1:0]] <= data_a;
      end
      if (push_b) begin
        queue_q[head_q + count_q[1:0] + 2'd1] <= data_b;
      end
      if (pop) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_d;
    end
  end

  assign rec_valid = pop;
  assign rec_data = queue_q[head_q];

  // issue permission: room for the records of two more bins
  logic unit_error;
  logic allow;
  assign unit_error = cu_error || res_error;
  assign allow = rec_room && (count_q <= 3'd1) && running && !unit_error;

  logic [12:0] out0;
  logic [12:0] out1;
  always_comb begin
    if (in_flight_q) begin
      out0 = after0;
      out1 = after1;
    end
    else begin
      out0 = idle_out;
      out1 = idle_out;
    end
    out0[12] = out0[12] & allow;
    out1[12] = out1[12] & allow;
  end

  assign req0_valid = out0[12];
  assign req0_type = out0[11:9];
  assign req0_arg = out0[8:0];
  assign req1_valid = out1[12];
  assign req1_type = out1[11:9];
  assign req1_arg = out1[8:0];

  // unit controls
  logic idle_cycle;
  assign idle_cycle = !in_flight_q && running && !unit_error;

  assign sao_take = take && owner_q == OWN_SAO;
  assign cu_take = take && owner_q == OWN_CU;
  assign res_take = take && owner_q == OWN_RES;
  assign cu_run_idle = idle_cycle && owner_q == OWN_CU;
  assign res_run_idle = idle_cycle && owner_q == OWN_RES;
  assign sao_enter = idle_cycle && owner_q == OWN_SEQ && state_q == Q_CTB_READ && (sao_luma_q || sao_chroma_q);
  assign cu_ctb_start = idle_cycle && owner_q == OWN_SEQ && state_q == Q_CTB_READ;

  // hand-overs for either value of the bin in flight
  assign cu_resume0 = take && ((owner_q == OWN_SAO && sao_exit0) || (owner_q == OWN_RES && res_exit0));
  assign cu_resume1 = take && ((owner_q == OWN_SAO && sao_exit1) || (owner_q == OWN_RES && res_exit1));
  assign res_enter0 = take && ((owner_q == OWN_CU && cu_owner0 == CU_RES)
                               || (owner_q == OWN_RES && res_exit0 && cu_park_owner == CU_RES));
  assign res_enter1 = take && ((owner_q == OWN_CU && cu_owner1 == CU_RES)
                               || (owner_q == OWN_RES && res_exit1 && cu_park_owner == CU_RES));
  assign res_enter_now = idle_cycle && owner_q == OWN_CU && cu_idle_owner == CU_RES;
  assign res_request0 = (owner_q == OWN_CU) ? cu_next0 : cu_park;
  assign res_request1 = (owner_q == OWN_CU) ? cu_next1 : cu_park;
  assign res_call0 = (owner_q == OWN_CU) ? cu_call0 : cu_call_park;
  assign res_call1 = (owner_q == OWN_CU) ? cu_call1 : cu_call_park;

  // context command at the start of a CTB, ITU-T H.265 clause 9.3.1
  logic [2:0] first_command;
  logic [2:0] next_command;
  always_comb begin
    if (walk_tile_start) begin
      first_command = CTX_LOAD_SLICE;
    end
    else if (walk_row_start && walk_top_right) begin
      first_command = CTX_LOAD_WPP;
    end
    else if (walk_row_start) begin
      first_command = CTX_LOAD_SLICE;
    end
    else if (dependent_q) begin
      first_command = CTX_LOAD_DEP;
    end
    else begin
      first_command = CTX_LOAD_SLICE;
    end
    if (!walk_tile_start && walk_row_start && walk_top_right) begin
      next_command = CTX_LOAD_WPP;
    end
    else begin
      next_command = CTX_INIT_FRESH;
    end
  end

  logic seq_take;
  assign seq_take = take && owner_q == OWN_SEQ;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= Q_IDLE;
      owner_q <= OWN_SEQ;
      in_flight_q <= 1'b0;
      seq_pend_q <= 13'd0;
      code_q <= ERR_NONE;
      end_flag_q <= 1'b0;
      subset_q <= 1'b0;
      waited_q <= 1'b0;
      early_load_q <= 1'b0;
      done_q <= 1'b0;
      error_q <= 1'b0;
      error_code_q <= ERR_NONE;
      seq_rec_valid_q <= 1'b0;
      seq_rec_q <= 32'd0;
      ctx_cmd_valid <= 1'b0;
      ctx_cmd <= 3'd0;
      walk_setup <= 1'b0;
      slice_type_q <= 2'd0;
      dependent_q <= 1'b0;
      sao_luma_q <= 1'b0;
      sao_chroma_q <= 1'b0;
      mvd_l1_zero_q <= 1'b0;
      first_unit_q <= 16'd0;
      num_ref_l0_q <= 5'd0;
      num_ref_l1_q <= 5'd0;
      max_merge_q <= 3'd0;
      width_q <= 13'd0;
      height_q <= 13'd0;
      depth_luma_q <= 3'd0;
      depth_chroma_q <= 3'd0;
      log2_min_cb_q <= 3'd3;
      log2_ctb_q <= 3'd4;
      log2_min_tb_q <= 3'd2;
      log2_max_tb_q <= 3'd2;
      depth_inter_q <= 3'd0;
      depth_intra_q <= 3'd0;
      amp_q <= 1'b0;
      pcm_q <= 1'b0;
      sdh_q <= 1'b0;
      qpd_q <= 1'b0;
      tqb_q <= 1'b0;
      tskip_q <= 1'b0;
      sync_q <= 1'b0;
      pcm_bits_luma_q <= 5'd8;
      pcm_bits_chroma_q <= 5'd8;
      log2_min_pcm_q <= 3'd3;
      log2_max_pcm_q <= 3'd3;
      diff_qp_depth_q <= 3'd0;
      tiles_q <= 1'b0;
      tile_columns_q <= 3'd0;
      tile_rows_q <= 3'd0;
      supported_q <= 1'b0;
    end
    else begin
      done_q <= 1'b0;
      error_q <= 1'b0;
      seq_rec_valid_q <= 1'b0;
      ctx_cmd_valid <= 1'b0;
      walk_setup <= 1'b0;

      // bin tracking and ownership
      if (take) begin
        in_flight_q <= v ? out1[12] : out0[12];
        owner_q <= v ? owner_after1 : owner_after0;
      end
      else if (idle_cycle) begin
        in_flight_q <= out0[12];
        owner_q <= owner_idle;
      end

      case (state_q)
        Q_IDLE: begin
          in_flight_q <= 1'b0;
          owner_q <= OWN_SEQ;
          if (start) begin
            state_q <= Q_START;
          end
        end
        Q_START: begin
          slice_type_q <= desc0[14:13];
          dependent_q <= desc0[15];
          sao_luma_q <= desc0[29];
          sao_chroma_q <= desc0[30];
          mvd_l1_zero_q <= desc0[31];
          first_unit_q <= desc1[15:0];
          num_ref_l0_q <= desc1[20:16];
          num_ref_l1_q <= desc1[25:21];
          max_merge_q <= desc1[28:26];
          width_q <= ps0[13:1];
          height_q <= ps0[26:14];
          depth_luma_q <= ps0[31:29];
          depth_chroma_q <= ps1[2:0];
          log2_min_cb_q <= ps1[8:6];
          log2_ctb_q <= ps1[11:9];
          log2_min_tb_q <= ps1[14:12];
          log2_max_tb_q <= ps1[17:15];
          depth_inter_q <= ps1[20:18];
          depth_intra_q <= ps1[23:21];
          amp_q <= ps1[24];
          pcm_q <= ps1[26];
          sdh_q <= ps1[27];
          qpd_q <= ps1[28];
          tqb_q <= ps1[29];
          tskip_q <= ps1[30];
          sync_q <= ps1[31];
          pcm_bits_luma_q <= {1'b0, ps2[3:0]} + 5'd1;
          pcm_bits_chroma_q <= {1'b0, ps2[7:4]} + 5'd1;
          log2_min_pcm_q <= ps2[10:8];
          log2_max_pcm_q <= ps2[13:11];
          diff_qp_depth_q <= ps2[16:14];
          tiles_q <= ps2[17];
          tile_columns_q <= ps2[20:18];
          tile_rows_q <= ps2[23:21];
          supported_q <= static_ok;
          seq_rec_valid_q <= 1'b1;
          seq_rec_q <= {REC_SLICE_START, desc2[23:0]};
          state_q <= Q_SETUP;
        end
        Q_SETUP: begin
          walk_setup <= 1'b1;
          // The first CTB of an independent slice always starts from the slice's own set, so the
          // copy starts now and runs beside the CTB address setup.
          early_load_q <= supported_q && !dependent_q && !ctx_busy;
          if (supported_q && !dependent_q && !ctx_busy) begin
            ctx_cmd_valid <= 1'b1;
            ctx_cmd <= CTX_LOAD_SLICE;
          end
          state_q <= Q_CHECK;
        end
        Q_CHECK: begin
          if (!supported_q) begin
            code_q <= ERR_UNSUPPORTED;
            state_q <= Q_FINISH;
          end
          else if (walk_ready) begin
            if (!walk_geometry_ok) begin
              code_q <= ERR_UNSUPPORTED;
              state_q <= Q_FINISH;
            end
            else if (dependent_q && !dep_ok) begin
              code_q <= ERR_DEPENDENT_ORDER;
              state_q <= Q_FINISH;
            end
            else begin
              ctx_cmd_valid <= !early_load_q;
              ctx_cmd <= first_command;
              waited_q <= 1'b0;
              state_q <= Q_CTX_WAIT;
            end
          end
        end
        Q_CTX: begin
          ctx_cmd_valid <= 1'b1;
          ctx_cmd <= next_command;
          waited_q <= 1'b0;
          state_q <= Q_CTX_WAIT;
        end
        Q_CTX_WAIT: begin
          waited_q <= 1'b1;
          if (waited_q && !ctx_busy) begin
            seq_pend_q <= {1'b1, REQ_INIT, 9'd0};
            state_q <= Q_INIT;
          end
        end
        Q_INIT: begin
          if (seq_take) begin
            seq_pend_q <= 13'd0;
            if (v) begin
              code_q <= ERR_MALFORMED;
              state_q <= Q_FINISH;
            end
            else begin
              state_q <= Q_CTB;
            end
          end
        end
        Q_CTB: begin
          if (rec_room && count_q <= 3'd1) begin
            seq_rec_valid_q <= 1'b1;
            seq_rec_q <= {REC_UNIT_START, 8'd0, walk_rs};
            state_q <= Q_CTB_READ;
          end
        end
        Q_CTB_READ: begin
          if (idle_cycle) begin
            seq_pend_q <= {1'b1, REQ_TERM, 9'd0};
            state_q <= Q_RUN;
          end
        end
        Q_RUN: begin
          if (seq_take) begin
            seq_pend_q <= 13'd0;
            end_flag_q <= v;
            if (!v && walk_last) begin
              code_q <= ERR_MALFORMED;
              state_q <= Q_FINISH;
            end
            else begin
              seq_rec_valid_q <= 1'b1;
              seq_rec_q <= {REC_HEVC_END_OF_SLICE_SEGMENT_FLAG, 23'd0, v};
              state_q <= Q_CTB_END;
            end
          end
        end
        Q_CTB_END: begin
          subset_q <= walk_new_tile || walk_new_row;
          waited_q <= 1'b0;
          if (walk_store_wpp) begin
            ctx_cmd_valid <= 1'b1;
            ctx_cmd <= CTX_STORE_WPP;
            state_q <= Q_STORE_WAIT;
          end
          else begin
            state_q <= end_flag_q ? Q_DEP : (walk_new_tile || walk_new_row) ? Q_SUBSET : Q_CTB;
            seq_pend_q <= (!end_flag_q && (walk_new_tile || walk_new_row)) ? {1'b1, REQ_TERM, 9'd0} : 13'd0;
          end
        end
        Q_STORE_WAIT: begin
          waited_q <= 1'b1;
          if (waited_q && !ctx_busy) begin
            state_q <= end_flag_q ? Q_DEP : subset_q ? Q_SUBSET : Q_CTB;
            seq_pend_q <= (!end_flag_q && subset_q) ? {1'b1, REQ_TERM, 9'd0} : 13'd0;
          end
        end
        Q_SUBSET: begin
          if (seq_take) begin
            if (!v) begin
              code_q <= ERR_MALFORMED;
              state_q <= Q_FINISH;
            end
            else begin
              seq_rec_valid_q <= 1'b1;
              seq_rec_q <= {REC_HEVC_END_OF_SUBSET_ONE_BIT, 24'd1};
              seq_pend_q <= {1'b1, REQ_ALIGN, 9'd0};
              state_q <= Q_ALIGN;
            end
          end
        end
        Q_ALIGN: begin
          if (seq_take) begin
            seq_pend_q <= 13'd0;
            state_q <= Q_CTX;
          end
        end
        Q_DEP: begin
          ctx_cmd_valid <= 1'b1;
          ctx_cmd <= CTX_STORE_DEP;
          waited_q <= 1'b0;
          state_q <= Q_DEP_WAIT;
        end
        Q_DEP_WAIT: begin
          waited_q <= 1'b1;
          if (waited_q && !ctx_busy) begin
            code_q <= ERR_NONE;
            state_q <= Q_FINISH;
          end
        end
        Q_FINISH: begin
          in_flight_q <= 1'b0;
          owner_q <= OWN_SEQ;
          seq_pend_q <= 13'd0;
          if (rec_room && count_q == 3'd0 && !seq_rec_valid_q && !ctx_busy) begin
            seq_rec_valid_q <= 1'b1;
            seq_rec_q <= {REC_SLICE_END, code_q, 20'd0};
            done_q <= 1'b1;
            error_q <= (code_q != ERR_NONE);
            error_code_q <= code_q;
            state_q <= Q_DONE;
          end
        end
        default: begin
          state_q <= Q_IDLE;
        end
      endcase

      // errors end the slice; the first one found is kept
      if (running) begin
        // A level error shows a cycle after its element, when the next bin can already be taken
        // or cut short. The error goes ahead of a truncation of that bin, and its record is dropped.
        if (unit_error) begin
          code_q <= ERR_MALFORMED;
          state_q <= Q_FINISH;
          seq_rec_valid_q <= 1'b0;
        end
        else if (abort) begin
          code_q <= abort_code;
          state_q <= Q_FINISH;
        end
      end
    end
  end

  // neighbor row: read at the CTB start, write of the bottom row at its end
  logic ctb_read;
  assign ctb_read = (state_q == Q_CTB) && rec_room && (count_q <= 3'd1);
  assign nb_ce = ctb_read || (state_q == Q_CTB_END);
  assign nb_we = (state_q == Q_CTB_END);
  assign nb_addr = walk_x;
  assign nb_wdata = {104'd0, bottom_word};

  assign done = done_q;
  assign error = error_q;
  assign error_code = error_code_q;

endmodule
