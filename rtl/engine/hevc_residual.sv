module hevc_residual
  import cabac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        enter_now,
  input  logic        enter0,
  input  logic        enter1,
  input  logic [12:0] request_now,
  input  logic [12:0] request0,
  input  logic [12:0] request1,
  input  logic [8:0]  call_now,
  input  logic [8:0]  call0,
  input  logic [8:0]  call1,

  input  logic        take,
  input  logic        run_idle,
  input  logic [1:0]  bin_bits,

  output logic [12:0] next_request0,
  output logic [12:0] next_request1,
  output logic        exit0,
  output logic        exit1,
  output logic [12:0] idle_request,

  output logic        record0_valid,
  output logic [31:0] record0,
  output logic        record1_valid,
  output logic [31:0] record1,
  output logic        error
);

  localparam logic [8:0] CTX_LAST_X = 9'd42;
  localparam logic [8:0] CTX_LAST_Y = 9'd60;
  localparam logic [8:0] CTX_CODED_SUB_BLOCK = 9'd78;
  localparam logic [8:0] CTX_SIG_COEFF = 9'd82;
  localparam logic [8:0] CTX_GREATER1 = 9'd124;
  localparam logic [8:0] CTX_GREATER2 = 9'd148;

  // longest run of prefix ones: 4 of the truncated unary part and 15 of the Exp-Golomb part
  localparam logic [4:0] MAX_PREFIX_ONES = 5'd19;

  localparam logic [3:0] P_IDLE = 4'd0;
  localparam logic [3:0] P_SKIP = 4'd1;
  localparam logic [3:0] P_XPRE = 4'd2;
  localparam logic [3:0] P_YPRE = 4'd3;
  localparam logic [3:0] P_XSUF = 4'd4;
  localparam logic [3:0] P_YSUF = 4'd5;
  localparam logic [3:0] P_LAST = 4'd6;
  localparam logic [3:0] P_CSBF = 4'd7;
  localparam logic [3:0] P_SIG = 4'd8;
  localparam logic [3:0] P_G1 = 4'd9;
  localparam logic [3:0] P_G2 = 4'd10;
  localparam logic [3:0] P_SIGN = 4'd11;
  localparam logic [3:0] P_RPRE = 4'd12;
  localparam logic [3:0] P_RSUF = 4'd13;

  typedef struct packed {
    logic        active;
    logic        exit;
    logic        err;
    logic [3:0]  phase;
    logic [12:0] pend;
    logic        chroma;
    logic [2:0]  log2;
    logic [1:0]  scan;
    logic        sdh;
    logic [4:0]  count;
    logic [3:0]  xpre;
    logic [3:0]  ypre;
    logic [4:0]  xval;
    logic [4:0]  yval;
    logic [5:0]  sb;
    logic [5:0]  pos_cur;
    logic [5:0]  pos_next;
    logic [63:0] csbf;
    logic [1:0]  prev_csbf;
    logic [3:0]  n;
    logic        infer_dc;
    logic [4:0]  num_sig;
    logic [3:0]  first_sig;
    logic [3:0]  last_sig;
    logic [1:0]  ctx_set;
    logic [1:0]  g1ctx;
    logic        prev_g1_zero;
    logic        first_invocation;
    logic [3:0]  g1_count;
    logic [3:0]  g1_total;
    logic [7:0]  g1_flags;
    logic [2:0]  first_g1;
    logic        any_g1;
    logic        g2;
    logic [4:0]  sign_count;
    logic [4:0]  sign_left;
    logic [15:0] sign_bits;
    logic [15:0] need;
    logic [3:0]  coeff;
    logic        parity;
    logic [1:0]  base;
    logic [2:0]  rice;
    logic [4:0]  prefix;
    logic [4:0]  suffix_left;
    logic [20:0] suffix;
    logic [21:0] part;
    logic        rice_pending;
    logic [4:0]  last_prefix;
    logic [3:0]  last_suffix;
    logic [1:0]  last_base;
    logic [2:0]  last_rice;
    logic        rec0_valid;
    logic [7:0]  rec0_kind;
    logic [23:0] rec0_value;
    logic [21:0] rec0_add;
    logic        rec0_negative;
    logic        rec1_valid;
    logic [7:0]  rec1_kind;
    logic [4:0]  rec1_value;
  } state_t;

  state_t state_q;
  state_t step0;
  state_t step1;
  state_t idle_step;
  state_t state_d;

  // the step functions take the whole state
  /* verilator lint_off UNUSEDSIGNAL */

  // requests
  function automatic logic [12:0] regular(input logic [8:0] context_index);
    regular = {1'b1, REQ_REG, context_index};
  endfunction

  function automatic logic [12:0] bypass_run(input logic [4:0] bits_left);
    bypass_run = {1'b1, bits_left[0] ? REQ_BYP1 : REQ_BYP2, 9'd0};
  endfunction

  // scan tables, ITU-T H.265 clauses 6.5.3 to 6.5.5
  function automatic logic [3:0] scan4_position(input logic [1:0] scan, input logic [3:0] n);
    logic [3:0] position;
    case ({scan, n})
      6'd0: position = 4'd0;
      6'd1: position = 4'd4;
      6'd2: position = 4'd1;
      6'd3: position = 4'd8;
      6'd4: position = 4'd5;
      6'd5: position = 4'd2;
      6'd6: position = 4'd12;
      6'd7: position = 4'd9;
      6'd8: position = 4'd6;
      6'd9: position = 4'd3;
      6'd10: position = 4'd13;
      6'd11: position = 4'd10;
      6'd12: position = 4'd7;
      6'd13: position = 4'd14;
      6'd14: position = 4'd11;
      6'd15: position = 4'd15;
      6'd16: position = 4'd0;
      6'd17: position = 4'd1;
      6'd18: position = 4'd2;
      6'd19: position = 4'd3;
      6'd20: position = 4'd4;
      6'd21: position = 4'd5;
      6'd22: position = 4'd6;
      6'd23: position = 4'd7;
      6'd24: position = 4'd8;
      6'd25: position = 4'd9;
      6'd26: position = 4'd10;
      6'd27: position = 4'd11;
      6'd28: position = 4'd12;
      6'd29: position = 4'd13;
      6'd30: position = 4'd14;
      6'd31: position = 4'd15;
      6'd32: position = 4'd0;
      6'd33: position = 4'd4;
      6'd34: position = 4'd8;
      6'd35: position = 4'd12;
      6'd36: position = 4'd1;
      6'd37: position = 4'd5;
      6'd38: position = 4'd9;
      6'd39: position = 4'd13;
      6'd40: position = 4'd2;
      6'd41: position = 4'd6;
      6'd42: position = 4'd10;
      6'd43: position = 4'd14;
      6'd44: position = 4'd3;
      6'd45: position = 4'd7;
      6'd46: position = 4'd11;
      6'd47: position = 4'd15;
      default: position = 4'd15;
    endcase
    scan4_position = position;
  endfunction

  function automatic logic [3:0] scan4_index(input logic [1:0] scan, input logic [3:0] position_yx);
    logic [3:0] index;
    case ({scan, position_yx})
      6'd0: index = 4'd0;
      6'd4: index = 4'd1;
      6'd1: index = 4'd2;
      6'd8: index = 4'd3;
      6'd5: index = 4'd4;
      6'd2: index = 4'd5;
      6'd12: index = 4'd6;
      6'd9: index = 4'd7;
      6'd6: index = 4'd8;
      6'd3: index = 4'd9;
      6'd13: index = 4'd10;
      6'd10: index = 4'd11;
      6'd7: index = 4'd12;
      6'd14: index = 4'd13;
      6'd11: index = 4'd14;
      6'd15: index = 4'd15;
      6'd16: index = 4'd0;
      6'd17: index = 4'd1;
      6'd18: index = 4'd2;
      6'd19: index = 4'd3;
      6'd20: index = 4'd4;
      6'd21: index = 4'd5;
      6'd22: index = 4'd6;
      6'd23: index = 4'd7;
      6'd24: index = 4'd8;
      6'd25: index = 4'd9;
      6'd26: index = 4'd10;
      6'd27: index = 4'd11;
      6'd28: index = 4'd12;
      6'd29: index = 4'd13;
      6'd30: index = 4'd14;
      6'd31: index = 4'd15;
      6'd32: index = 4'd0;
      6'd36: index = 4'd1;
      6'd40: index = 4'd2;
      6'd44: index = 4'd3;
      6'd33: index = 4'd4;
      6'd37: index = 4'd5;
      6'd41: index = 4'd6;
      6'd45: index = 4'd7;
      6'd34: index = 4'd8;
      6'd38: index = 4'd9;
      6'd42: index = 4'd10;
      6'd46: index = 4'd11;
      6'd35: index = 4'd12;
      6'd39: index = 4'd13;
      6'd43: index = 4'd14;
      6'd47: index = 4'd15;
      default: index = 4'd0;
    endcase
    scan4_index = index;
  endfunction

  function automatic logic [5:0] diag8_position(input logic [5:0] i);
    logic [5:0] position;
    case (i)
      6'd0: position = 6'd0;
      6'd1: position = 6'd8;
      6'd2: position = 6'd1;
      6'd3: position = 6'd16;
      6'd4: position = 6'd9;
      6'd5: position = 6'd2;
      6'd6: position = 6'd24;
      6'd7: position = 6'd17;
      6'd8: position = 6'd10;
      6'd9: position = 6'd3;
      6'd10: position = 6'd32;
      6'd11: position = 6'd25;
      6'd12: position = 6'd18;
      6'd13: position = 6'd11;
      6'd14: position = 6'd4;
      6'd15: position = 6'd40;
      6'd16: position = 6'd33;
      6'd17: position = 6'd26;
      6'd18: position = 6'd19;
      6'd19: position = 6'd12;
      6'd20: position = 6'd5;
      6'd21: position = 6'd48;
      6'd22: position = 6'd41;
      6'd23: position = 6'd34;
      6'd24: position = 6'd27;
      6'd25: position = 6'd20;
      6'd26: position = 6'd13;
      6'd27: position = 6'd6;
      6'd28: position = 6'd56;
      6'd29: position = 6'd49;
      6'd30: position = 6'd42;
      6'd31: position = 6'd35;
      6'd32: position = 6'd28;
      6'd33: position = 6'd21;
      6'd34: position = 6'd14;
      6'd35: position = 6'd7;
      6'd36: position = 6'd57;
      6'd37: position = 6'd50;
      6'd38: position = 6'd43;
      6'd39: position = 6'd36;
      6'd40: position = 6'd29;
      6'd41: position = 6'd22;
      6'd42: position = 6'd15;
      6'd43: position = 6'd58;
      6'd44: position = 6'd51;
      6'd45: position = 6'd44;
      6'd46: position = 6'd37;
      6'd47: position = 6'd30;
      6'd48: position = 6'd23;
      6'd49: position = 6'd59;
      6'd50: position = 6'd52;
      6'd51: position = 6'd45;
      6'd52: position = 6'd38;
      6'd53: position = 6'd31;
      6'd54: position = 6'd60;
      6'd55: position = 6'd53;
      6'd56: position = 6'd46;
      6'd57: position = 6'd39;
      6'd58: position = 6'd61;
      6'd59: position = 6'd54;
      6'd60: position = 6'd47;
      6'd61: position = 6'd62;
      6'd62: position = 6'd55;
      6'd63: position = 6'd63;
      default: position = 6'd0;
    endcase
    diag8_position = position;
  endfunction

  function automatic logic [5:0] diag8_index(input logic [5:0] position_yx);
    logic [5:0] index;
    case (position_yx)
      6'd0: index = 6'd0;
      6'd8: index = 6'd1;
      6'd1: index = 6'd2;
      6'd16: index = 6'd3;
      6'd9: index = 6'd4;
      6'd2: index = 6'd5;
      6'd24: index = 6'd6;
      6'd17: index = 6'd7;
      6'd10: index = 6'd8;
      6'd3: index = 6'd9;
      6'd32: index = 6'd10;
      6'd25: index = 6'd11;
      6'd18: index = 6'd12;
      6'd11: index = 6'd13;
      6'd4: index = 6'd14;
      6'd40: index = 6'd15;
      6'd33: index = 6'd16;
      6'd26: index = 6'd17;
      6'd19: index = 6'd18;
      6'd12: index = 6'd19;
      6'd5: index = 6'd20;
      6'd48: index = 6'd21;
      6'd41: index = 6'd22;
      6'd34: index = 6'd23;
      6'd27: index = 6'd24;
      6'd20: index = 6'd25;
      6'd13: index = 6'd26;
      6'd6: index = 6'd27;
      6'd56: index = 6'd28;
      6'd49: index = 6'd29;
      6'd42: index = 6'd30;
      6'd35: index = 6'd31;
      6'd28: index = 6'd32;
      6'd21: index = 6'd33;
      6'd14: index = 6'd34;
      6'd7: index = 6'd35;
      6'd57: index = 6'd36;
      6'd50: index = 6'd37;
      6'd43: index = 6'd38;
      6'd36: index = 6'd39;
      6'd29: index = 6'd40;
      6'd22: index = 6'd41;
      6'd15: index = 6'd42;
      6'd58: index = 6'd43;
      6'd51: index = 6'd44;
      6'd44: index = 6'd45;
      6'd37: index = 6'd46;
      6'd30: index = 6'd47;
      6'd23: index = 6'd48;
      6'd59: index = 6'd49;
      6'd52: index = 6'd50;
      6'd45: index = 6'd51;
      6'd38: index = 6'd52;
      6'd31: index = 6'd53;
      6'd60: index = 6'd54;
      6'd53: index = 6'd55;
      6'd46: index = 6'd56;
      6'd39: index = 6'd57;
      6'd61: index = 6'd58;
      6'd54: index = 6'd59;
      6'd47: index = 6'd60;
      6'd62: index = 6'd61;
      6'd55: index = 6'd62;
      6'd63: index = 6'd63;
      default: index = 6'd0;
    endcase
    diag8_index = index;
  endfunction

  // sub-block position as {yS, xS} in an 8x8 grid
  function automatic logic [5:0] sub_block_position(input logic [2:0] log2, input logic [1:0] scan,
                                                    input logic [5:0] i);
    logic [3:0] yx4;
    yx4 = scan4_position(2'd0, i[3:0]);
    case (log2)
      3'd3: sub_block_position = (scan == 2'd1) ? {2'b00, i[1], 2'b00, i[0]} : {2'b00, i[0], 2'b00, i[1]};
      3'd4: sub_block_position = {1'b0, yx4[3:2], 1'b0, yx4[1:0]};
      3'd5: sub_block_position = diag8_position(i);
      default: sub_block_position = 6'd0;
    endcase
  endfunction

  function automatic logic [5:0] sub_block_index(input logic [2:0] log2, input logic [1:0] scan,
                                                 input logic [2:0] ys, input logic [2:0] xs);
    case (log2)
      3'd3: sub_block_index = (scan == 2'd1) ? {4'd0, ys[0], xs[0]} : {4'd0, xs[0], ys[0]};
      3'd4: sub_block_index = {2'b00, scan4_index(2'd0, {ys[1:0], xs[1:0]})};
      3'd5: sub_block_index = diag8_index({ys, xs});
      default: sub_block_index = 6'd0;
    endcase
  endfunction

  // sig_coeff_flag ctxInc, ITU-T H.265 clause 9.3.4.2.5
  function automatic logic [8:0] sig_context(input state_t s, input logic [1:0] prev_csbf,
                                             input logic first_block, input logic [3:0] n);
    logic [3:0] yx;
    logic [1:0] xp;
    logic [1:0] yp;
    logic [2:0] sum;
    logic [1:0] pattern;
    logic [4:0] sig;
    yx = scan4_position(s.scan, n);
    xp = yx[1:0];
    yp = yx[3:2];
    sum = {1'b0, xp} + {1'b0, yp};
    case (prev_csbf)
      2'd0: pattern = (sum == 3'd0) ? 2'd2 : (sum < 3'd3) ? 2'd1 : 2'd0;
      2'd1: pattern = (yp == 2'd0) ? 2'd2 : (yp == 2'd1) ? 2'd1 : 2'd0;
      2'd2: pattern = (xp == 2'd0) ? 2'd2 : (xp == 2'd1) ? 2'd1 : 2'd0;
      default: pattern = 2'd2;
    endcase
    if (s.log2 == 3'd2) begin
      case (yx)
        4'd0: sig = 5'd0;
        4'd1: sig = 5'd1;
        4'd2: sig = 5'd4;
        4'd3: sig = 5'd5;
        4'd4: sig = 5'd2;
        4'd5: sig = 5'd3;
        4'd6: sig = 5'd4;
        4'd7: sig = 5'd5;
        4'd8: sig = 5'd6;
        4'd9: sig = 5'd6;
        4'd10: sig = 5'd8;
        4'd11: sig = 5'd8;
        4'd12: sig = 5'd7;
        4'd13: sig = 5'd7;
        default: sig = 5'd8;
      endcase
    end
    else if (first_block && yx == 4'd0) begin
      sig = 5'd0;
    end
    else if (!s.chroma) begin
      sig = {3'd0, pattern} + (first_block ? 5'd0 : 5'd3) + ((s.log2 == 3'd3) ? ((s.scan == 2'd0) ? 5'd9 : 5'd15) : 5'd21);
    end
    else begin
      sig = {3'd0, pattern} + ((s.log2 == 3'd3) ? 5'd9 : 5'd12);
    end
    sig_context = CTX_SIG_COEFF + (s.chroma ? 9'd27 : 9'd0) + {4'd0, sig};
  endfunction

  // last_sig_coeff prefix ctxInc, ITU-T H.265 clause 9.3.4.2.3
  function automatic logic [8:0] last_context(input state_t s, input logic [8:0] base, input logic [4:0] bin_index);
    logic [4:0] offset;
    logic [4:0] shifted;
    if (s.chroma) begin
      offset = 5'd15;
      shifted = bin_index >> (s.log2 - 3'd2);
    end
    else begin
      offset = {1'b0, s.log2 - 3'd2, 1'b0} + {2'd0, s.log2 - 3'd2} + ((s.log2 == 3'd5) ? 5'd1 : 5'd0);
      shifted = (s.log2 == 3'd2) ? bin_index : (bin_index >> 1);
    end
    last_context = base + {4'd0, offset + shifted};
  endfunction

  function automatic logic [4:0] last_prefix_max(input state_t s);
    last_prefix_max = {1'b0, s.log2, 1'b0} - 5'd1;
  endfunction

  function automatic logic [15:0] lowest_bit(input logic [15:0] mask);
    lowest_bit = mask & (~mask + 16'd1);
  endfunction

  function automatic logic [3:0] bit_index(input logic [15:0] onehot);
    logic [3:0] index;
    index = 4'd0;
    for (int k = 0; k < 16; k++) begin
      if (onehot[k]) begin
        index = index | 4'(k);
      end
    end
    bit_index = index;
  endfunction

  // cRiceParam update, ITU-T H.265 clause 9.3.3.11: cLastAbsLevel > 3 * 2^cLastRiceParam
  function automatic logic rice_up(input logic [4:0] prefix, input logic [3:0] suffix_low,
                                   input logic [1:0] base, input logic [2:0] rice);
    logic [6:0] level;
    level = ({5'd0, prefix[1:0]} << rice) + {3'd0, suffix_low} + {5'd0, base};
    rice_up = (prefix >= 5'd3) || (level > (7'd3 << rice));
  endfunction

  function automatic logic [2:0] rice_now(input state_t s);
    logic [2:0] raised;
    raised = (s.last_rice == 3'd4) ? 3'd4 : s.last_rice + 3'd1;
    if (s.rice_pending) begin
      rice_now = rice_up(s.last_prefix, s.last_suffix, s.last_base, s.last_rice) ? raised : s.last_rice;
    end
    else begin
      rice_now = s.rice;
    end
  endfunction

  function automatic logic [4:0] last_suffix_width(input logic [3:0] prefix);
    last_suffix_width = {2'b00, prefix[3:1]} - 5'd1;
  endfunction

  // state changes shared by several phases

  function automatic state_t leave(input state_t s);
    state_t t;
    t = s;
    t.active = 1'b0;
    t.exit = 1'b1;
    t.phase = P_IDLE;
    t.pend = 13'd0;
    leave = t;
  endfunction

  function automatic state_t next_sub_block(input state_t s);
    state_t t;
    logic [5:0] position;
    logic right;
    logic below;
    logic [5:0] following;
    t = s;
    if (s.sb == 6'd0) begin
      t = leave(s);
    end
    else begin
      position = s.pos_next;
      right = (position[2:0] != 3'd7) && s.csbf[position + 6'd1];
      below = (position[5:3] != 3'd7) && s.csbf[position + 6'd8];
      following = s.sb - 6'd2;
      t.sb = s.sb - 6'd1;
      t.pos_cur = position;
      t.pos_next = sub_block_position(s.log2, s.scan, following);
      t.prev_csbf = {below, right};
      t.num_sig = 5'd0;
      t.rice = 3'd0;
      t.rice_pending = 1'b0;
      if (s.sb != 6'd1) begin
        t.phase = P_CSBF;
        t.pend = regular(CTX_CODED_SUB_BLOCK + (s.chroma ? 9'd2 : 9'd0) + {8'd0, right | below});
      end
      else begin
        t.phase = P_SIG;
        t.n = 4'd15;
        t.infer_dc = 1'b0;
        t.pend = regular(sig_context(s, {below, right}, 1'b1, 4'd15));
      end
    end
    next_sub_block = t;
  endfunction

  function automatic state_t greater1_start(input state_t s);
    state_t t;
    logic hidden;
    logic [4:0] count;
    t = s;
    t.ctx_set = ((s.sb == 6'd0) || s.chroma) ? 2'd0 : 2'd2;
    if (!s.first_invocation && s.prev_g1_zero) begin
      t.ctx_set = t.ctx_set + 2'd1;
    end
    t.g1ctx = 2'd1;
    t.g1_count = 4'd0;
    t.g1_total = (s.num_sig > 5'd8) ? 4'd8 : s.num_sig[3:0];
    t.g1_flags = 8'd0;
    t.any_g1 = 1'b0;
    t.first_g1 = 3'd0;
    hidden = s.sdh && ((s.last_sig - s.first_sig) > 4'd3);
    count = s.num_sig - {4'd0, hidden};
    t.sign_count = count;
    t.sign_left = count;
    t.sign_bits = 16'd0;
    t.phase = P_G1;
    t.pend = regular(CTX_GREATER1 + (s.chroma ? 9'd16 : 9'd0) + {5'd0, t.ctx_set, 2'd1});
    greater1_start = t;
  endfunction

  function automatic state_t significance_end(input state_t s);
    if (s.num_sig == 5'd0) begin
      significance_end = next_sub_block(s);
    end
    else begin
      significance_end = greater1_start(s);
    end
  endfunction

  function automatic state_t remaining_start(input state_t s);
    state_t t;
    logic [15:0] first;
    logic [3:0] k;
    t = s;
    if (s.need == 16'd0) begin
      t = next_sub_block(s);
    end
    else begin
      first = lowest_bit(s.need);
      k = bit_index(first);
      t.coeff = k;
      t.base = k[3] ? 2'd1 : (k[2:0] == s.first_g1) ? 2'd3 : 2'd2;
      t.need = s.need & ~first;
      t.prefix = 5'd0;
      t.phase = P_RPRE;
      t.pend = {1'b1, REQ_BYP1, 9'd0};
    end
    remaining_start = t;
  endfunction

  function automatic state_t sign_start(input state_t s, input logic g2);
    state_t t;
    t = s;
    t.g2 = g2;
    for (int k = 0; k < 16; k++) begin
      if (k >= 8) begin
        t.need[k] = (5'(k) < s.num_sig);
      end
      else begin
        t.need[k] = (5'(k) < s.num_sig) && s.g1_flags[k] && ((3'(k) != s.first_g1) || g2);
      end
    end
    // parity of the base levels, completed by each coeff_abs_level_remaining
    t.parity = s.num_sig[0] ^ (^s.g1_flags) ^ g2;
    t.phase = P_SIGN;
    t.pend = bypass_run(s.sign_left);
    sign_start = t;
  endfunction

  function automatic state_t remaining_done(input state_t s);
    state_t t;
    t = s;
    t.rec0_valid = 1'b1;
    t.rec0_kind = REC_HEVC_COEFF_ABS_LEVEL_REMAINING;
    t.rec0_value = {3'd0, s.suffix};
    t.rec0_add = s.part;
    // the hidden sign follows the parity of the sub-block's sum of levels, which is complete at
    // its last coefficient
    t.parity = s.parity ^ s.part[0] ^ s.suffix[0];
    t.rec0_negative = ({1'b0, s.coeff} < s.sign_count) ? s.sign_bits[4'd15 - s.coeff] : t.parity;
    t.rice_pending = 1'b1;
    t.last_prefix = s.prefix;
    t.last_suffix = s.suffix[3:0];
    t.last_base = s.base;
    t.last_rice = s.rice;
    t = remaining_start(t);
    remaining_done = t;
  endfunction

  function automatic state_t after_prefixes(input state_t s);
    state_t t;
    logic [4:0] width;
    t = s;
    if (s.xpre > 4'd3) begin
      width = last_suffix_width(s.xpre);
      t.xval = {3'd0, 1'b1, s.xpre[0]};
      t.count = width;
      t.phase = P_XSUF;
      t.pend = bypass_run(width);
    end
    else begin
      t.xval = {1'b0, s.xpre};
      if (s.ypre > 4'd3) begin
        width = last_suffix_width(s.ypre);
        t.yval = {3'd0, 1'b1, s.ypre[0]};
        t.count = width;
        t.phase = P_YSUF;
        t.pend = bypass_run(width);
      end
      else begin
        t.yval = {1'b0, s.ypre};
        t.phase = P_LAST;
        t.pend = 13'd0;
        t.rec0_valid = 1'b1;
        t.rec0_kind = REC_HEVC_LAST_X;
        t.rec0_value = {19'd0, t.xval};
        t.rec0_add = 22'd0;
        t.rec1_valid = 1'b1;
        t.rec1_kind = REC_HEVC_LAST_Y;
        t.rec1_value = t.yval;
      end
    end
    after_prefixes = t;
  endfunction

  function automatic state_t y_suffix_or_last(input state_t s);
    state_t t;
    logic [4:0] width;
    t = s;
    if (s.ypre > 4'd3) begin
      width = last_suffix_width(s.ypre);
      t.yval = {3'd0, 1'b1, s.ypre[0]};
      t.count = width;
      t.phase = P_YSUF;
      t.pend = bypass_run(width);
    end
    else begin
      t.yval = {1'b0, s.ypre};
      t.phase = P_LAST;
      t.pend = 13'd0;
      t.rec0_valid = 1'b1;
      t.rec0_kind = REC_HEVC_LAST_X;
      t.rec0_value = {19'd0, s.xval};
      t.rec0_add = 22'd0;
      t.rec1_valid = 1'b1;
      t.rec1_kind = REC_HEVC_LAST_Y;
      t.rec1_value = t.yval;
    end
    y_suffix_or_last = t;
  endfunction

  // one completed request, with v the decoded bin and bits the two bins of BYP2
  function automatic state_t step(input state_t s, input logic v, input logic [1:0] bits);
    state_t t;
    logic two;
    logic [4:0] left;
    logic [4:0] next_count;
    logic [4:0] written;
    logic [1:0] g1ctx;
    logic [4:0] width;
    logic [2:0] rice;
    t = s;
    t.exit = 1'b0;
    t.rec0_valid = 1'b0;
    t.rec1_valid = 1'b0;
    t.rec0_add = 22'd0;
    rice = rice_now(s);
    t.rice = rice;
    t.rice_pending = 1'b0;
    two = (s.pend[11:9] == REQ_BYP2);
    left = s.count - (two ? 5'd2 : 5'd1);
    next_count = s.count + 5'd1;
    case (s.phase)
      P_SKIP: begin
        t.rec0_valid = 1'b1;
        t.rec0_kind = REC_HEVC_TRANSFORM_SKIP_FLAG;
        t.rec0_value = {23'd0, v};
        t.phase = P_XPRE;
        t.count = 5'd0;
        t.pend = regular(last_context(s, CTX_LAST_X, 5'd0));
      end
      P_XPRE: begin
        if (v && next_count != last_prefix_max(s)) begin
          t.count = next_count;
          t.pend = regular(last_context(s, CTX_LAST_X, next_count));
        end
        else begin
          t.xpre = v ? next_count[3:0] : s.count[3:0];
          t.phase = P_YPRE;
          t.count = 5'd0;
          t.pend = regular(last_context(s, CTX_LAST_Y, 5'd0));
        end
      end
      P_YPRE: begin
        if (v && next_count != last_prefix_max(s)) begin
          t.count = next_count;
          t.pend = regular(last_context(s, CTX_LAST_Y, next_count));
        end
        else begin
          t.ypre = v ? next_count[3:0] : s.count[3:0];
          t = after_prefixes(t);
        end
      end
      P_XSUF: begin
        t.xval = two ? {s.xval[2:0], bits} : {s.xval[3:0], v};
        t.count = left;
        if (left == 5'd0) begin
          t = y_suffix_or_last(t);
        end
        else begin
          t.pend = bypass_run(left);
        end
      end
      P_YSUF: begin
        t.yval = two ? {s.yval[2:0], bits} : {s.yval[3:0], v};
        t.count = left;
        if (left == 5'd0) begin
          t.phase = P_LAST;
          t.pend = 13'd0;
          t.rec0_valid = 1'b1;
          t.rec0_kind = REC_HEVC_LAST_X;
          t.rec0_value = {19'd0, s.xval};
          t.rec1_valid = 1'b1;
          t.rec1_kind = REC_HEVC_LAST_Y;
          t.rec1_value = t.yval;
        end
        else begin
          t.pend = bypass_run(left);
        end
      end
      P_CSBF: begin
        t.rec0_valid = 1'b1;
        t.rec0_kind = REC_HEVC_CODED_SUB_BLOCK_FLAG;
        t.rec0_value = {23'd0, v};
        if (v) begin
          t.csbf[s.pos_cur] = 1'b1;
          t.phase = P_SIG;
          t.n = 4'd15;
          t.infer_dc = 1'b1;
          t.pend = regular(sig_context(s, s.prev_csbf, 1'b0, 4'd15));
        end
        else begin
          t = next_sub_block(t);
        end
      end
      P_SIG: begin
        t.rec0_valid = 1'b1;
        t.rec0_kind = REC_HEVC_SIG_COEFF_FLAG;
        t.rec0_value = {23'd0, v};
        if (v) begin
          t.num_sig = s.num_sig + 5'd1;
          t.first_sig = s.n;
          if (s.num_sig == 5'd0) begin
            t.last_sig = s.n;
          end
        end
        t.infer_dc = s.infer_dc & ~v;
        t.n = s.n - 4'd1;
        if (s.n == 4'd0) begin
          t = significance_end(t);
        end
        else if (s.n == 4'd1 && t.infer_dc) begin
          t.num_sig = 5'd1;
          t.first_sig = 4'd0;
          t.last_sig = 4'd0;
          t = greater1_start(t);
        end
        else begin
          t.pend = regular(sig_context(s, s.prev_csbf, s.sb == 6'd0, s.n - 4'd1));
        end
      end
      P_G1: begin
        t.rec0_valid = 1'b1;
        t.rec0_kind = REC_HEVC_COEFF_ABS_LEVEL_GREATER1_FLAG;
        t.rec0_value = {23'd0, v};
        t.g1_flags[s.g1_count[2:0]] = v;
        if (v && !s.any_g1) begin
          t.first_g1 = s.g1_count[2:0];
        end
        t.any_g1 = s.any_g1 | v;
        g1ctx = v ? 2'd0 : (s.g1ctx == 2'd0) ? 2'd0 : (s.g1ctx == 2'd3) ? 2'd3 : s.g1ctx + 2'd1;
        t.g1ctx = g1ctx;
        t.g1_count = s.g1_count + 4'd1;
        if (t.g1_count == s.g1_total) begin
          t.prev_g1_zero = (g1ctx == 2'd0);
          t.first_invocation = 1'b0;
          if (t.any_g1) begin
            t.phase = P_G2;
            t.pend = regular(CTX_GREATER2 + (s.chroma ? 9'd4 : 9'd0) + {7'd0, s.ctx_set});
          end
          else begin
            t = sign_start(t, 1'b0);
          end
        end
        else begin
          t.pend = regular(CTX_GREATER1 + (s.chroma ? 9'd16 : 9'd0) + {5'd0, s.ctx_set, g1ctx});
        end
      end
      P_G2: begin
        t.rec0_valid = 1'b1;
        t.rec0_kind = REC_HEVC_COEFF_ABS_LEVEL_GREATER2_FLAG;
        t.rec0_value = {23'd0, v};
        t = sign_start(t, v);
      end
      P_SIGN: begin
        written = s.sign_count - s.sign_left;
        if (two) begin
          t.sign_bits[4'd15 - written[3:0]] = bits[1];
          t.sign_bits[4'd14 - written[3:0]] = bits[0];
          t.sign_left = s.sign_left - 5'd2;
        end
        else begin
          t.sign_bits[4'd15 - written[3:0]] = v;
          t.sign_left = s.sign_left - 5'd1;
        end
        if (t.sign_left == 5'd0) begin
          t.rec0_valid = 1'b1;
          t.rec0_kind = REC_HEVC_COEFF_SIGNS;
          t.rec0_value = {s.sign_count, 3'd0, t.sign_bits};
          t = remaining_start(t);
        end
        else begin
          t.pend = bypass_run(t.sign_left);
        end
      end
      P_RPRE: begin
        if (v) begin
          t.prefix = s.prefix + 5'd1;
          if (s.prefix == MAX_PREFIX_ONES) begin
            t.err = 1'b1;
            t.pend = 13'd0;
          end
        end
        else begin
          width = (s.prefix < 5'd4) ? {2'd0, rice} : s.prefix - 5'd3 + {2'd0, rice};
          if (s.prefix < 5'd4) begin
            t.part = {20'd0, s.prefix[1:0]} << rice;
          end
          else begin
            t.part = ((22'd1 << (s.prefix - 5'd3)) + 22'd2) << rice;
          end
          t.suffix = 21'd0;
          t.suffix_left = width;
          if (width == 5'd0) begin
            t = remaining_done(t);
          end
          else begin
            t.phase = P_RSUF;
            t.pend = bypass_run(width);
          end
        end
      end
      P_RSUF: begin
        t.suffix = two ? {s.suffix[18:0], bits} : {s.suffix[19:0], v};
        t.suffix_left = s.suffix_left - (two ? 5'd2 : 5'd1);
        if (t.suffix_left == 5'd0) begin
          t = remaining_done(t);
        end
        else begin
          t.pend = bypass_run(t.suffix_left);
        end
      end
      default: begin
        t.pend = 13'd0;
      end
    endcase
    step = t;
  endfunction

  // position of the last significant coefficient, done without a bin in flight
  function automatic state_t last_position(input state_t s);
    state_t t;
    logic [4:0] x;
    logic [4:0] y;
    logic [5:0] last_block;
    logic [3:0] last_n;
    t = s;
    t.rec0_valid = 1'b0;
    t.rec1_valid = 1'b0;
    t.exit = 1'b0;
    x = (s.scan == 2'd2) ? s.yval : s.xval;
    y = (s.scan == 2'd2) ? s.xval : s.yval;
    last_block = sub_block_index(s.log2, s.scan, y[4:2], x[4:2]);
    last_n = scan4_index(s.scan, {y[1:0], x[1:0]});
    t.sb = last_block;
    t.pos_cur = {y[4:2], x[4:2]};
    t.pos_next = sub_block_position(s.log2, s.scan, last_block - 6'd1);
    t.csbf = 64'd0;
    t.csbf[{y[4:2], x[4:2]}] = 1'b1;
    t.prev_csbf = 2'd0;
    t.num_sig = 5'd1;
    t.first_sig = last_n;
    t.last_sig = last_n;
    t.first_invocation = 1'b1;
    t.prev_g1_zero = 1'b0;
    t.rice = 3'd0;
    t.rice_pending = 1'b0;
    if (last_n == 4'd0) begin
      t = greater1_start(t);
    end
    else begin
      t.phase = P_SIG;
      t.n = last_n - 4'd1;
      t.infer_dc = 1'b0;
      t.pend = regular(sig_context(s, 2'd0, last_block == 6'd0, last_n - 4'd1));
    end
    last_position = t;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  assign step0 = step(state_q, 1'b0, {bin_bits[1], 1'b0});
  assign step1 = step(state_q, 1'b1, {bin_bits[1], 1'b1});

  always_comb begin
    idle_step = state_q;
    idle_step.exit = 1'b0;
    idle_step.rec0_valid = 1'b0;
    idle_step.rec1_valid = 1'b0;
    idle_step.rice = rice_now(state_q);
    idle_step.rice_pending = 1'b0;
    if (state_q.phase == P_LAST) begin
      idle_step = last_position(state_q);
    end
  end

  // start of a block, keeping the records of the previous block's last bin
  function automatic state_t entered(input state_t s, input logic [8:0] call, input logic [12:0] request);
    state_t t;
    t = s;
    t.active = 1'b1;
    t.err = 1'b0;
    t.phase = call[1] ? P_SKIP : P_XPRE;
    t.count = 5'd0;
    t.pend = request;
    t.chroma = (call[8:7] != 2'd0);
    t.log2 = call[6:4];
    t.scan = call[3:2];
    t.sdh = call[0];
    entered = t;
  endfunction

  state_t cleared;
  state_t after0;
  state_t after1;
  always_comb begin
    cleared = state_q;
    cleared.exit = 1'b0;
    cleared.rec0_valid = 1'b0;
    cleared.rec1_valid = 1'b0;
    after0 = take ? step0 : cleared;
    after1 = take ? step1 : cleared;
    if (enter0) begin
      after0 = entered(after0, call0, request0);
    end
    if (enter1) begin
      after1 = entered(after1, call1, request1);
    end
  end

  // the bin value comes late, so it only selects between the two prepared states
  always_comb begin
    state_d = cleared;
    if (flush) begin
      state_d.active = 1'b0;
      state_d.phase = P_IDLE;
      state_d.pend = 13'd0;
      state_d.err = 1'b0;
    end
    else if (enter_now) begin
      state_d = entered(cleared, call_now, request_now);
    end
    else if (take || enter0 || enter1) begin
      state_d = bin_bits[0] ? after1 : after0;
    end
    else if (run_idle) begin
      state_d = idle_step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= '0;
    end
    else begin
      state_q <= state_d;
    end
  end

  // level check, ITU-T H.265 clause 7.4.9.11: TransCoeffLevel in -32768 to 32767
  logic [24:0] remaining_level;
  logic [24:0] level_limit;
  logic        level_error;
  assign remaining_level = {1'b0, state_q.rec0_value} + {3'd0, state_q.rec0_add} + {23'd0, state_q.last_base};
  assign level_limit = state_q.rec0_negative ? 25'd32768 : 25'd32767;
  assign level_error = state_q.rec0_valid && (state_q.rec0_kind == REC_HEVC_COEFF_ABS_LEVEL_REMAINING)
                       && (remaining_level > level_limit);

  logic [23:0] record0_value;
  assign record0_value = state_q.rec0_value + {2'b00, state_q.rec0_add};

  assign next_request0 = step0.pend;
  assign next_request1 = step1.pend;
  assign exit0 = step0.exit;
  assign exit1 = step1.exit;
  assign idle_request = idle_step.pend;
  assign record0_valid = state_q.rec0_valid & ~level_error;
  assign record0 = {state_q.rec0_kind, record0_value};
  assign record1_valid = state_q.rec1_valid;
  assign record1 = {state_q.rec1_kind, 19'd0, state_q.rec1_value};
  assign error = state_q.err | level_error;

endmodule
