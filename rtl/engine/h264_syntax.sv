module h264_syntax
  import cabac_pkg::*;
  import h264_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  // fields of the other codec, routing fields and the dependent-slice state are not used here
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
  input  logic         dep_ok,
  /* verilator lint_on UNUSEDSIGNAL */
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
  // raw reads are at most 8 bits here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  bin_value,
  /* verilator lint_on UNUSEDSIGNAL */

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
  input  logic [127:0] nb_rdata
);

  state_t      st;
  logic        inflight;
  logic        wr_pending;
  logic [3:0]  code;

  // slice parameters
  logic [1:0]  slice_type;
  logic [4:0]  nref0;
  logic [4:0]  nref1;
  logic        t8mode;
  logic        d8inf;
  logic [8:0]  width_mbs;
  logic [7:0]  wm1;
  logic [7:0]  hm1;
  logic [15:0] first_mb;

  // macroblock position
  logic [7:0]  mb_x;
  logic [7:0]  mb_y;
  logic [15:0] mb_addr;
  logic [8:0]  above_wait;
  logic        last_mb;

  // first_mb_in_slice divided by the picture width
  logic [15:0] quotient;
  logic [8:0]  remainder;
  logic [4:0]  div_count;
  logic [9:0]  div_trial;
  logic        div_fits;

  // records: a raw stage, then the formatted output
  logic        a_valid;
  logic [7:0]  a_kind;
  logic [1:0]  a_op;
  logic [23:0] a_val;
  logic        a_sign;
  logic        a_end;
  logic [23:0] a_fmt;
  logic [16:0] a_negative;

  state_t      n0;
  state_t      n1;
  state_t      nb;
  logic        r0_valid;
  logic [7:0]  r0_kind;
  logic [1:0]  r0_op;
  logic [15:0] r0_val;
  logic        r0_sign;
  logic        m0;
  logic        r1_valid;
  logic [7:0]  r1_kind;
  logic [1:0]  r1_op;
  logic [15:0] r1_val;
  logic        r1_sign;
  logic        m1;

  edge_t        row_left;
  flags_t       row_flags;
  logic [127:0] row_word;

  logic        is_req;
  logic        n0_req;
  logic        n1_req;
  logic        unsupported;
  logic [12:0] width;
  logic [12:0] height;
  logic [6:0]  qp;

  // macroblock start
  logic [7:0]   next_x;
  logic [7:0]   start_x;
  logic [7:0]   start_y;
  logic [15:0]  start_addr;
  logic [8:0]   start_wait;
  logic         start_lav;
  logic         start_tav;
  // the top bits of a row word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] above_word;
  /* verilator lint_on UNUSEDSIGNAL */
  flags_t       start_lfl;
  flags_t       start_tfl;
  state_t       first;

  h264_step u_step0 (
    .st(st),
    .bin(1'b0),
    .bin_hi(bin_value[1]),
    .sample({bin_value[7:1], 1'b0}),
    .slice_type(slice_type),
    .nref0(nref0),
    .nref1(nref1),
    .t8mode(t8mode),
    .d8inf(d8inf),
    .last_mb(last_mb),
    .nx(n0),
    .rvalid(r0_valid),
    .rkind(r0_kind),
    .rop(r0_op),
    .rval(r0_val),
    .rsign(r0_sign),
    .malformed(m0)
  );

  h264_step u_step1 (
    .st(st),
    .bin(1'b1),
    .bin_hi(bin_value[1]),
    .sample({bin_value[7:1], 1'b1}),
    .slice_type(slice_type),
    .nref0(nref0),
    .nref1(nref1),
    .t8mode(t8mode),
    .d8inf(d8inf),
    .last_mb(last_mb),
    .nx(n1),
    .rvalid(r1_valid),
    .rkind(r1_kind),
    .rop(r1_op),
    .rval(r1_val),
    .rsign(r1_sign),
    .malformed(m1)
  );

  h264_row u_row (
    .st(st),
    .slice_type(slice_type),
    .ref0_coded(nref0 != 5'd0),
    .ref1_coded(nref1 != 5'd0),
    .left_edge(row_left),
    .left_flags(row_flags),
    .above_word(row_word)
  );

  assign is_req = st.elem[4] | st.elem[3];
  assign n0_req = (n0.elem[4] | n0.elem[3]) & ~n0.hold;
  assign n1_req = (n1.elem[4] | n1.elem[3]) & ~n1.hold;
  assign nb = bin_value[0] ? n1 : n0;

  // parameter checks
  assign width = ps0[13:1];
  assign height = ps0[26:14];
  assign qp = desc0[26:20];
  always_comb begin
    unsupported = 1'b0;
    if (ps0[28:27] != 2'd1 || ps0[31:29] != 3'd0 || ps1[2:0] != 3'd0 || !ps1[4]) begin
      unsupported = 1'b1;
    end
    if (width == 13'd0 || width > 13'd4096 || height == 13'd0 || height > 13'd4096) begin
      unsupported = 1'b1;
    end
    if (desc0[14:13] == 2'd3 || desc0[15] || qp[6] || qp[5:0] > 6'd51) begin
      unsupported = 1'b1;
    end
    if (desc0[14:13] != SLICE_I && (desc0[28:27] == 2'd3 || desc1[20])) begin
      unsupported = 1'b1;
    end
    if (desc0[14:13] == SLICE_B && desc1[25]) begin
      unsupported = 1'b1;
    end
  end

  assign div_trial = {remainder, quotient[15]};
  assign div_fits = div_trial >= {1'b0, width_mbs};

  // position and neighbours of the macroblock that starts
  assign next_x = (mb_x == wm1) ? 8'd0 : mb_x + 8'd1;
  always_comb begin
    start_x = mb_x;
    start_y = mb_y;
    start_addr = mb_addr;
    start_wait = above_wait;
    start_lav = st.lav;
    start_lfl = st.lfl;
    if (wr_pending) begin
      start_x = next_x;
      start_y = (mb_x == wm1) ? mb_y + 8'd1 : mb_y;
      start_addr = mb_addr + 16'd1;
      start_wait = (above_wait == 9'd0) ? 9'd0 : above_wait - 9'd1;
      start_lav = (next_x != 8'd0);
      start_lfl = row_flags;
    end
    start_tav = (start_wait == 9'd0);
    // a picture one macroblock wide reads the word that is being written
    above_word = (wr_pending && wm1 == 8'd0) ? row_word : nb_rdata;
    start_tfl = above_word[EDGE_BITS +: FLAGS_BITS];
  end

  always_comb begin
    first = st;
    first.skip = 1'b0;
    first.intra = 1'b0;
    first.i16 = 1'b0;
    first.inxn = 1'b0;
    first.ipcm = 1'b0;
    first.bdir = 1'b0;
    first.t8 = 1'b0;
    first.nosub = 1'b1;
    first.cmode = 1'b0;
    first.qpd = 1'b0;
    first.qpd_prev = wr_pending ? st.qpd : st.qpd_prev;
    first.cbp = '0;
    first.pmode = '0;
    first.shape = '0;
    first.uses = '0;
    first.dc = '0;
    first.sfx = 1'b0;
    first.acc = '0;
    first.bin = '0;
    first.maxmag = 1'b0;
    first.overflow = 1'b0;
    first.hold = 1'b0;
    first.lav = start_lav;
    first.tav = start_tav;
    first.lfl = start_lfl;
    first.tfl = start_tfl;
    first.te = above_word[EDGE_BITS - 1:0];
    if (wr_pending) begin
      first.le = row_left;
    end
    first.rtype = REQ_REG;
    if (slice_type == SLICE_I) begin
      first.elem = E_MBTYPE;
      first.rarg = K_MB_TYPE_I + {8'd0, start_lav & start_lfl.mbt} + {8'd0, start_tav & start_tfl.mbt};
    end else begin
      first.elem = E_SKIP;
      first.rarg = ((slice_type == SLICE_P) ? K_MB_SKIP_P : K_MB_SKIP_B)
                   + {8'd0, start_lav & ~start_lfl.skip} + {8'd0, start_tav & ~start_tfl.skip};
    end
  end

  // bin requests
  always_comb begin
    req0_valid = 1'b0;
    req0_type = st.rtype;
    req0_arg = st.rarg;
    req1_valid = 1'b0;
    req1_type = st.rtype;
    req1_arg = st.rarg;
    if (st.elem == E_MBSTART) begin
      req0_valid = rec_room & (code == ERR_NONE);
      req0_type = first.rtype;
      req0_arg = first.rarg;
      req1_valid = rec_room & (code == ERR_NONE);
      req1_type = first.rtype;
      req1_arg = first.rarg;
    end else if (inflight) begin
      req0_valid = n0_req & rec_room;
      req0_type = n0.rtype;
      req0_arg = n0.rarg;
      req1_valid = n1_req & rec_room;
      req1_type = n1.rtype;
      req1_arg = n1.rarg;
    end else if (is_req && !(st.hold && st.overflow)) begin
      req0_valid = rec_room;
      req1_valid = rec_room;
    end
  end

  // neighbour row read during end_of_slice_flag, write at the next macroblock start
  always_comb begin
    nb_ce = 1'b0;
    nb_we = 1'b0;
    nb_addr = mb_x;
    nb_wdata = row_word;
    if (st.elem == E_EOS) begin
      nb_ce = 1'b1;
      nb_addr = next_x;
    end else if (st.elem == E_MBREAD) begin
      nb_ce = 1'b1;
    end else if (st.elem == E_MBSTART && wr_pending) begin
      nb_ce = 1'b1;
      nb_we = 1'b1;
    end
  end

  assign ctx_cmd = CTX_LOAD_SLICE;

  // sequencer
  // The bin arrives late from the arithmetic decoder, so it only selects between the two
  // next states that were worked out from the registers.
  logic active;
  logic take;
  assign active = (st.elem != E_IDLE) && (st.elem != E_END);
  assign take = inflight && bin_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st <= '0;
      inflight <= 1'b0;
      wr_pending <= 1'b0;
      code <= ERR_NONE;
      ctx_cmd_valid <= 1'b0;
      a_valid <= 1'b0;
      a_end <= 1'b0;
      div_count <= '0;
    end else if (abort && active && code == ERR_NONE) begin
      // the first macroblock's UNIT_START precedes a failed engine start, as in the model
      st.elem <= (st.elem == E_INIT) ? E_MBSTART : E_END;
      inflight <= 1'b0;
      code <= abort_code;
      a_valid <= 1'b0;
      a_end <= 1'b0;
      ctx_cmd_valid <= 1'b0;
    end else if (take) begin
      st <= nb;
      inflight <= (bin_value[0] ? n1_req : n0_req) & rec_room;
      wr_pending <= (st.elem == E_EOS);
      a_valid <= bin_value[0] ? r1_valid : r0_valid;
      a_end <= 1'b0;
      a_kind <= bin_value[0] ? r1_kind : r0_kind;
      a_op <= bin_value[0] ? r1_op : r0_op;
      a_val <= {8'd0, bin_value[0] ? r1_val : r0_val};
      a_sign <= bin_value[0] ? r1_sign : r0_sign;
      if (bin_value[0] ? m1 : m0) begin
        code <= ERR_MALFORMED;
      end
      ctx_cmd_valid <= 1'b0;
    end else begin
      a_valid <= 1'b0;
      a_end <= 1'b0;
      ctx_cmd_valid <= 1'b0;
      case (st.elem)
        E_IDLE: begin
          if (start) begin
            st.elem <= E_CHECK;
            code <= ERR_NONE;
            slice_type <= desc0[14:13];
            nref0 <= desc1[20:16];
            nref1 <= desc1[25:21];
            t8mode <= ps1[3];
            d8inf <= ps1[5];
            width_mbs <= 9'((width + 13'd15) >> 4);
            wm1 <= 8'(((width + 13'd15) >> 4) - 13'd1);
            hm1 <= 8'(((height + 13'd15) >> 4) - 13'd1);
            first_mb <= desc1[15:0];
          end
        end

        E_CHECK: begin
          if (rec_room) begin
            a_valid <= 1'b1;
            a_kind <= REC_SLICE_START;
            a_op <= OP_PLAIN;
            a_val <= desc2[23:0];
            if (unsupported) begin
              code <= ERR_UNSUPPORTED;
              st.elem <= E_END;
            end else begin
              ctx_cmd_valid <= 1'b1;
              quotient <= first_mb;
              remainder <= '0;
              div_count <= 5'd16;
              st.elem <= E_SETUP;
            end
          end
        end

        E_SETUP: begin
          if (div_count != 5'd0) begin
            remainder <= div_fits ? 9'(div_trial - {1'b0, width_mbs}) : div_trial[8:0];
            quotient <= {quotient[14:0], div_fits};
            div_count <= div_count - 5'd1;
          end else if (!ctx_busy && !ctx_cmd_valid) begin
            if (quotient[15:8] != 8'd0 || quotient[7:0] > hm1) begin
              code <= ERR_UNSUPPORTED;
              st.elem <= E_END;
            end else begin
              mb_x <= remainder[7:0];
              mb_y <= quotient[7:0];
              mb_addr <= first_mb;
              wr_pending <= 1'b0;
              above_wait <= width_mbs;
              last_mb <= (remainder[7:0] == wm1) && (quotient[7:0] == hm1);
              st.lav <= 1'b0;
              st.tav <= 1'b0;
              st.qpd <= 1'b0;
              st.qpd_prev <= 1'b0;
              st.hold <= 1'b0;
              st.overflow <= 1'b0;
              st.elem <= E_INIT;
              st.rtype <= REQ_INIT;
              st.rarg <= 9'd0;
            end
          end
        end

        E_MBSTART: begin
          if (wr_pending) begin
            mb_x <= start_x;
            mb_y <= start_y;
            mb_addr <= start_addr;
            above_wait <= start_wait;
            last_mb <= (start_x == wm1) && (start_y == hm1);
          end
          wr_pending <= 1'b0;
          st <= first;
          if (rec_room) begin
            a_valid <= 1'b1;
            a_kind <= REC_UNIT_START;
            a_op <= OP_PLAIN;
            a_val <= {8'd0, start_addr};
            if (code == ERR_NONE) begin
              inflight <= 1'b1;
            end else begin
              st.elem <= E_END;
            end
          end else begin
            st.elem <= E_MBWAIT;
          end
        end

        E_MBWAIT: begin
          if (rec_room) begin
            st.elem <= E_MBREAD;
          end
        end

        E_MBREAD: begin
          st.elem <= E_MBSTART;
        end

        E_END: begin
          if (rec_room) begin
            a_valid <= 1'b1;
            a_end <= 1'b1;
            a_kind <= REC_SLICE_END;
            a_op <= OP_PLAIN;
            a_val <= {code, 20'd0};
            st.elem <= E_IDLE;
          end
        end

        default: begin
          if (st.hold && st.overflow) begin
            code <= ERR_MALFORMED;
            st.elem <= E_END;
          end else if (!inflight && rec_room) begin
            inflight <= 1'b1;
            st.hold <= 1'b0;
          end
        end
      endcase
    end
  end

  // record values
  assign a_negative = 17'd0 - {1'b0, a_val[15:0]};

  always_comb begin
    case (a_op)
      OP_SIGNED: a_fmt = a_sign ? {{7{a_negative[16]}}, a_negative} : a_val;
      OP_PLUS13: a_fmt = {7'd0, {1'b0, a_val[15:0]} + 17'd13};
      default: a_fmt = a_val;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      error_code <= ERR_NONE;
    end else begin
      rec_valid <= a_valid;
      done <= a_end;
      error <= a_end && (code != ERR_NONE);
      error_code <= a_end ? code : ERR_NONE;
    end
  end

  always_ff @(posedge clk) begin
    rec_data <= {a_kind, a_fmt};
  end

endmodule
