module h264_step
  import cabac_pkg::*;
  import h264_pkg::*;
(
  input  state_t      st,
  input  logic        bin,
  input  logic        bin_hi,
  input  logic [7:0]  sample,
  input  logic [1:0]  slice_type,
  input  logic [4:0]  nref0,
  input  logic [4:0]  nref1,
  input  logic        t8mode,
  input  logic        d8inf,
  input  logic        last_mb,
  output state_t      nx,
  output logic        rvalid,
  output logic [7:0]  rkind,
  output logic [1:0]  rop,
  output logic [15:0] rval,
  output logic        rsign,
  output logic        malformed
);

  // these functions take the whole state and use a few fields of it
  /* verilator lint_off UNUSEDSIGNAL */

  // block geometry, z-order index to 4x4 column and row
  function automatic logic [1:0] xof(input logic [3:0] j);
    xof = {j[2], j[0]};
  endfunction

  function automatic logic [1:0] yof(input logic [3:0] j);
    yof = {j[3], j[1]};
  endfunction

  function automatic logic [3:0] span_mask(input logic [1:0] start, input logic [2:0] size);
    logic [3:0] mask;
    for (int i = 0; i < 4; i++) begin
      mask[i] = (3'(i) >= {1'b0, start}) && (3'(i) < {1'b0, start} + size);
    end
    span_mask = mask;
  endfunction

  function automatic logic [3:0] first4(input logic [3:0] mask);
    logic [3:0] one;
    one = '0;
    for (int i = 3; i >= 0; i--) begin
      if (mask[i]) begin
        one = 4'(i);
      end
    end
    first4 = one;
  endfunction

  // context index increments
  function automatic logic [8:0] itree_ctx(input logic [1:0] stype, input logic [2:0] j, input logic cnz);
    logic [8:0] base;
    logic [2:0] inc;
    if (stype == SLICE_I) begin
      base = K_MB_TYPE_I;
      case (j)
        3'd2: inc = 3'd3;
        3'd3: inc = 3'd4;
        3'd4: inc = cnz ? 3'd5 : 3'd6;
        3'd5: inc = cnz ? 3'd6 : 3'd7;
        default: inc = 3'd7;
      endcase
    end else begin
      base = (stype == SLICE_P) ? K_MB_TYPE_P_INTRA : K_MB_TYPE_B_INTRA;
      case (j)
        3'd2: inc = 3'd1;
        3'd3: inc = 3'd2;
        3'd4: inc = cnz ? 3'd2 : 3'd3;
        default: inc = 3'd3;
      endcase
    end
    itree_ctx = base + 9'(inc);
  endfunction

  function automatic logic [8:0] mvd_ctx(input state_t s, input logic l, input logic c, input logic [3:0] p);
    logic [1:0] x0;
    logic [1:0] y0;
    logic [5:0] a;
    logic [5:0] b;
    logic [6:0] sum;
    logic [1:0] inc;
    x0 = xof(p);
    y0 = yof(p);
    a = '0;
    b = '0;
    if (x0 == 2'd0) begin
      if (s.lav) begin
        a = s.le.mvd[l][c][y0];
      end
    end else if (s.uses[l][{y0[1], x0 == 2'd3}]) begin
      a = s.le.mvd[l][c][y0];
    end
    if (y0 == 2'd0) begin
      if (s.tav) begin
        b = s.te.mvd[l][c][x0];
      end
    end else if (s.uses[l][{y0 == 2'd3, x0[1]}]) begin
      b = s.te.mvd[l][c][x0];
    end
    sum = {1'b0, a} + {1'b0, b};
    if (sum < 7'd3) begin
      inc = 2'd0;
    end else if (sum > 7'd32) begin
      inc = 2'd2;
    end else begin
      inc = 2'd1;
    end
    mvd_ctx = (c ? K_MVD_Y : K_MVD_X) + 9'(inc);
  endfunction

  function automatic logic [8:0] ref_ctx(input state_t s, input logic l, input logic [1:0] q);
    logic a;
    logic b;
    if (!q[0]) begin
      a = s.lav & s.le.refgt0[l][q[1]];
    end else begin
      a = s.uses[l][{q[1], 1'b0}] & s.le.refgt0[l][q[1]];
    end
    if (!q[1]) begin
      b = s.tav & s.te.refgt0[l][q[0]];
    end else begin
      b = s.uses[l][{1'b0, q[0]}] & s.te.refgt0[l][q[0]];
    end
    ref_ctx = K_REF_IDX + {7'd0, b, a};
  endfunction

  function automatic logic [8:0] cbp_luma_ctx(input state_t s, input logic [1:0] i, input logic [3:0] bits);
    logic a;
    logic b;
    case (i)
      2'd0: begin
        a = s.lav & ~s.lfl.cbpl[0];
        b = s.tav & ~s.tfl.cbpl[0];
      end
      2'd1: begin
        a = ~bits[0];
        b = s.tav & ~s.tfl.cbpl[1];
      end
      2'd2: begin
        a = s.lav & ~s.lfl.cbpl[1];
        b = ~bits[0];
      end
      default: begin
        a = ~bits[2];
        b = ~bits[1];
      end
    endcase
    cbp_luma_ctx = K_CBP_LUMA + {7'd0, b, a};
  endfunction

  function automatic logic [8:0] cbp_chroma_ctx(input state_t s, input logic j);
    logic a;
    logic b;
    a = s.lav & (j ? s.lfl.c2 : s.lfl.cnz);
    b = s.tav & (j ? s.tfl.c2 : s.tfl.cnz);
    cbp_chroma_ctx = K_CBP_CHROMA + {6'd0, j, b, a};
  endfunction

  function automatic logic [8:0] cbf_ctx(input state_t s, input logic [2:0] cat, input logic [3:0] blk);
    logic [1:0] x;
    logic [1:0] y;
    logic [3:0] coded;
    logic a;
    logic b;
    logic [4:0] offset;
    x = xof(blk);
    y = yof(blk);
    coded = s.cbp[3:0];
    case (cat)
      3'd0: begin
        a = s.lav ? s.lfl.dc[0] : s.intra;
        b = s.tav ? s.tfl.dc[0] : s.intra;
        offset = 5'd0;
      end
      3'd1, 3'd2: begin
        if (x == 2'd0) begin
          a = s.lav ? s.le.luma[y] : s.intra;
        end else begin
          a = coded[{y[1], x == 2'd3}] & s.le.luma[y];
        end
        if (y == 2'd0) begin
          b = s.tav ? s.te.luma[x] : s.intra;
        end else begin
          b = coded[{y == 2'd3, x[1]}] & s.te.luma[x];
        end
        offset = (cat == 3'd1) ? 5'd4 : 5'd8;
      end
      3'd3: begin
        a = s.lav ? s.lfl.dc[{1'b0, blk[0]} + 2'd1] : s.intra;
        b = s.tav ? s.tfl.dc[{1'b0, blk[0]} + 2'd1] : s.intra;
        offset = 5'd12;
      end
      default: begin
        if (!blk[0]) begin
          a = s.lav ? s.le.chroma[blk[2]][blk[1]] : s.intra;
        end else begin
          a = s.le.chroma[blk[2]][blk[1]];
        end
        if (!blk[1]) begin
          b = s.tav ? s.te.chroma[blk[2]][blk[0]] : s.intra;
        end else begin
          b = s.te.chroma[blk[2]][blk[0]];
        end
        offset = 5'd16;
      end
    endcase
    cbf_ctx = K_CBF + 9'(offset) + {7'd0, b, a};
  endfunction

  // ctxIdxInc of the 8x8 significance map, ITU-T H.264 Table 9-43 (frame coded)
  function automatic logic [3:0] sig8_inc(input logic [5:0] i);
    case (i)
      6'd0: sig8_inc = 4'd0;
      6'd1: sig8_inc = 4'd1;
      6'd2: sig8_inc = 4'd2;
      6'd3: sig8_inc = 4'd3;
      6'd4: sig8_inc = 4'd4;
      6'd5: sig8_inc = 4'd5;
      6'd6: sig8_inc = 4'd5;
      6'd7: sig8_inc = 4'd4;
      6'd8: sig8_inc = 4'd4;
      6'd9: sig8_inc = 4'd3;
      6'd10: sig8_inc = 4'd3;
      6'd11: sig8_inc = 4'd4;
      6'd12: sig8_inc = 4'd4;
      6'd13: sig8_inc = 4'd4;
      6'd14: sig8_inc = 4'd5;
      6'd15: sig8_inc = 4'd5;
      6'd16: sig8_inc = 4'd4;
      6'd17: sig8_inc = 4'd4;
      6'd18: sig8_inc = 4'd4;
      6'd19: sig8_inc = 4'd4;
      6'd20: sig8_inc = 4'd3;
      6'd21: sig8_inc = 4'd3;
      6'd22: sig8_inc = 4'd6;
      6'd23: sig8_inc = 4'd7;
      6'd24: sig8_inc = 4'd7;
      6'd25: sig8_inc = 4'd7;
      6'd26: sig8_inc = 4'd8;
      6'd27: sig8_inc = 4'd9;
      6'd28: sig8_inc = 4'd10;
      6'd29: sig8_inc = 4'd9;
      6'd30: sig8_inc = 4'd8;
      6'd31: sig8_inc = 4'd7;
      6'd32: sig8_inc = 4'd7;
      6'd33: sig8_inc = 4'd6;
      6'd34: sig8_inc = 4'd11;
      6'd35: sig8_inc = 4'd12;
      6'd36: sig8_inc = 4'd13;
      6'd37: sig8_inc = 4'd11;
      6'd38: sig8_inc = 4'd6;
      6'd39: sig8_inc = 4'd7;
      6'd40: sig8_inc = 4'd8;
      6'd41: sig8_inc = 4'd9;
      6'd42: sig8_inc = 4'd14;
      6'd43: sig8_inc = 4'd10;
      6'd44: sig8_inc = 4'd9;
      6'd45: sig8_inc = 4'd8;
      6'd46: sig8_inc = 4'd6;
      6'd47: sig8_inc = 4'd11;
      6'd48: sig8_inc = 4'd12;
      6'd49: sig8_inc = 4'd13;
      6'd50: sig8_inc = 4'd11;
      6'd51: sig8_inc = 4'd6;
      6'd52: sig8_inc = 4'd9;
      6'd53: sig8_inc = 4'd14;
      6'd54: sig8_inc = 4'd10;
      6'd55: sig8_inc = 4'd9;
      6'd56: sig8_inc = 4'd11;
      6'd57: sig8_inc = 4'd12;
      6'd58: sig8_inc = 4'd13;
      6'd59: sig8_inc = 4'd11;
      6'd60: sig8_inc = 4'd14;
      6'd61: sig8_inc = 4'd10;
      default: sig8_inc = 4'd12;
    endcase
  endfunction

  function automatic logic [3:0] last8_inc(input logic [5:0] i);
    if (i == 6'd0) begin
      last8_inc = 4'd0;
    end else if (i < 6'd16) begin
      last8_inc = 4'd1;
    end else if (i < 6'd32) begin
      last8_inc = 4'd2;
    end else if (i < 6'd40) begin
      last8_inc = 4'd3;
    end else if (i < 6'd48) begin
      last8_inc = 4'd4;
    end else begin
      last8_inc = 4'd5 + {2'd0, i[3:2]};
    end
  endfunction

  function automatic logic [8:0] map_ctx(input logic last, input logic [2:0] cat, input logic [5:0] i);
    logic [5:0] offset;
    logic [5:0] inc;
    case (cat)
      3'd0: offset = 6'd0;
      3'd1: offset = 6'd15;
      3'd2: offset = 6'd29;
      3'd3: offset = 6'd44;
      default: offset = 6'd47;
    endcase
    inc = i;
    if (cat == 3'd3 && i > 6'd2) begin
      inc = 6'd2;
    end
    if (cat == 3'd5) begin
      map_ctx = last ? K_LAST8 + 9'(last8_inc(i)) : K_SIG8 + 9'(sig8_inc(i));
    end else begin
      map_ctx = (last ? K_LAST : K_SIG) + 9'(offset) + 9'(inc);
    end
  endfunction

  function automatic logic [8:0] abs_ctx(input logic [2:0] cat, input logic first, input logic [2:0] gt1, input logic [1:0] eq1);
    logic [8:0] base;
    logic [3:0] inc;
    case (cat)
      3'd0: base = K_ABS;
      3'd1: base = K_ABS + 9'd10;
      3'd2: base = K_ABS + 9'd20;
      3'd3: base = K_ABS + 9'd30;
      3'd4: base = K_ABS + 9'd39;
      default: base = K_ABS8;
    endcase
    if (first) begin
      inc = (gt1 != 3'd0) ? 4'd0 : 4'd1 + {2'd0, eq1};
    end else if (cat == 3'd3 && gt1 == 3'd4) begin
      inc = 4'd8;
    end else begin
      inc = 4'd5 + {1'b0, gt1};
    end
    abs_ctx = base + 9'(inc);
  endfunction

  function automatic logic [3:0] last_index(input logic [2:0] cat);
    case (cat)
      3'd1, 3'd4: last_index = 4'd14;
      3'd3: last_index = 4'd3;
      default: last_index = 4'd15;
    endcase
  endfunction

  // partition masks of the macroblock
  function automatic logic [3:0] ref_mask(input state_t s, input logic l, input logic coded);
    logic [3:0] starts;
    case (s.pmode)
      2'd0: starts = 4'b0001;
      2'd1: starts = 4'b0101;
      2'd2: starts = 4'b0011;
      default: starts = 4'b1111;
    endcase
    ref_mask = coded ? (starts & s.uses[l]) : 4'b0000;
  endfunction

  function automatic logic [15:0] mvd_mask(input state_t s, input logic l);
    logic [15:0] mask;
    mask = '0;
    case (s.pmode)
      2'd0: mask[0] = s.uses[l][0];
      2'd1: begin
        mask[0] = s.uses[l][0];
        mask[8] = s.uses[l][2];
      end
      2'd2: begin
        mask[0] = s.uses[l][0];
        mask[4] = s.uses[l][1];
      end
      default: begin
        for (int i = 0; i < 4; i++) begin
          if (s.uses[l][i]) begin
            mask[4 * i] = 1'b1;
            mask[4 * i + 1] = (s.shape[i] == 2'd2) || (s.shape[i] == 2'd3);
            mask[4 * i + 2] = (s.shape[i] == 2'd1) || (s.shape[i] == 2'd3);
            mask[4 * i + 3] = (s.shape[i] == 2'd3);
          end
        end
      end
    endcase
    mvd_mask = mask;
  endfunction

  function automatic logic [3:0] first16(input logic [15:0] mask);
    logic [3:0] one;
    one = '0;
    for (int i = 15; i >= 0; i--) begin
      if (mask[i]) begin
        one = 4'(i);
      end
    end
    first16 = one;
  endfunction

  // next syntax element entries
  function automatic state_t to_req(input state_t s, input logic [4:0] elem, input logic [2:0] rtype, input logic [8:0] rarg);
    state_t r;
    r = s;
    r.elem = elem;
    r.rtype = rtype;
    r.rarg = rarg;
    r.bin = '0;
    to_req = r;
  endfunction

  function automatic state_t cbp_entry(input state_t s);
    cbp_entry = to_req(s, E_CBP, REQ_REG, cbp_luma_ctx(s, 2'd0, 4'd0));
  endfunction

  function automatic state_t qpd_entry(input state_t s);
    qpd_entry = to_req(s, E_QPD, REQ_REG, K_MB_QP_DELTA + {8'd0, s.qpd_prev});
  endfunction

  function automatic state_t chroma_entry(input state_t s);
    logic a;
    logic b;
    a = s.lav & s.lfl.cpm;
    b = s.tav & s.tfl.cpm;
    chroma_entry = to_req(s, E_CHROMA, REQ_REG, K_CHROMA_PRED + {8'd0, a} + {8'd0, b});
  endfunction

  function automatic state_t t8_entry(input state_t s);
    logic a;
    logic b;
    a = s.lav & s.lfl.t8;
    b = s.tav & s.tfl.t8;
    t8_entry = to_req(s, E_T8, REQ_REG, K_T8 + {8'd0, a} + {8'd0, b});
  endfunction

  function automatic state_t walk_parts(input state_t s, input logic [3:0] ref0, input logic [3:0] ref1,
                                       input logic [15:0] mvd0, input logic [15:0] mvd1);
    state_t r;
    logic [3:0] q;
    logic [3:0] p;
    r = s;
    r.comp = 1'b0;
    if (ref0 != 4'd0) begin
      q = first4(ref0);
      r.list = 1'b0;
      r.part = q;
      r = to_req(r, E_REF, REQ_REG, ref_ctx(r, 1'b0, q[1:0]));
    end else if (ref1 != 4'd0) begin
      q = first4(ref1);
      r.list = 1'b1;
      r.part = q;
      r = to_req(r, E_REF, REQ_REG, ref_ctx(r, 1'b1, q[1:0]));
    end else if (mvd0 != 16'd0) begin
      p = first16(mvd0);
      r.list = 1'b0;
      r.part = p;
      r = to_req(r, E_MVD, REQ_REG, mvd_ctx(r, 1'b0, 1'b0, p));
    end else if (mvd1 != 16'd0) begin
      p = first16(mvd1);
      r.list = 1'b1;
      r.part = p;
      r = to_req(r, E_MVD, REQ_REG, mvd_ctx(r, 1'b1, 1'b0, p));
    end else begin
      r = cbp_entry(r);
    end
    walk_parts = r;
  endfunction

  function automatic state_t enter_block(input state_t s, input logic [2:0] cat, input logic [3:0] blk, input logic eos);
    state_t r;
    r = s;
    r.cat = cat;
    r.blk = blk;
    r.coef = '0;
    r.nsig = '0;
    r.gt1 = '0;
    r.eq1 = '0;
    if (eos) begin
      r = to_req(r, E_EOS, REQ_TERM, 9'd0);
    end else if (cat == 3'd5) begin
      r = to_req(r, E_SIG, REQ_REG, K_SIG8);
    end else begin
      r = to_req(r, E_CBF, REQ_REG, cbf_ctx(r, cat, blk));
    end
    enter_block = r;
  endfunction

  // residual blocks in syntax order
  function automatic state_t next_block(input state_t s);
    logic       search;
    logic [3:0] from;
    logic [3:0] candidates;
    logic [1:0] b8;
    logic [2:0] cat;
    logic [3:0] blk;
    logic       eos;
    search = 1'b0;
    from = 4'b1111;
    cat = 3'd0;
    blk = 4'd0;
    eos = 1'b0;
    case (s.cat)
      3'd0: search = 1'b1;
      3'd1, 3'd2: begin
        if (s.blk[1:0] != 2'd3) begin
          cat = s.cat;
          blk = s.blk + 4'd1;
        end else begin
          search = 1'b1;
          from = 4'b1110 << s.blk[3:2];
        end
      end
      3'd3: begin
        if (!s.blk[0]) begin
          cat = 3'd3;
          blk = 4'd1;
        end else if (s.cbp[5:4] == 2'd2) begin
          cat = 3'd4;
          blk = 4'd0;
        end else begin
          eos = 1'b1;
        end
      end
      3'd4: begin
        if (s.blk[2:0] != 3'd7) begin
          cat = 3'd4;
          blk = s.blk + 4'd1;
        end else begin
          eos = 1'b1;
        end
      end
      3'd5: begin
        search = 1'b1;
        from = 4'b1110 << s.blk[3:2];
      end
      default: begin
        if (s.i16) begin
          cat = 3'd0;
          blk = 4'd0;
        end else begin
          search = 1'b1;
        end
      end
    endcase
    if (search) begin
      candidates = s.cbp[3:0] & from;
      if (candidates != 4'd0) begin
        b8 = 2'(first4(candidates));
        cat = s.t8 ? 3'd5 : (s.i16 ? 3'd1 : 3'd2);
        blk = {b8, 2'b00};
      end else if (s.cbp[5:4] != 2'd0) begin
        cat = 3'd3;
        blk = 4'd0;
      end else begin
        eos = 1'b1;
      end
    end
    next_block = enter_block(s, cat, blk, eos);
  endfunction

  function automatic state_t after_cbp(input state_t s, input logic transform8, input logic direct8);
    if (s.cbp[3:0] != 4'd0 && transform8 && !s.inxn && s.nosub && (!s.bdir || direct8)) begin
      after_cbp = t8_entry(s);
    end else if (s.cbp != 6'd0) begin
      after_cbp = qpd_entry(s);
    end else begin
      after_cbp = to_req(s, E_EOS, REQ_TERM, 9'd0);
    end
  endfunction

  function automatic state_t pred_next(input state_t s);
    state_t r;
    r = s;
    if (r.part != (r.t8 ? 4'd3 : 4'd15)) begin
      r.part = r.part + 4'd1;
      r = to_req(r, E_PRED, REQ_REG, K_PREV_INTRA);
    end else begin
      r = chroma_entry(r);
    end
    pred_next = r;
  endfunction

  // stores of a decoded partition into the edges
  function automatic state_t store_mvd(input state_t s, input logic [5:0] value);
    state_t r;
    logic [1:0] x0;
    logic [1:0] y0;
    logic [2:0] width;
    logic [2:0] height;
    logic [3:0] rows;
    logic [3:0] cols;
    r = s;
    x0 = xof(s.part);
    y0 = yof(s.part);
    case (s.pmode)
      2'd0: begin
        width = 3'd4;
        height = 3'd4;
      end
      2'd1: begin
        width = 3'd4;
        height = 3'd2;
      end
      2'd2: begin
        width = 3'd2;
        height = 3'd4;
      end
      default: begin
        width = (s.shape[s.part[3:2]] == 2'd0 || s.shape[s.part[3:2]] == 2'd1) ? 3'd2 : 3'd1;
        height = (s.shape[s.part[3:2]] == 2'd0 || s.shape[s.part[3:2]] == 2'd2) ? 3'd2 : 3'd1;
      end
    endcase
    rows = span_mask(y0, height);
    cols = span_mask(x0, width);
    for (int i = 0; i < 4; i++) begin
      if (rows[i]) begin
        r.le.mvd[s.list][s.comp][i] = value;
      end
      if (cols[i]) begin
        r.te.mvd[s.list][s.comp][i] = value;
      end
    end
    store_mvd = r;
  endfunction

  function automatic state_t store_ref(input state_t s, input logic value);
    state_t r;
    logic [1:0] rows;
    logic [1:0] cols;
    r = s;
    rows = (s.pmode == 2'd0 || s.pmode == 2'd2) ? 2'b11 : (s.part[1] ? 2'b10 : 2'b01);
    cols = (s.pmode == 2'd0 || s.pmode == 2'd1) ? 2'b11 : (s.part[0] ? 2'b10 : 2'b01);
    for (int i = 0; i < 2; i++) begin
      if (rows[i]) begin
        r.le.refgt0[s.list][i] = value;
      end
      if (cols[i]) begin
        r.te.refgt0[s.list][i] = value;
      end
    end
    store_ref = r;
  endfunction

  function automatic state_t mvd_next(input state_t s);
    logic [15:0] above;
    logic [15:0] rest0;
    logic [15:0] rest1;
    if (!s.comp) begin
      mvd_next = to_req(s, E_MVD, REQ_REG, mvd_ctx(s, s.list, 1'b1, s.part));
      mvd_next.comp = 1'b1;
    end else begin
      above = 16'hFFFE << s.part;
      rest0 = s.list ? 16'd0 : (mvd_mask(s, 1'b0) & above);
      rest1 = s.list ? (mvd_mask(s, 1'b1) & above) : mvd_mask(s, 1'b1);
      mvd_next = walk_parts(s, 4'd0, 4'd0, rest0, rest1);
    end
  endfunction

  // prediction modes of the two partitions, partition 1 first, each {uses list 1, uses list 0}
  function automatic logic [3:0] b_pair(input logic [5:0] value);
    case (value)
      6'd4, 6'd5: b_pair = {2'b01, 2'b01};
      6'd6, 6'd7: b_pair = {2'b10, 2'b10};
      6'd8, 6'd9: b_pair = {2'b10, 2'b01};
      6'd10, 6'd11: b_pair = {2'b01, 2'b10};
      6'd12, 6'd13: b_pair = {2'b11, 2'b01};
      6'd14, 6'd15: b_pair = {2'b11, 2'b10};
      6'd16, 6'd17: b_pair = {2'b01, 2'b11};
      6'd18, 6'd19: b_pair = {2'b10, 2'b11};
      default: b_pair = {2'b11, 2'b11};
    endcase
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  logic [5:0] value;
  logic       done;
  logic       intra;
  logic [4:0] itype;
  logic [4:0] ibits;
  logic [5:0] bbits;
  logic [1:0] pair0;
  logic [1:0] pair1;
  logic [1:0] chroma;
  logic [1:0] pred;
  logic [3:0] refs0;
  logic [3:0] refs1;
  logic [3:0] above4;
  logic [15:0] acc_new;
  logic [5:0] remaining;
  logic [3:0] sub_value;
  logic [1:0] x;
  logic [1:0] y;
  logic [5:0] mag6;
  logic       byp2;

  always_comb begin
    nx = st;
    rvalid = 1'b0;
    rkind = REC_NOP;
    rop = OP_PLAIN;
    rval = '0;
    rsign = 1'b0;
    malformed = 1'b0;
    value = '0;
    done = 1'b0;
    intra = 1'b0;
    itype = '0;
    ibits = st.acc[4:0];
    bbits = {st.acc[4:0], bin};
    pair0 = '0;
    pair1 = '0;
    chroma = '0;
    pred = '0;
    refs0 = '0;
    refs1 = '0;
    above4 = '0;
    acc_new = '0;
    remaining = '0;
    sub_value = '0;
    x = xof(st.blk);
    y = yof(st.blk);
    mag6 = '0;
    byp2 = (st.rtype == REQ_BYP2);

    case (st.elem)
      E_INIT: begin
        // bit 0 of an engine start flags a start offset of 510 or 511
        malformed = bin;
        nx.elem = E_MBSTART;
      end

      E_SKIP: begin
        rvalid = 1'b1;
        rkind = REC_H264_MB_SKIP_FLAG;
        rval = {15'd0, bin};
        if (bin) begin
          nx.skip = 1'b1;
          nx = to_req(nx, E_EOS, REQ_TERM, 9'd0);
        end else if (slice_type == SLICE_B) begin
          nx.sfx = 1'b0;
          nx.acc = '0;
          nx = to_req(nx, E_MBTYPE, REQ_REG, K_MB_TYPE_B + {8'd0, st.lav & st.lfl.mbt} + {8'd0, st.tav & st.tfl.mbt});
        end else begin
          nx.sfx = 1'b0;
          nx.acc = '0;
          nx = to_req(nx, E_MBTYPE, REQ_REG, K_MB_TYPE_P);
        end
      end

      E_MBTYPE: begin
        if (slice_type == SLICE_I || st.sfx) begin
          // intra tree bits in ibits: luma, chroma != 0, chroma == 2, pred bit 1, pred bit 0
          case (st.bin)
            6'd0: begin
              if (!bin) begin
                done = 1'b1;
                intra = 1'b1;
                itype = 5'd0;
              end else begin
                nx.bin = 6'd1;
                nx.rtype = REQ_TERM;
                nx.rarg = 9'd0;
              end
            end
            6'd1: begin
              if (bin) begin
                done = 1'b1;
                intra = 1'b1;
                itype = 5'd25;
              end else begin
                nx.bin = 6'd2;
                nx.rtype = REQ_REG;
                nx.rarg = itree_ctx(slice_type, 3'd2, 1'b0);
              end
            end
            6'd2: begin
              ibits[0] = bin;
              nx.bin = 6'd3;
              nx.rarg = itree_ctx(slice_type, 3'd3, 1'b0);
            end
            6'd3: begin
              ibits[1] = bin;
              nx.bin = 6'd4;
              nx.rarg = itree_ctx(slice_type, 3'd4, bin);
            end
            6'd4: begin
              if (st.acc[1]) begin
                ibits[2] = bin;
              end else begin
                ibits[3] = bin;
              end
              nx.bin = 6'd5;
              nx.rarg = itree_ctx(slice_type, 3'd5, st.acc[1]);
            end
            6'd5: begin
              if (st.acc[1]) begin
                ibits[3] = bin;
                nx.bin = 6'd6;
                nx.rarg = itree_ctx(slice_type, 3'd6, 1'b1);
              end else begin
                ibits[4] = bin;
                done = 1'b1;
                intra = 1'b1;
              end
            end
            default: begin
              ibits[4] = bin;
              done = 1'b1;
              intra = 1'b1;
            end
          endcase
          nx.acc = {11'd0, ibits};
          chroma = ibits[1] ? (ibits[2] ? 2'd2 : 2'd1) : 2'd0;
          pred = {ibits[3], ibits[4]};
          if (st.bin >= 6'd4) begin
            itype = 5'd1 + {3'd0, pred} + {1'b0, chroma, 2'b00} + (ibits[0] ? 5'd12 : 5'd0);
          end
        end else if (slice_type == SLICE_P) begin
          case (st.bin)
            6'd0: begin
              if (bin) begin
                nx.sfx = 1'b1;
                nx = to_req(nx, E_MBTYPE, REQ_REG, K_MB_TYPE_P_INTRA);
              end else begin
                nx.bin = 6'd1;
                nx.rarg = K_MB_TYPE_P + 9'd1;
              end
            end
            6'd1: begin
              nx.acc = {15'd0, bin};
              nx.bin = 6'd2;
              nx.rarg = bin ? K_MB_TYPE_P + 9'd3 : K_MB_TYPE_P + 9'd2;
            end
            default: begin
              done = 1'b1;
              value = st.acc[0] ? (bin ? 6'd1 : 6'd2) : (bin ? 6'd3 : 6'd0);
            end
          endcase
        end else begin
          case (st.bin)
            6'd0: begin
              if (!bin) begin
                done = 1'b1;
                value = 6'd0;
              end else begin
                nx.bin = 6'd1;
                nx.rarg = K_MB_TYPE_B + 9'd3;
              end
            end
            6'd1: begin
              nx.acc = {15'd0, bin};
              nx.bin = 6'd2;
              nx.rarg = bin ? K_MB_TYPE_B + 9'd4 : K_MB_TYPE_B + 9'd5;
            end
            6'd2: begin
              if (!st.acc[0]) begin
                done = 1'b1;
                value = 6'd1 + {5'd0, bin};
              end else begin
                nx.acc = {10'd0, bbits};
                nx.bin = 6'd3;
                nx.rarg = K_MB_TYPE_B + 9'd5;
              end
            end
            6'd3, 6'd4: begin
              nx.acc = {10'd0, bbits};
              nx.bin = st.bin + 6'd1;
              nx.rarg = K_MB_TYPE_B + 9'd5;
            end
            6'd5: begin
              nx.acc = {10'd0, bbits};
              if (!bbits[3]) begin
                done = 1'b1;
                value = 6'd3 + {3'd0, bbits[2:0]};
              end else if (bbits[2] && bbits[1:0] == 2'b01) begin
                nx.sfx = 1'b1;
                nx.acc = '0;
                nx = to_req(nx, E_MBTYPE, REQ_REG, K_MB_TYPE_B_INTRA);
              end else if (bbits[2] && bbits[1:0] == 2'b10) begin
                done = 1'b1;
                value = 6'd11;
              end else if (bbits[2] && bbits[1:0] == 2'b11) begin
                done = 1'b1;
                value = 6'd22;
              end else begin
                nx.bin = 6'd6;
                nx.rarg = K_MB_TYPE_B + 9'd5;
              end
            end
            default: begin
              done = 1'b1;
              value = bbits[3] ? 6'd20 + {5'd0, bbits[0]} : 6'd12 + {3'd0, bbits[2:0]};
            end
          endcase
        end

        if (done) begin
          rvalid = 1'b1;
          rkind = REC_H264_MB_TYPE;
          nx.mbt = intra ? 6'(itype) : value;
          if (intra && slice_type == SLICE_P) begin
            nx.mbt = 6'd5 + 6'(itype);
          end else if (intra && slice_type == SLICE_B) begin
            nx.mbt = 6'd23 + 6'(itype);
          end
          rval = {10'd0, nx.mbt};
          nx.sfx = 1'b0;
          if (intra) begin
            nx.intra = 1'b1;
            if (itype == 5'd0) begin
              nx.inxn = 1'b1;
              nx.part = 4'd0;
              nx = t8mode ? t8_entry(nx) : to_req(nx, E_PRED, REQ_REG, K_PREV_INTRA);
            end else if (itype == 5'd25) begin
              nx.ipcm = 1'b1;
              nx.pcm = 9'd0;
              nx = to_req(nx, E_PCM, REQ_ALIGN, 9'd0);
            end else begin
              nx.i16 = 1'b1;
              nx.cbp = {chroma, {4{ibits[0]}}};
              nx = chroma_entry(nx);
            end
          end else if (slice_type == SLICE_P) begin
            nx.pmode = value[1:0];
            nx.uses[0] = (value == 6'd3) ? 4'b0000 : 4'b1111;
            nx.uses[1] = 4'b0000;
            nx.part = 4'd0;
            if (value == 6'd3) begin
              nx = to_req(nx, E_SUB, REQ_REG, K_SUB_MB_TYPE_P);
            end else begin
              nx = walk_parts(nx, ref_mask(nx, 1'b0, nref0 != 5'd0), 4'd0, mvd_mask(nx, 1'b0), 16'd0);
            end
          end else begin
            {pair1, pair0} = b_pair(value);
            nx.part = 4'd0;
            if (value == 6'd0) begin
              nx.bdir = 1'b1;
              nx = cbp_entry(nx);
            end else if (value == 6'd22) begin
              nx.pmode = 2'd3;
              nx = to_req(nx, E_SUB, REQ_REG, K_SUB_MB_TYPE_B);
            end else begin
              if (value <= 6'd3) begin
                nx.pmode = 2'd0;
                nx.uses[0] = {4{value[0]}};
                nx.uses[1] = {4{value[1]}};
              end else if (!value[0]) begin
                nx.pmode = 2'd1;
                nx.uses[0] = {pair1[0], pair1[0], pair0[0], pair0[0]};
                nx.uses[1] = {pair1[1], pair1[1], pair0[1], pair0[1]};
              end else begin
                nx.pmode = 2'd2;
                nx.uses[0] = {pair1[0], pair0[0], pair1[0], pair0[0]};
                nx.uses[1] = {pair1[1], pair0[1], pair1[1], pair0[1]};
              end
              nx = walk_parts(nx, ref_mask(nx, 1'b0, nref0 != 5'd0), ref_mask(nx, 1'b1, nref1 != 5'd0),
                              mvd_mask(nx, 1'b0), mvd_mask(nx, 1'b1));
            end
          end
        end
      end

      E_SUB: begin
        if (slice_type == SLICE_P) begin
          case (st.bin)
            6'd0: begin
              if (bin) begin
                done = 1'b1;
                sub_value = 4'd0;
              end else begin
                nx.bin = 6'd1;
                nx.rarg = K_SUB_MB_TYPE_P + 9'd1;
              end
            end
            6'd1: begin
              if (!bin) begin
                done = 1'b1;
                sub_value = 4'd1;
              end else begin
                nx.bin = 6'd2;
                nx.rarg = K_SUB_MB_TYPE_P + 9'd2;
              end
            end
            default: begin
              done = 1'b1;
              sub_value = bin ? 4'd2 : 4'd3;
            end
          endcase
        end else begin
          case (st.bin)
            6'd0: begin
              if (!bin) begin
                done = 1'b1;
                sub_value = 4'd0;
              end else begin
                nx.bin = 6'd1;
                nx.rarg = K_SUB_MB_TYPE_B + 9'd1;
              end
            end
            6'd1: begin
              nx.acc = {15'd0, bin};
              nx.bin = 6'd2;
              nx.rarg = bin ? K_SUB_MB_TYPE_B + 9'd2 : K_SUB_MB_TYPE_B + 9'd3;
            end
            6'd2: begin
              if (!st.acc[0]) begin
                done = 1'b1;
                sub_value = 4'd1 + {3'd0, bin};
              end else begin
                nx.acc = {10'd0, bbits};
                nx.bin = 6'd3;
                nx.rarg = K_SUB_MB_TYPE_B + 9'd3;
              end
            end
            6'd3: begin
              nx.acc = {10'd0, bbits};
              nx.bin = 6'd4;
              nx.rarg = K_SUB_MB_TYPE_B + 9'd3;
            end
            6'd4: begin
              // bbits holds b1..b4
              nx.acc = {10'd0, bbits};
              if (!bbits[2]) begin
                done = 1'b1;
                sub_value = 4'd3 + {2'd0, bbits[1:0]};
              end else if (bbits[1]) begin
                done = 1'b1;
                sub_value = 4'd11 + {3'd0, bbits[0]};
              end else begin
                nx.bin = 6'd5;
                nx.rarg = K_SUB_MB_TYPE_B + 9'd3;
              end
            end
            default: begin
              done = 1'b1;
              sub_value = 4'd7 + {2'd0, bbits[1:0]};
            end
          endcase
        end

        if (done) begin
          rvalid = 1'b1;
          rkind = REC_H264_SUB_MB_TYPE;
          rval = {12'd0, sub_value};
          if (slice_type == SLICE_P) begin
            nx.shape[st.part[1:0]] = sub_value[1:0];
            nx.uses[0][st.part[1:0]] = 1'b1;
            nx.uses[1][st.part[1:0]] = 1'b0;
            nx.nosub = st.nosub & (sub_value == 4'd0);
          end else begin
            case (sub_value)
              4'd0: begin
                nx.shape[st.part[1:0]] = 2'd0;
                nx.nosub = st.nosub & d8inf;
              end
              4'd1, 4'd2, 4'd3: nx.shape[st.part[1:0]] = 2'd0;
              4'd4, 4'd6, 4'd8: nx.shape[st.part[1:0]] = 2'd1;
              4'd5, 4'd7, 4'd9: nx.shape[st.part[1:0]] = 2'd2;
              default: nx.shape[st.part[1:0]] = 2'd3;
            endcase
            if (sub_value > 4'd3) begin
              nx.nosub = 1'b0;
            end
            case (sub_value)
              4'd1, 4'd4, 4'd5, 4'd10: begin
                nx.uses[0][st.part[1:0]] = 1'b1;
                nx.uses[1][st.part[1:0]] = 1'b0;
              end
              4'd2, 4'd6, 4'd7, 4'd11: begin
                nx.uses[0][st.part[1:0]] = 1'b0;
                nx.uses[1][st.part[1:0]] = 1'b1;
              end
              4'd3, 4'd8, 4'd9, 4'd12: begin
                nx.uses[0][st.part[1:0]] = 1'b1;
                nx.uses[1][st.part[1:0]] = 1'b1;
              end
              default: begin
                nx.uses[0][st.part[1:0]] = 1'b0;
                nx.uses[1][st.part[1:0]] = 1'b0;
              end
            endcase
          end
          if (st.part[1:0] != 2'd3) begin
            nx.part = st.part + 4'd1;
            nx = to_req(nx, E_SUB, REQ_REG, (slice_type == SLICE_P) ? K_SUB_MB_TYPE_P : K_SUB_MB_TYPE_B);
          end else begin
            nx = walk_parts(nx, ref_mask(nx, 1'b0, nref0 != 5'd0), ref_mask(nx, 1'b1, nref1 != 5'd0),
                            mvd_mask(nx, 1'b0), mvd_mask(nx, 1'b1));
          end
        end
      end

      E_REF: begin
        if (bin) begin
          if (st.bin == {1'b0, st.list ? nref1 : nref0}) begin
            malformed = 1'b1;
            nx.elem = E_END;
          end else begin
            nx.bin = st.bin + 6'd1;
            nx.rarg = (st.bin == 6'd0) ? K_REF_IDX + 9'd4 : K_REF_IDX + 9'd5;
          end
        end else begin
          rvalid = 1'b1;
          rkind = st.list ? REC_H264_REF_IDX_L1 : REC_H264_REF_IDX_L0;
          rval = {10'd0, st.bin};
          nx = store_ref(nx, st.bin != 6'd0);
          above4 = 4'b1110 << st.part[1:0];
          refs0 = st.list ? 4'd0 : (ref_mask(nx, 1'b0, 1'b1) & above4);
          refs1 = st.list ? (ref_mask(nx, 1'b1, 1'b1) & above4) : ref_mask(nx, 1'b1, nref1 != 5'd0);
          nx = walk_parts(nx, refs0, refs1, mvd_mask(nx, 1'b0), mvd_mask(nx, 1'b1));
        end
      end

      E_MVD: begin
        if (!bin) begin
          if (st.bin == 6'd0) begin
            rvalid = 1'b1;
            rkind = REC_H264_MVD_L0_X + {6'd0, st.list, st.comp};
            rval = '0;
            nx = mvd_next(store_mvd(nx, 6'd0));
          end else begin
            nx.acc = {10'd0, st.bin};
            nx.sfx = 1'b0;
            nx = to_req(nx, E_MVDS, REQ_BYP1, 9'd0);
          end
        end else if (st.bin == 6'd8) begin
          nx.k = 5'd3;
          nx = to_req(nx, E_MVDU, REQ_BYP1, 9'd0);
        end else begin
          nx.bin = st.bin + 6'd1;
          nx.rarg = (st.comp ? K_MVD_Y : K_MVD_X) + ((st.bin >= 6'd3) ? 9'd6 : 9'(st.bin) + 9'd3);
        end
      end

      E_MVDU, E_ABSU: begin
        if (bin) begin
          // a longer prefix would put the value beyond 16 bits
          if (st.k == 5'd14) begin
            malformed = 1'b1;
            nx.elem = E_END;
          end else begin
            nx.k = st.k + 5'd1;
          end
        end else if (st.k == 5'd0) begin
          rvalid = 1'b1;
          rkind = REC_H264_COEFF_ABS_LEVEL_MINUS1;
          rval = 16'd14;
          nx.maxmag = 1'b0;
          nx.gt1 = (st.gt1 == 3'd4) ? 3'd4 : st.gt1 + 3'd1;
          nx = to_req(nx, E_SIGN, REQ_BYP1, 9'd0);
        end else begin
          nx.acc = 16'd1;
          nx = to_req(nx, (st.elem == E_MVDU) ? E_MVDF : E_ABSF, st.k[0] ? REQ_BYP1 : REQ_BYP2, 9'd0);
          nx.bin = {1'b0, st.k};
        end
      end

      E_MVDF, E_ABSF: begin
        acc_new = byp2 ? {st.acc[13:0], bin_hi, bin} : {st.acc[14:0], bin};
        remaining = st.bin - (byp2 ? 6'd2 : 6'd1);
        nx.acc = acc_new;
        nx.bin = remaining;
        if (remaining != 6'd0) begin
          nx.rtype = REQ_BYP2;
        end else if (st.elem == E_MVDF) begin
          nx.sfx = 1'b1;
          nx = to_req(nx, E_MVDS, REQ_BYP1, 9'd0);
        end else begin
          // a level beyond 16 bits shows only in the last two bins, so after the longest
          // suffix the sign bin waits one cycle for the registered check
          rvalid = (acc_new <= 16'd32754);
          rkind = REC_H264_COEFF_ABS_LEVEL_MINUS1;
          rop = OP_PLUS13;
          rval = acc_new;
          nx.maxmag = (acc_new == 16'd32754);
          nx.overflow = (acc_new > 16'd32754);
          nx.gt1 = (st.gt1 == 3'd4) ? 3'd4 : st.gt1 + 3'd1;
          nx = to_req(nx, E_SIGN, REQ_BYP1, 9'd0);
          nx.hold = (st.k == 5'd14);
        end
      end

      E_MVDS: begin
        if (st.sfx && st.acc == 16'd32767 && !bin) begin
          malformed = 1'b1;
          nx.elem = E_END;
        end else begin
          rvalid = 1'b1;
          rkind = REC_H264_MVD_L0_X + {6'd0, st.list, st.comp};
          rop = OP_SIGNED;
          rval = st.sfx ? st.acc + 16'd1 : st.acc;
          rsign = bin;
          if (!st.sfx) begin
            mag6 = st.acc[5:0];
          end else if (st.acc[15:6] != 10'd0 || st.acc[5:0] == 6'd63) begin
            mag6 = 6'd63;
          end else begin
            mag6 = st.acc[5:0] + 6'd1;
          end
          nx.sfx = 1'b0;
          nx = mvd_next(store_mvd(nx, mag6));
        end
      end

      E_CBP: begin
        case (st.bin)
          6'd0, 6'd1, 6'd2: begin
            nx.cbp[{1'b0, st.bin[1:0]}] = bin;
            nx.bin = st.bin + 6'd1;
            nx.rarg = cbp_luma_ctx(nx, st.bin[1:0] + 2'd1, nx.cbp[3:0]);
          end
          6'd3: begin
            nx.cbp[3] = bin;
            nx.bin = 6'd4;
            nx.rarg = cbp_chroma_ctx(nx, 1'b0);
          end
          6'd4: begin
            if (!bin) begin
              nx.cbp[5:4] = 2'd0;
              done = 1'b1;
            end else begin
              nx.bin = 6'd5;
              nx.rarg = cbp_chroma_ctx(nx, 1'b1);
            end
          end
          default: begin
            nx.cbp[5:4] = bin ? 2'd2 : 2'd1;
            done = 1'b1;
          end
        endcase
        if (done) begin
          rvalid = 1'b1;
          rkind = REC_H264_CODED_BLOCK_PATTERN;
          rval = {10'd0, nx.cbp};
          nx = after_cbp(nx, t8mode, d8inf);
        end
      end

      E_T8: begin
        rvalid = 1'b1;
        rkind = REC_H264_TRANSFORM_SIZE_8X8_FLAG;
        rval = {15'd0, bin};
        nx.t8 = bin;
        if (st.inxn) begin
          nx.part = 4'd0;
          nx = to_req(nx, E_PRED, REQ_REG, K_PREV_INTRA);
        end else begin
          nx = qpd_entry(nx);
        end
      end

      E_PRED: begin
        rvalid = 1'b1;
        rkind = REC_H264_PREV_INTRA_PRED_MODE_FLAG;
        rval = {15'd0, bin};
        if (bin) begin
          nx = pred_next(nx);
        end else begin
          nx.acc = '0;
          nx = to_req(nx, E_REM, REQ_REG, K_REM_INTRA);
        end
      end

      E_REM: begin
        nx.acc[{2'b00, st.bin[1:0]}] = bin;
        if (st.bin == 6'd2) begin
          rvalid = 1'b1;
          rkind = REC_H264_REM_INTRA_PRED_MODE;
          rval = {13'd0, nx.acc[2:0]};
          nx = pred_next(nx);
        end else begin
          nx.bin = st.bin + 6'd1;
        end
      end

      E_CHROMA: begin
        if (!bin || st.bin == 6'd2) begin
          rvalid = 1'b1;
          rkind = REC_H264_INTRA_CHROMA_PRED_MODE;
          rval = {10'd0, st.bin + {5'd0, bin}};
          nx.cmode = bin || (st.bin != 6'd0);
          nx = st.i16 ? qpd_entry(nx) : cbp_entry(nx);
        end else begin
          nx.bin = st.bin + 6'd1;
          nx.rarg = K_CHROMA_PRED + 9'd3;
        end
      end

      E_QPD: begin
        if (bin) begin
          // mapped values above 52 are out of range
          if (st.bin == 6'd52) begin
            malformed = 1'b1;
            nx.elem = E_END;
          end else begin
            nx.bin = st.bin + 6'd1;
            nx.rarg = (st.bin == 6'd0) ? K_MB_QP_DELTA + 9'd2 : K_MB_QP_DELTA + 9'd3;
          end
        end else if (st.bin == 6'd51) begin
          malformed = 1'b1;
          nx.elem = E_END;
        end else begin
          rvalid = 1'b1;
          rkind = REC_H264_MB_QP_DELTA;
          rop = OP_SIGNED;
          rval = {11'd0, st.bin[5:1] + {4'd0, st.bin[0]}};
          rsign = ~st.bin[0];
          nx.qpd = (st.bin != 6'd0);
          nx.cat = CAT_START;
          nx = next_block(nx);
        end
      end

      E_CBF: begin
        rvalid = 1'b1;
        rkind = REC_H264_CODED_BLOCK_FLAG;
        rval = {15'd0, bin};
        case (st.cat)
          3'd0: nx.dc[0] = bin;
          3'd1, 3'd2: begin
            nx.le.luma[y] = bin;
            nx.te.luma[x] = bin;
          end
          3'd3: nx.dc[{1'b0, st.blk[0]} + 2'd1] = bin;
          default: begin
            nx.le.chroma[st.blk[2]][st.blk[1]] = bin;
            nx.te.chroma[st.blk[2]][st.blk[0]] = bin;
          end
        endcase
        if (bin) begin
          nx = to_req(nx, E_SIG, REQ_REG, map_ctx(1'b0, st.cat, 6'd0));
        end else begin
          nx = next_block(nx);
        end
      end

      E_SIG, E_LAST: begin
        rvalid = 1'b1;
        rkind = (st.elem == E_SIG) ? REC_H264_SIGNIFICANT_COEFF_FLAG : REC_H264_LAST_SIGNIFICANT_COEFF_FLAG;
        rval = {15'd0, bin};
        if (st.elem == E_SIG && bin) begin
          nx.nsig = st.nsig + 7'd1;
          nx = to_req(nx, E_LAST, REQ_REG, map_ctx(1'b1, st.cat, st.coef));
        end else if (st.elem == E_LAST && bin) begin
          nx = to_req(nx, E_ABS, REQ_REG, abs_ctx(st.cat, 1'b1, 3'd0, 2'd0));
        end else if ((st.cat == 3'd5) ? (st.coef != 6'd62) : (st.coef[3:0] + 4'd1 != last_index(st.cat))) begin
          nx.coef = st.coef + 6'd1;
          nx = to_req(nx, E_SIG, REQ_REG, map_ctx(1'b0, st.cat, st.coef + 6'd1));
        end else begin
          nx.nsig = st.nsig + 7'd1;
          nx = to_req(nx, E_ABS, REQ_REG, abs_ctx(st.cat, 1'b1, 3'd0, 2'd0));
        end
      end

      E_ABS: begin
        if (!bin) begin
          rvalid = 1'b1;
          rkind = REC_H264_COEFF_ABS_LEVEL_MINUS1;
          rval = {10'd0, st.bin};
          nx.maxmag = 1'b0;
          if (st.bin == 6'd0) begin
            nx.eq1 = (st.eq1 == 2'd3) ? 2'd3 : st.eq1 + 2'd1;
          end else begin
            nx.gt1 = (st.gt1 == 3'd4) ? 3'd4 : st.gt1 + 3'd1;
          end
          nx = to_req(nx, E_SIGN, REQ_BYP1, 9'd0);
        end else if (st.bin == 6'd13) begin
          nx.k = 5'd0;
          nx = to_req(nx, E_ABSU, REQ_BYP1, 9'd0);
        end else begin
          nx.bin = st.bin + 6'd1;
          nx.rarg = abs_ctx(st.cat, 1'b0, st.gt1, st.eq1);
        end
      end

      E_SIGN: begin
        if (st.maxmag && !bin) begin
          malformed = 1'b1;
          nx.elem = E_END;
        end else begin
          rvalid = 1'b1;
          rkind = REC_H264_COEFF_SIGN_FLAG;
          rval = {15'd0, bin};
          nx.nsig = st.nsig - 7'd1;
          if (st.nsig == 7'd1) begin
            nx = next_block(nx);
          end else begin
            nx = to_req(nx, E_ABS, REQ_REG, abs_ctx(st.cat, 1'b1, st.gt1, st.eq1));
          end
        end
      end

      E_EOS: begin
        rvalid = 1'b1;
        rkind = REC_H264_END_OF_SLICE_FLAG;
        rval = {15'd0, bin};
        if (bin) begin
          nx.elem = E_END;
        end else if (last_mb) begin
          malformed = 1'b1;
          nx.elem = E_END;
        end else begin
          nx.elem = E_MBSTART;
        end
      end

      E_PCM: begin
        if (st.pcm == 9'd0) begin
          nx.pcm = 9'd1;
          nx.rtype = REQ_RAW;
          nx.rarg = 9'd8;
        end else if (st.pcm == 9'd385 && bin) begin
          malformed = 1'b1;
          nx.elem = E_END;
        end else if (st.pcm == 9'd385) begin
          nx = to_req(nx, E_EOS, REQ_TERM, 9'd0);
        end else begin
          rvalid = 1'b1;
          rkind = REC_PCM_SAMPLE;
          rval = {8'd0, sample};
          nx.pcm = st.pcm + 9'd1;
          if (st.pcm == 9'd384) begin
            nx.rtype = REQ_INIT;
            nx.rarg = 9'd0;
          end
        end
      end

      default: begin
        nx = st;
      end
    endcase
  end

endmodule
