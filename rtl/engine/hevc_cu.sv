module hevc_cu
  import cabac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        slice_intra,
  input  logic        slice_b,
  input  logic [12:0] pic_width,
  input  logic [12:0] pic_height,
  input  logic [2:0]  log2_ctb,
  input  logic [2:0]  log2_min_cb,
  input  logic [2:0]  log2_min_tb,
  input  logic [2:0]  log2_max_tb,
  input  logic [2:0]  depth_inter,
  input  logic [2:0]  depth_intra,
  input  logic        amp_enabled,
  input  logic        pcm_enabled,
  input  logic [2:0]  log2_min_pcm,
  input  logic [2:0]  log2_max_pcm,
  input  logic [4:0]  pcm_bits_luma,
  input  logic [4:0]  pcm_bits_chroma,
  input  logic        bypass_enabled,
  input  logic        skip_enabled,
  input  logic        sign_hiding_enabled,
  input  logic        qp_delta_enabled,
  input  logic [2:0]  log2_min_qg,
  input  logic [5:0]  qp_delta_limit,
  input  logic [2:0]  max_merge_cand,
  input  logic [4:0]  num_ref_l0,
  input  logic [4:0]  num_ref_l1,
  input  logic        mvd_l1_zero,

  input  logic        ctb_start,
  input  logic [12:0] ctb_x0,
  input  logic [12:0] ctb_y0,
  input  logic        left_ctb_available,
  input  logic        up_ctb_available,
  input  logic [23:0] above_word,
  output logic [23:0] bottom_word,

  input  logic        take,
  input  logic        run_idle,
  input  logic        resume0,
  input  logic        resume1,
  input  logic [15:0] bin_value,

  output logic [12:0] next_request0,
  output logic [12:0] next_request1,
  output logic [1:0]  next_owner0,
  output logic [1:0]  next_owner1,
  output logic [12:0] idle_request,
  output logic [1:0]  idle_owner,
  output logic [1:0]  park_owner,
  output logic [12:0] park_request,

  output logic [8:0]  call0,
  output logic [8:0]  call1,
  output logic [8:0]  call_park,
  output logic [8:0]  call_idle,

  output logic        mode_push,
  output logic [1:0]  mode_kind,
  output logic [3:0]  mode_x4,
  output logic [3:0]  mode_y4,
  output logic [2:0]  mode_log2,
  output logic        mode_left_ctb,
  output logic        mode_prev,
  output logic [4:0]  mode_index,
  input  logic        mode_room,
  input  logic        modes_ready,
  input  logic [23:0] pu_modes,
  input  logic [5:0]  chroma_mode,

  output logic        record0_valid,
  output logic [31:0] record0,
  output logic        record1_valid,
  output logic [31:0] record1,
  output logic        error
);

  // owners of the next request
  localparam logic [1:0] OWN_NONE = 2'd0;
  localparam logic [1:0] OWN_CU = 2'd1;
  localparam logic [1:0] OWN_RES = 2'd2;
  localparam logic [1:0] OWN_SEQ = 2'd3;

  // mode unit operations
  localparam logic [1:0] MODE_LUMA = 2'd0;
  localparam logic [1:0] MODE_CHROMA = 2'd1;
  localparam logic [1:0] MODE_FILL = 2'd2;

  // context bases in the compact order
  localparam logic [8:0] CTX_SPLIT_CU = 9'd2;
  localparam logic [8:0] CTX_TRANSQUANT_BYPASS = 9'd5;
  localparam logic [8:0] CTX_CU_SKIP = 9'd6;
  localparam logic [8:0] CTX_PRED_MODE = 9'd9;
  localparam logic [8:0] CTX_PART_MODE = 9'd10;
  localparam logic [8:0] CTX_PREV_INTRA = 9'd14;
  localparam logic [8:0] CTX_CHROMA_MODE = 9'd15;
  localparam logic [8:0] CTX_RQT_ROOT_CBF = 9'd16;
  localparam logic [8:0] CTX_MERGE_FLAG = 9'd17;
  localparam logic [8:0] CTX_MERGE_IDX = 9'd18;
  localparam logic [8:0] CTX_INTER_PRED = 9'd19;
  localparam logic [8:0] CTX_REF_IDX = 9'd24;
  localparam logic [8:0] CTX_MVP_FLAG = 9'd26;
  localparam logic [8:0] CTX_SPLIT_TRANSFORM = 9'd27;
  localparam logic [8:0] CTX_CBF_LUMA = 9'd30;
  localparam logic [8:0] CTX_CBF_CHROMA = 9'd32;
  localparam logic [8:0] CTX_MVD_GREATER0 = 9'd36;
  localparam logic [8:0] CTX_MVD_GREATER1 = 9'd37;
  localparam logic [8:0] CTX_QP_DELTA = 9'd38;
  localparam logic [8:0] CTX_TRANSFORM_SKIP = 9'd40;
  localparam logic [8:0] CTX_LAST_X = 9'd42;

  localparam logic [2:0] PART_2NX2N = 3'd0;
  localparam logic [2:0] PART_2NXN = 3'd1;
  localparam logic [2:0] PART_NX2N = 3'd2;
  localparam logic [2:0] PART_NXN = 3'd3;
  localparam logic [2:0] PART_2NXNU = 3'd4;
  localparam logic [2:0] PART_2NXND = 3'd5;
  localparam logic [2:0] PART_NLX2N = 3'd6;
  localparam logic [2:0] PART_NRX2N = 3'd7;

  localparam logic [1:0] PRED_L0 = 2'd0;
  localparam logic [1:0] PRED_L1 = 2'd1;
  localparam logic [1:0] PRED_BI = 2'd2;

  // Exp-Golomb prefixes longer than this can only give values outside the legal ranges
  localparam logic [4:0] MAX_EG_PREFIX = 5'd15;

  // work phases: no bin, one per cycle
  localparam logic [5:0] W_IDLE = 6'd0;
  localparam logic [5:0] W_NODE = 6'd1;
  localparam logic [5:0] W_WALK = 6'd2;
  localparam logic [5:0] W_CU_END = 6'd3;
  localparam logic [5:0] W_TT_NODE = 6'd4;
  localparam logic [5:0] W_TT_WALK = 6'd5;
  localparam logic [5:0] W_TU_NEXT = 6'd6;
  localparam logic [5:0] W_PREV_WAIT = 6'd7;
  localparam logic [5:0] W_CALL = 6'd8;
  localparam logic [5:0] W_END = 6'd9;
  // bin phases
  localparam logic [5:0] B_SPLIT_CU = 6'd16;
  localparam logic [5:0] B_BYPASS = 6'd17;
  localparam logic [5:0] B_SKIP = 6'd18;
  localparam logic [5:0] B_PRED_MODE = 6'd19;
  localparam logic [5:0] B_PART = 6'd20;
  localparam logic [5:0] B_PCM_FLAG = 6'd21;
  localparam logic [5:0] B_PCM_ALIGN = 6'd22;
  localparam logic [5:0] B_PCM_SAMPLE = 6'd23;
  localparam logic [5:0] B_PCM_INIT = 6'd24;
  localparam logic [5:0] B_PREV = 6'd25;
  localparam logic [5:0] B_MPM = 6'd26;
  localparam logic [5:0] B_REM = 6'd27;
  localparam logic [5:0] B_CHROMA = 6'd28;
  localparam logic [5:0] B_CHROMA2 = 6'd29;
  localparam logic [5:0] B_MERGE_FLAG = 6'd30;
  localparam logic [5:0] B_MERGE_IDX = 6'd31;
  localparam logic [5:0] B_INTER_PRED = 6'd32;
  localparam logic [5:0] B_REF_IDX = 6'd33;
  localparam logic [5:0] B_MVD_G0 = 6'd34;
  localparam logic [5:0] B_MVD_G1 = 6'd35;
  localparam logic [5:0] B_MVD_PREFIX = 6'd36;
  localparam logic [5:0] B_MVD_SUFFIX = 6'd37;
  localparam logic [5:0] B_MVD_SIGN = 6'd38;
  localparam logic [5:0] B_MVP = 6'd39;
  localparam logic [5:0] B_ROOT_CBF = 6'd40;
  localparam logic [5:0] B_SPLIT_TU = 6'd41;
  localparam logic [5:0] B_CBF_CB = 6'd42;
  localparam logic [5:0] B_CBF_CR = 6'd43;
  localparam logic [5:0] B_CBF_LUMA = 6'd44;
  localparam logic [5:0] B_QPD_PREFIX = 6'd45;
  localparam logic [5:0] B_QPD_EG_PREFIX = 6'd46;
  localparam logic [5:0] B_QPD_EG_SUFFIX = 6'd47;
  localparam logic [5:0] B_QPD_SIGN = 6'd48;

  typedef struct packed {
    logic        active;
    logic        err;
    logic [5:0]  phase;
    logic [12:0] pend;
    logic [1:0]  owner;
    // quadtree walk
    logic [5:0]  x0;
    logic [5:0]  y0;
    logic [2:0]  log2;
    logic [1:0]  depth;
    logic [7:0]  child;
    logic        split;
    logic        qp_coded;
    // coding unit
    logic        bypass;
    logic        skip;
    logic        intra;
    logic        pcm;
    logic [2:0]  part;
    logic        merge0;
    logic [1:0]  pu;
    logic [3:0]  prev;
    logic [4:0]  count;
    logic [10:0] samples;
    logic [4:0]  acc;
    // inter prediction unit
    logic [1:0]  pred;
    logic        list;
    logic        comp;
    logic [1:0]  g0;
    logic [1:0]  g1;
    logic [16:0] mvd_abs;
    logic [15:0] mvd_x;
    logic [15:0] mvd_y;
    // transform tree
    logic [5:0]  tx;
    logic [5:0]  ty;
    logic [2:0]  tlog2;
    logic [2:0]  tdepth;
    logic [9:0]  blk;
    logic [4:0]  cbf_cb;
    logic [4:0]  cbf_cr;
    logic        cbf_luma;
    logic [2:0]  max_depth;
    logic        intra_split;
    logic [1:0]  next_call;
    logic        qp_eg;
    logic [16:0] qp_abs;
    // call to the residual unit
    logic [1:0]  call_cidx;
    logic [2:0]  call_log2;
    logic [1:0]  call_scan;
    // mode unit operation
    logic        op_valid;
    logic [1:0]  op_kind;
    logic [3:0]  op_x4;
    logic [3:0]  op_y4;
    logic [2:0]  op_log2;
    logic        op_prev;
    logic [4:0]  op_index;
    // neighbour depth and skip, one entry per 8 luma samples of the CTB
    logic [15:0] left_depth;
    logic [7:0]  left_skip;
    logic [15:0] up_depth;
    logic [7:0]  up_skip;
    logic        left_ctb;
    logic        up_ctb;
    logic [12:0] ctb_x;
    logic [12:0] ctb_y;
    // records
    logic        rec0_valid;
    logic [7:0]  rec0_kind;
    logic [23:0] rec0_value;
    logic        rec1_valid;
    logic [7:0]  rec1_kind;
    logic [23:0] rec1_value;
  } state_t;

  state_t state_q;
  state_t step0;
  state_t step1;
  state_t idle_step;
  state_t state_d;

  // slice settings and mode unit inputs that the step functions read
  typedef struct packed {
    logic amp_enabled;
    logic bypass_enabled;
    logic [5:0] chroma_mode;
    logic [2:0] depth_inter;
    logic [2:0] depth_intra;
    logic [2:0] log2_max_pcm;
    logic [2:0] log2_max_tb;
    logic [2:0] log2_min_cb;
    logic [2:0] log2_min_pcm;
    logic [2:0] log2_min_qg;
    logic [2:0] log2_min_tb;
    logic [2:0] max_merge_cand;
    logic mode_room;
    logic modes_ready;
    logic mvd_l1_zero;
    logic [4:0] num_ref_l0;
    logic [4:0] num_ref_l1;
    logic [4:0] pcm_bits_chroma;
    logic [4:0] pcm_bits_luma;
    logic pcm_enabled;
    logic [12:0] pic_height;
    logic [12:0] pic_width;
    logic [23:0] pu_modes;
    logic qp_delta_enabled;
    logic [5:0] qp_delta_limit;
    logic sign_hiding_enabled;
    logic skip_enabled;
    logic slice_b;
    logic slice_intra;
  } inputs_t;

  inputs_t inputs;

  always_comb begin
    inputs.amp_enabled = amp_enabled;
    inputs.bypass_enabled = bypass_enabled;
    inputs.chroma_mode = chroma_mode;
    inputs.depth_inter = depth_inter;
    inputs.depth_intra = depth_intra;
    inputs.log2_max_pcm = log2_max_pcm;
    inputs.log2_max_tb = log2_max_tb;
    inputs.log2_min_cb = log2_min_cb;
    inputs.log2_min_pcm = log2_min_pcm;
    inputs.log2_min_qg = log2_min_qg;
    inputs.log2_min_tb = log2_min_tb;
    inputs.max_merge_cand = max_merge_cand;
    inputs.mode_room = mode_room;
    inputs.modes_ready = modes_ready;
    inputs.mvd_l1_zero = mvd_l1_zero;
    inputs.num_ref_l0 = num_ref_l0;
    inputs.num_ref_l1 = num_ref_l1;
    inputs.pcm_bits_chroma = pcm_bits_chroma;
    inputs.pcm_bits_luma = pcm_bits_luma;
    inputs.pcm_enabled = pcm_enabled;
    inputs.pic_height = pic_height;
    inputs.pic_width = pic_width;
    inputs.pu_modes = pu_modes;
    inputs.qp_delta_enabled = qp_delta_enabled;
    inputs.qp_delta_limit = qp_delta_limit;
    inputs.sign_hiding_enabled = sign_hiding_enabled;
    inputs.skip_enabled = skip_enabled;
    inputs.slice_b = slice_b;
    inputs.slice_intra = slice_intra;
  end

  // the step functions take the whole state
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [12:0] regular(input logic [8:0] context_index);
    regular = {1'b1, REQ_REG, context_index};
  endfunction

  function automatic logic [12:0] plain(input logic [2:0] kind, input logic [8:0] arg);
    plain = {1'b1, kind, arg};
  endfunction

  function automatic logic [12:0] bypass_run(input logic [4:0] bits_left);
    bypass_run = {1'b1, bits_left[0] ? REQ_BYP1 : REQ_BYP2, 9'd0};
  endfunction

  function automatic state_t record(input state_t s, input logic [7:0] kind, input logic [23:0] value);
    state_t t;
    t = s;
    if (!s.rec0_valid) begin
      t.rec0_valid = 1'b1;
      t.rec0_kind = kind;
      t.rec0_value = value;
    end
    else begin
      t.rec1_valid = 1'b1;
      t.rec1_kind = kind;
      t.rec1_value = value;
    end
    record = t;
  endfunction

  function automatic state_t bin_phase(input state_t s, input logic [5:0] phase, input logic [12:0] request);
    state_t t;
    t = s;
    t.phase = phase;
    t.pend = request;
    t.owner = OWN_CU;
    bin_phase = t;
  endfunction

  function automatic state_t work_phase(input state_t s, input logic [5:0] phase);
    state_t t;
    t = s;
    t.phase = phase;
    t.pend = 13'd0;
    t.owner = OWN_NONE;
    work_phase = t;
  endfunction

  function automatic logic [1:0] scan_for_mode(input logic [5:0] mode);
    if (mode >= 6'd6 && mode <= 6'd14) begin
      scan_for_mode = 2'd2;
    end
    else if (mode >= 6'd22 && mode <= 6'd30) begin
      scan_for_mode = 2'd1;
    end
    else begin
      scan_for_mode = 2'd0;
    end
  endfunction

  // neighbours of a block at (x, y) inside the CTB
  function automatic logic [1:0] left_depth_at(input state_t s, input logic [5:0] y);
    left_depth_at = s.left_depth[2 * y[5:3] +: 2];
  endfunction

  function automatic logic [1:0] up_depth_at(input state_t s, input logic [5:0] x);
    up_depth_at = s.up_depth[2 * x[5:3] +: 2];
  endfunction

  function automatic logic left_ok(input state_t s, input logic [5:0] x);
    left_ok = (x != 6'd0) || s.left_ctb;
  endfunction

  function automatic logic up_ok(input state_t s, input logic [5:0] y);
    up_ok = (y != 6'd0) || s.up_ctb;
  endfunction

  // child index per quadtree level, written one fixed field at a time. a
  // variable part-select write becomes a negative-offset select in the
  // synthesis netlist, and simulators disagree on those.
  function automatic logic [7:0] with_child(input logic [7:0] child, input logic [2:0] depth, input logic [1:0] index);
    with_child = child;
    for (int k = 0; k < 4; k++) begin
      if (depth == 3'(k)) begin
        with_child[2 * k +: 2] = index;
      end
    end
  endfunction

  // quadtree node, ITU-T H.265 clause 7.3.8.4
  function automatic state_t node(input state_t s, input inputs_t inputs);
    state_t t;
    logic [13:0] right;
    logic [13:0] bottom;
    logic [6:0] size;
    logic split_coded;
    logic [8:0] context_index;
    t = s;
    size = 7'd1 << s.log2;
    right = {1'b0, s.ctb_x} + {8'd0, s.x0} + {7'd0, size};
    bottom = {1'b0, s.ctb_y} + {8'd0, s.y0} + {7'd0, size};
    split_coded = (right <= {1'b0, inputs.pic_width}) && (bottom <= {1'b0, inputs.pic_height})
                  && (s.log2 > inputs.log2_min_cb);
    if (inputs.qp_delta_enabled && s.log2 >= inputs.log2_min_qg) begin
      t.qp_coded = 1'b0;
    end
    context_index = CTX_SPLIT_CU;
    if (left_ok(s, s.x0) && left_depth_at(s, s.y0) > s.depth) begin
      context_index = context_index + 9'd1;
    end
    if (up_ok(s, s.y0) && up_depth_at(s, s.x0) > s.depth) begin
      context_index = context_index + 9'd1;
    end
    if (split_coded) begin
      t = bin_phase(t, B_SPLIT_CU, regular(context_index));
    end
    else if (s.log2 > inputs.log2_min_cb) begin
      t = push_node(t);
    end
    else begin
      t = cu_start(t, inputs);
    end
    node = t;
  endfunction

  function automatic state_t push_node(input state_t s);
    state_t t;
    t = s;
    t.depth = s.depth + 2'd1;
    t.log2 = s.log2 - 3'd1;
    t.child = with_child(t.child, {1'b0, s.depth} + 3'd1, 2'd0);
    t = work_phase(t, W_NODE);
    push_node = t;
  endfunction

  // next quadtree node after a coding unit, one sibling or one level per cycle
  function automatic state_t walk(input state_t s, input inputs_t inputs);
    state_t t;
    logic [1:0] index;
    logic [1:0] sibling;
    logic [5:0] half;
    logic [5:0] mask;
    logic [5:0] parent_x;
    logic [5:0] parent_y;
    logic [13:0] sibling_x;
    logic [13:0] sibling_y;
    t = s;
    index = s.child[2 * s.depth +: 2];
    sibling = index + 2'd1;
    half = 6'd1 << s.log2;
    mask = ~((half << 1) - 6'd1);
    parent_x = s.x0 & mask;
    parent_y = s.y0 & mask;
    sibling_x = {1'b0, s.ctb_x} + {8'd0, parent_x} + (sibling[0] ? {8'd0, half} : 14'd0);
    sibling_y = {1'b0, s.ctb_y} + {8'd0, parent_y} + (sibling[1] ? {8'd0, half} : 14'd0);
    if (s.depth == 2'd0) begin
      t = work_phase(t, W_END);
      t.pend = plain(REQ_TERM, 9'd0);
      t.owner = OWN_SEQ;
    end
    else if (index == 2'd3) begin
      t.depth = s.depth - 2'd1;
      t.log2 = s.log2 + 3'd1;
      t.x0 = parent_x;
      t.y0 = parent_y;
    end
    else begin
      t.child = with_child(t.child, {1'b0, s.depth}, sibling);
      t.x0 = parent_x + (sibling[0] ? half : 6'd0);
      t.y0 = parent_y + (sibling[1] ? half : 6'd0);
      if (sibling_x < {1'b0, inputs.pic_width} && sibling_y < {1'b0, inputs.pic_height}) begin
        t.phase = W_NODE;
      end
    end
    walk = t;
  endfunction

  // coding unit, ITU-T H.265 clause 7.3.8.5
  function automatic state_t cu_start(input state_t s, input inputs_t inputs);
    state_t t;
    t = s;
    t.bypass = 1'b0;
    t.skip = 1'b0;
    t.intra = inputs.slice_intra;
    t.pcm = 1'b0;
    t.part = PART_2NX2N;
    t.merge0 = 1'b0;
    t.pu = 2'd0;
    if (inputs.bypass_enabled) begin
      t = bin_phase(t, B_BYPASS, regular(CTX_TRANSQUANT_BYPASS));
    end
    else begin
      t = skip_flag(t, inputs);
    end
    cu_start = t;
  endfunction

  function automatic state_t skip_flag(input state_t s, input inputs_t inputs);
    state_t t;
    logic [8:0] context_index;
    t = s;
    context_index = CTX_CU_SKIP;
    if (left_ok(s, s.x0) && s.left_skip[s.y0[5:3]]) begin
      context_index = context_index + 9'd1;
    end
    if (up_ok(s, s.y0) && s.up_skip[s.x0[5:3]]) begin
      context_index = context_index + 9'd1;
    end
    if (!inputs.slice_intra) begin
      t = bin_phase(t, B_SKIP, regular(context_index));
    end
    else begin
      t = part_mode_start(t, inputs);
    end
    skip_flag = t;
  endfunction

  function automatic state_t part_mode_start(input state_t s, input inputs_t inputs);
    state_t t;
    t = s;
    t.count = 5'd0;
    if (!s.intra || s.log2 == inputs.log2_min_cb) begin
      t = bin_phase(t, B_PART, regular(CTX_PART_MODE));
    end
    else begin
      t = intra_start(t, inputs);
    end
    part_mode_start = t;
  endfunction

  function automatic state_t intra_start(input state_t s, input inputs_t inputs);
    state_t t;
    t = s;
    if (s.part == PART_2NX2N && inputs.pcm_enabled
        && s.log2 >= inputs.log2_min_pcm && s.log2 <= inputs.log2_max_pcm) begin
      t = bin_phase(t, B_PCM_FLAG, plain(REQ_TERM, 9'd0));
    end
    else begin
      t = prev_start(t, inputs);
    end
    intra_start = t;
  endfunction

  function automatic state_t prev_start(input state_t s, input inputs_t inputs);
    state_t t;
    t = s;
    t.pu = 2'd0;
    if (inputs.mode_room) begin
      t = bin_phase(t, B_PREV, regular(CTX_PREV_INTRA));
    end
    else begin
      t = work_phase(t, W_PREV_WAIT);
    end
    prev_start = t;
  endfunction

  function automatic state_t luma_mode_start(input state_t s);
    state_t t;
    t = s;
    t.count = 5'd0;
    t.acc = 5'd0;
    if (s.prev[s.pu]) begin
      t = bin_phase(t, B_MPM, plain(REQ_BYP1, 9'd0));
    end
    else begin
      t.count = 5'd5;
      t = bin_phase(t, B_REM, plain(REQ_BYP1, 9'd0));
    end
    luma_mode_start = t;
  endfunction

  function automatic state_t luma_mode_done(input state_t s, input logic [4:0] value);
    state_t t;
    logic [5:0] half;
    t = s;
    half = 6'd1 << (s.log2 - 3'd1);
    t.op_valid = 1'b1;
    t.op_kind = MODE_LUMA;
    t.op_x4 = 4'((s.x0 + (s.pu[0] ? half : 6'd0)) >> 2);
    t.op_y4 = 4'((s.y0 + (s.pu[1] ? half : 6'd0)) >> 2);
    t.op_log2 = (s.part == PART_NXN) ? s.log2 - 3'd1 : s.log2;
    t.op_prev = s.prev[s.pu];
    t.op_index = value;
    if (s.part == PART_NXN && s.pu != 2'd3) begin
      t.pu = s.pu + 2'd1;
      t = luma_mode_start(t);
    end
    else begin
      t = bin_phase(t, B_CHROMA, regular(CTX_CHROMA_MODE));
    end
    luma_mode_done = t;
  endfunction

  function automatic state_t chroma_done(input state_t s, input logic [2:0] value, input inputs_t inputs);
    state_t t;
    t = record(s, REC_HEVC_INTRA_CHROMA_PRED_MODE, {21'd0, value});
    t.op_valid = 1'b1;
    t.op_kind = MODE_CHROMA;
    t.op_index = {2'd0, value};
    t = tree_start(t, inputs);
    chroma_done = t;
  endfunction

  // prediction units, ITU-T H.265 clause 7.3.8.6
  function automatic logic [1:0] pu_last(input state_t s);
    if (s.part == PART_2NX2N) begin
      pu_last = 2'd0;
    end
    else if (s.part == PART_NXN) begin
      pu_last = 2'd3;
    end
    else begin
      pu_last = 2'd1;
    end
  endfunction

  function automatic state_t pu_start(input state_t s, input inputs_t inputs);
    state_t t;
    t = s;
    if (s.skip) begin
      t = merge_index_start(t, inputs);
    end
    else begin
      t = bin_phase(t, B_MERGE_FLAG, regular(CTX_MERGE_FLAG));
    end
    pu_start = t;
  endfunction

  function automatic state_t merge_index_start(input state_t s, input inputs_t inputs);
    state_t t;
    t = s;
    t.count = 5'd0;
    if (inputs.max_merge_cand > 3'd1) begin
      t = bin_phase(t, B_MERGE_IDX, regular(CTX_MERGE_IDX));
    end
    else if (s.pu != pu_last(s)) begin
      t.pu = s.pu + 2'd1;
      t = bin_phase(t, B_MERGE_FLAG, regular(CTX_MERGE_FLAG));
    end
    else begin
      t = pu_finish(t, inputs);
    end
    merge_index_start = t;
  endfunction

  function automatic state_t pu_done(input state_t s, input inputs_t inputs);
    state_t t;
    t = s;
    if (s.pu != pu_last(s)) begin
      t.pu = s.pu + 2'd1;
      t = pu_start(t, inputs);
    end
    else begin
      t = pu_finish(t, inputs);
    end
    pu_done = t;
  endfunction

  function automatic state_t pu_finish(input state_t s, input inputs_t inputs);
    state_t t;
    t = s;
    if (s.skip) begin
      t = work_phase(t, W_CU_END);
    end
    else if (!(s.part == PART_2NX2N && s.merge0)) begin
      t = bin_phase(t, B_ROOT_CBF, regular(CTX_RQT_ROOT_CBF));
    end
    else begin
      t = tree_start(t, inputs);
    end
    pu_finish = t;
  endfunction

  function automatic state_t inter_pred_start(input state_t s, input inputs_t inputs);
    state_t t;
    logic small_pu;
    t = s;
    small_pu = (s.log2 == 3'd3) && (s.part != PART_2NX2N);
    t.count = 5'd0;
    if (inputs.slice_b) begin
      if (small_pu) begin
        t.count = 5'd1;
        t = bin_phase(t, B_INTER_PRED, regular(CTX_INTER_PRED + 9'd4));
      end
      else begin
        t = bin_phase(t, B_INTER_PRED, regular(CTX_INTER_PRED + {7'd0, s.depth}));
      end
    end
    else begin
      t.pred = PRED_L0;
      t = list_start(t, 1'b0, inputs);
    end
    inter_pred_start = t;
  endfunction

  function automatic state_t list_start(input state_t s, input logic list, input inputs_t inputs);
    state_t t;
    logic which;
    t = s;
    which = list | (s.pred == PRED_L1);
    t.list = which;
    t.count = 5'd0;
    if (which && s.pred == PRED_L0) begin
      t = pu_done(t, inputs);
    end
    else if ((which ? inputs.num_ref_l1 : inputs.num_ref_l0) != 5'd0) begin
      t = bin_phase(t, B_REF_IDX, regular(CTX_REF_IDX));
    end
    else begin
      t = mvd_start(t, inputs);
    end
    list_start = t;
  endfunction

  function automatic state_t mvd_start(input state_t s, input inputs_t inputs);
    state_t t;
    t = s;
    t.comp = 1'b0;
    t.mvd_x = 16'd0;
    t.mvd_y = 16'd0;
    if (s.list && inputs.mvd_l1_zero && s.pred == PRED_BI) begin
      t = bin_phase(t, B_MVP, regular(CTX_MVP_FLAG));
    end
    else begin
      t = bin_phase(t, B_MVD_G0, regular(CTX_MVD_GREATER0));
    end
    mvd_start = t;
  endfunction

  function automatic state_t mvd_value_start(input state_t s, input logic comp);
    state_t t;
    t = s;
    t.comp = comp;
    t.count = 5'd0;
    t.mvd_abs = 17'd1;
    if (s.g1[comp]) begin
      t = bin_phase(t, B_MVD_PREFIX, plain(REQ_BYP1, 9'd0));
    end
    else begin
      t = bin_phase(t, B_MVD_SIGN, plain(REQ_BYP1, 9'd0));
    end
    mvd_value_start = t;
  endfunction

  function automatic state_t mvd_done(input state_t s);
    state_t t;
    t = record(s, REC_HEVC_MVD_X, {{8{s.mvd_x[15]}}, s.mvd_x});
    t = record(t, REC_HEVC_MVD_Y, {{8{s.mvd_y[15]}}, s.mvd_y});
    t = bin_phase(t, B_MVP, regular(CTX_MVP_FLAG));
    mvd_done = t;
  endfunction

  // transform tree, ITU-T H.265 clause 7.3.8.8
  function automatic state_t tree_start(input state_t s, input inputs_t inputs);
    state_t t;
    t = s;
    t.intra_split = s.intra && (s.part == PART_NXN);
    t.max_depth = s.intra ? inputs.depth_intra + {2'd0, s.part == PART_NXN} : inputs.depth_inter;
    t.tx = s.x0;
    t.ty = s.y0;
    t.tlog2 = s.log2;
    t.tdepth = 3'd0;
    t.blk = 10'd0;
    t = tree_node(t, inputs);
    tree_start = t;
  endfunction

  // first coded element of a child node, or a cycle in W_TT_NODE for an inferred one
  function automatic state_t tree_child(input state_t s, input inputs_t inputs);
    state_t t;
    t = s;
    if (s.tlog2 <= inputs.log2_max_tb && s.tlog2 > inputs.log2_min_tb && s.tdepth < s.max_depth) begin
      t = bin_phase(t, B_SPLIT_TU, regular(CTX_SPLIT_TRANSFORM + 9'd5 - {6'd0, s.tlog2}));
    end
    else begin
      t = work_phase(t, W_TT_NODE);
    end
    tree_child = t;
  endfunction

  function automatic state_t tree_node(input state_t s, input inputs_t inputs);
    state_t t;
    logic inter_split;
    t = s;
    inter_split = (inputs.depth_inter == 3'd0) && !s.intra && (s.part != PART_2NX2N) && (s.tdepth == 3'd0);
    if (s.tlog2 <= inputs.log2_max_tb && s.tlog2 > inputs.log2_min_tb && s.tdepth < s.max_depth
        && !(s.intra_split && s.tdepth == 3'd0)) begin
      t = bin_phase(t, B_SPLIT_TU, regular(CTX_SPLIT_TRANSFORM + 9'd5 - {6'd0, s.tlog2}));
    end
    else begin
      t.split = (s.tlog2 > inputs.log2_max_tb) || (s.intra_split && s.tdepth == 3'd0) || inter_split;
      t = cbf_cb_start(t, inputs);
    end
    tree_node = t;
  endfunction

  // reads by transform depth give 0 past the deepest level
  function automatic logic flag_at(input logic [4:0] flags, input logic [2:0] depth);
    logic [7:0] wide;
    wide = {3'd0, flags};
    flag_at = wide[depth];
  endfunction

  function automatic logic [1:0] block_at(input logic [9:0] blk, input logic [2:0] depth);
    logic [15:0] wide;
    wide = {6'd0, blk};
    block_at = wide[2 * depth +: 2];
  endfunction

  // block index per transform level, same reason
  function automatic logic [9:0] with_block(input logic [9:0] blk, input logic [3:0] depth, input logic [1:0] index);
    with_block = blk;
    for (int k = 0; k < 5; k++) begin
      if (depth == 4'(k)) begin
        with_block[2 * k +: 2] = index;
      end
    end
  endfunction

  // bit log2 - 1 of a position inside the coding unit
  function automatic logic half_bit(input logic [5:0] position, input logic [2:0] log2);
    logic [7:0] wide;
    wide = {2'd0, position};
    half_bit = wide[log2 - 3'd1];
  endfunction

  function automatic logic parent_cb(input state_t s);
    parent_cb = (s.tdepth == 3'd0) ? 1'b1 : flag_at(s.cbf_cb, s.tdepth - 3'd1);
  endfunction

  function automatic logic parent_cr(input state_t s);
    parent_cr = (s.tdepth == 3'd0) ? 1'b1 : flag_at(s.cbf_cr, s.tdepth - 3'd1);
  endfunction

  function automatic state_t cbf_cb_start(input state_t s, input inputs_t inputs);
    state_t t;
    t = s;
    if (s.tlog2 > 3'd2 && parent_cb(s)) begin
      t = bin_phase(t, B_CBF_CB, regular(CTX_CBF_CHROMA + {6'd0, s.tdepth}));
    end
    else begin
      t.cbf_cb[s.tdepth] = (s.tlog2 > 3'd2) ? 1'b0 : flag_at(s.cbf_cb, s.tdepth - 3'd1);
      t = cbf_cr_start(t, inputs);
    end
    cbf_cb_start = t;
  endfunction

  function automatic state_t cbf_cr_start(input state_t s, input inputs_t inputs);
    state_t t;
    t = s;
    if (s.tlog2 > 3'd2 && parent_cr(s)) begin
      t = bin_phase(t, B_CBF_CR, regular(CTX_CBF_CHROMA + {6'd0, s.tdepth}));
    end
    else begin
      t.cbf_cr[s.tdepth] = (s.tlog2 > 3'd2) ? 1'b0 : flag_at(s.cbf_cr, s.tdepth - 3'd1);
      t = tree_after_cbf(t, inputs);
    end
    cbf_cr_start = t;
  endfunction

  function automatic state_t tree_after_cbf(input state_t s, input inputs_t inputs);
    state_t t;
    t = s;
    if (s.split) begin
      t.tdepth = s.tdepth + 3'd1;
      t.tlog2 = s.tlog2 - 3'd1;
      t.blk = with_block(t.blk, {1'b0, s.tdepth} + 4'd1, 2'd0);
      t = tree_child(t, inputs);
    end
    else if (s.intra || s.tdepth != 3'd0 || flag_at(s.cbf_cb, s.tdepth) || flag_at(s.cbf_cr, s.tdepth)) begin
      t = bin_phase(t, B_CBF_LUMA, regular(CTX_CBF_LUMA + ((s.tdepth == 3'd0) ? 9'd1 : 9'd0)));
    end
    else begin
      t.cbf_luma = 1'b1;
      t = unit_start(t, inputs);
    end
    tree_after_cbf = t;
  endfunction

  // transform unit, ITU-T H.265 clause 7.3.8.10
  function automatic state_t unit_start(input state_t s, input inputs_t inputs);
    state_t t;
    t = s;
    t.next_call = 2'd0;
    if (!(s.cbf_luma || flag_at(s.cbf_cb, s.tdepth) || flag_at(s.cbf_cr, s.tdepth))) begin
      t = tree_walk(t);
      if (t.phase == W_TT_NODE) begin
        t = tree_child(t, inputs);
      end
    end
    else if (inputs.qp_delta_enabled && !s.qp_coded) begin
      t.count = 5'd0;
      t.qp_eg = 1'b0;
      t = bin_phase(t, B_QPD_PREFIX, regular(CTX_QP_DELTA));
    end
    else begin
      t = call_next(t, inputs);
    end
    unit_start = t;
  endfunction

  // next residual_coding call of the unit, or the tree walk when none is left
  function automatic state_t call_next(input state_t s, input inputs_t inputs);
    state_t t;
    logic chroma_here;
    logic [2:0] chroma_log2;
    logic [1:0] cidx;
    logic [2:0] size;
    logic found;
    logic [5:0] rel_x;
    logic [5:0] rel_y;
    logic [1:0] pu_index;
    logic [5:0] luma_mode;
    logic needs_mode;
    logic [1:0] scan;
    logic skip_coded;
    t = s;
    chroma_here = (s.tlog2 > 3'd2) || (block_at(s.blk, s.tdepth) == 2'd3);
    chroma_log2 = (s.tlog2 > 3'd2) ? s.tlog2 - 3'd1 : 3'd2;
    found = 1'b0;
    cidx = 2'd0;
    size = s.tlog2;
    if (s.next_call == 2'd0 && s.cbf_luma) begin
      found = 1'b1;
      cidx = 2'd0;
      size = s.tlog2;
    end
    else if (s.next_call <= 2'd1 && chroma_here && flag_at(s.cbf_cb, s.tdepth)) begin
      found = 1'b1;
      cidx = 2'd1;
      size = chroma_log2;
    end
    else if (s.next_call <= 2'd2 && chroma_here && flag_at(s.cbf_cr, s.tdepth)) begin
      found = 1'b1;
      cidx = 2'd2;
      size = chroma_log2;
    end
    rel_x = s.tx - s.x0;
    rel_y = s.ty - s.y0;
    pu_index = 2'd0;
    if (s.part == PART_NXN) begin
      pu_index = {half_bit(rel_y, s.log2), half_bit(rel_x, s.log2)};
    end
    luma_mode = inputs.pu_modes[6 * pu_index +: 6];
    needs_mode = s.intra && ((size == 3'd2) || (size == 3'd3 && cidx == 2'd0));
    scan = 2'd0;
    if (needs_mode) begin
      scan = scan_for_mode((cidx == 2'd0) ? luma_mode : inputs.chroma_mode);
    end
    skip_coded = inputs.skip_enabled && !s.bypass && (size == 3'd2);
    if (!found) begin
      t = work_phase(t, W_TT_WALK);
    end
    else if (needs_mode && !inputs.modes_ready) begin
      t = work_phase(t, W_TU_NEXT);
    end
    else begin
      t = work_phase(t, W_CALL);
      t.call_cidx = cidx;
      t.call_log2 = size;
      t.call_scan = scan;
      t.owner = OWN_RES;
      if (skip_coded) begin
        t.pend = regular(CTX_TRANSFORM_SKIP + ((cidx != 2'd0) ? 9'd1 : 9'd0));
      end
      else if (cidx != 2'd0) begin
        t.pend = regular(CTX_LAST_X + 9'd15);
      end
      else begin
        t.pend = regular(CTX_LAST_X + {5'd0, size - 3'd2, 1'b0} + {6'd0, size - 3'd2} + ((size == 3'd5) ? 9'd1 : 9'd0));
      end
    end
    call_next = t;
  endfunction

  // the residual unit took the call
  function automatic state_t call_taken(input state_t s);
    state_t t;
    t = work_phase(s, W_TU_NEXT);
    t.next_call = s.call_cidx + 2'd1;
    call_taken = t;
  endfunction

  // next transform unit, one sibling or one level per cycle
  function automatic state_t tree_walk(input state_t s);
    state_t t;
    logic [1:0] index;
    logic [5:0] size;
    logic [5:0] mask;
    t = s;
    index = block_at(s.blk, s.tdepth);
    size = 6'd1 << s.tlog2;
    mask = ~((size << 1) - 6'd1);
    if (s.tdepth == 3'd0) begin
      t = work_phase(t, W_CU_END);
    end
    else if (index == 2'd3) begin
      t.tdepth = s.tdepth - 3'd1;
      t.tlog2 = s.tlog2 + 3'd1;
      t.tx = s.tx & mask;
      t.ty = s.ty & mask;
      t = work_phase(t, W_TT_WALK);
    end
    else begin
      t.blk = with_block(t.blk, {1'b0, s.tdepth}, index + 2'd1);
      t.tx = (s.tx & mask) + ((index[0] == 1'b0) ? size : 6'd0);
      t.ty = (s.ty & mask) + ((index == 2'd1) ? size : (index == 2'd2) ? size : 6'd0);
      t = work_phase(t, W_TT_NODE);
    end
    tree_walk = t;
  endfunction

  // neighbour arrays and mode unit at the end of a coding unit
  function automatic state_t cu_end(input state_t s, input inputs_t inputs);
    state_t t;
    logic [3:0] count8;
    logic [2:0] first8;
    t = s;
    count8 = 4'd1 << (s.log2 - 3'd3);
    for (int k = 0; k < 8; k++) begin
      first8 = s.y0[5:3];
      if (3'(k) >= first8 && 4'(k) < {1'b0, first8} + count8) begin
        t.left_depth[2 * k +: 2] = s.depth;
        t.left_skip[k] = s.skip;
      end
      first8 = s.x0[5:3];
      if (3'(k) >= first8 && 4'(k) < {1'b0, first8} + count8) begin
        t.up_depth[2 * k +: 2] = s.depth;
        t.up_skip[k] = s.skip;
      end
    end
    if (!s.intra || s.pcm) begin
      if (inputs.mode_room) begin
        t.op_valid = 1'b1;
        t.op_kind = MODE_FILL;
        t.op_x4 = 4'(s.x0 >> 2);
        t.op_y4 = 4'(s.y0 >> 2);
        t.op_log2 = s.log2;
        t = work_phase(t, W_WALK);
      end
    end
    else begin
      t = work_phase(t, W_WALK);
    end
    cu_end = t;
  endfunction

  function automatic state_t cu_finish_work(input state_t s, input inputs_t inputs);
    state_t t;
    t = cu_end(s, inputs);
    if (t.phase == W_WALK) begin
      t = walk(t, inputs);
    end
    cu_finish_work = t;
  endfunction

  // one completed request of this unit
  function automatic state_t step(input state_t s, input logic v, input logic [15:0] value, input inputs_t inputs);
    state_t t;
    logic [4:0] next_count;
    logic two;
    logic [4:0] left;
    logic [16:0] limit;
    logic [15:0] signed_value;
    logic [10:0] luma_samples;
    logic [10:0] all_samples;
    logic [17:0] qp_value;
    logic [6:0] qp_signed;
    t = s;
    t.rec0_valid = 1'b0;
    t.rec1_valid = 1'b0;
    t.op_valid = 1'b0;
    next_count = s.count + 5'd1;
    two = (s.pend[11:9] == REQ_BYP2);
    left = s.count - (two ? 5'd2 : 5'd1);
    case (s.phase)
      B_SPLIT_CU: begin
        t = record(t, REC_HEVC_SPLIT_CU_FLAG, {23'd0, v});
        if (v) begin
          t = node(push_node(t), inputs);
        end
        else begin
          t = cu_start(t, inputs);
        end
      end
      B_BYPASS: begin
        t = record(t, REC_HEVC_CU_TRANSQUANT_BYPASS_FLAG, {23'd0, v});
        t.bypass = v;
        t = skip_flag(t, inputs);
      end
      B_SKIP: begin
        t = record(t, REC_HEVC_CU_SKIP_FLAG, {23'd0, v});
        t.skip = v;
        if (v) begin
          t.intra = 1'b0;
          t = pu_start(t, inputs);
        end
        else begin
          t = bin_phase(t, B_PRED_MODE, regular(CTX_PRED_MODE));
        end
      end
      B_PRED_MODE: begin
        t = record(t, REC_HEVC_PRED_MODE_FLAG, {23'd0, v});
        t.intra = v;
        t = part_mode_start(t, inputs);
      end
      B_PART: begin
        // part_mode bins, ITU-T H.265 clause 9.3.3.7
        t.count = next_count;
        if (s.count == 5'd0) begin
          if (v) begin
            t.part = PART_2NX2N;
          end
          else if (s.intra) begin
            t.part = PART_NXN;
          end
          else begin
            t = bin_phase(t, B_PART, regular(CTX_PART_MODE + 9'd1));
          end
          if (v || s.intra) begin
            // an intra part_mode keeps its syntax value, 1 for NxN
            t = record(t, REC_HEVC_PART_MODE, {23'd0, !v});
            t = s.intra ? intra_start(t, inputs) : pu_start(t, inputs);
          end
        end
        else if (s.count == 5'd1) begin
          t.acc = {4'd0, v};
          if (s.log2 == inputs.log2_min_cb) begin
            if (v) begin
              t.part = PART_2NXN;
            end
            else if (s.log2 == 3'd3) begin
              t.part = PART_NX2N;
            end
            else begin
              t = bin_phase(t, B_PART, regular(CTX_PART_MODE + 9'd2));
            end
            if (v || s.log2 == 3'd3) begin
              t = record(t, REC_HEVC_PART_MODE, {21'd0, t.part});
              t = pu_start(t, inputs);
            end
          end
          else if (!inputs.amp_enabled) begin
            t.part = v ? PART_2NXN : PART_NX2N;
            t = record(t, REC_HEVC_PART_MODE, {21'd0, t.part});
            t = pu_start(t, inputs);
          end
          else begin
            t = bin_phase(t, B_PART, regular(CTX_PART_MODE + 9'd3));
          end
        end
        else if (s.count == 5'd2) begin
          if (s.log2 == inputs.log2_min_cb) begin
            t.part = v ? PART_NX2N : PART_NXN;
            t = record(t, REC_HEVC_PART_MODE, {21'd0, t.part});
            t = pu_start(t, inputs);
          end
          else if (v) begin
            t.part = s.acc[0] ? PART_2NXN : PART_NX2N;
            t = record(t, REC_HEVC_PART_MODE, {21'd0, t.part});
            t = pu_start(t, inputs);
          end
          else begin
            t = bin_phase(t, B_PART, plain(REQ_BYP1, 9'd0));
          end
        end
        else begin
          if (s.acc[0]) begin
            t.part = v ? PART_2NXND : PART_2NXNU;
          end
          else begin
            t.part = v ? PART_NRX2N : PART_NLX2N;
          end
          t = record(t, REC_HEVC_PART_MODE, {21'd0, t.part});
          t = pu_start(t, inputs);
        end
      end
      B_PCM_FLAG: begin
        t = record(t, REC_HEVC_PCM_FLAG, {23'd0, v});
        t.pcm = v;
        if (v) begin
          t = bin_phase(t, B_PCM_ALIGN, plain(REQ_ALIGN, 9'd0));
        end
        else begin
          t = prev_start(t, inputs);
        end
      end
      B_PCM_ALIGN: begin
        t.samples = 11'd0;
        t = bin_phase(t, B_PCM_SAMPLE, plain(REQ_RAW, {4'd0, inputs.pcm_bits_luma}));
      end
      B_PCM_SAMPLE: begin
        t = record(t, REC_PCM_SAMPLE, {8'd0, value});
        t.samples = s.samples + 11'd1;
        luma_samples = 11'd1 << (2 * s.log2);
        all_samples = luma_samples + (luma_samples >> 1);
        if (t.samples == all_samples) begin
          t = bin_phase(t, B_PCM_INIT, plain(REQ_INIT, 9'd0));
        end
        else if (t.samples >= luma_samples) begin
          t = bin_phase(t, B_PCM_SAMPLE, plain(REQ_RAW, {4'd0, inputs.pcm_bits_chroma}));
        end
      end
      B_PCM_INIT: begin
        if (v) begin
          t.err = 1'b1;
          t.pend = 13'd0;
        end
        else begin
          t = work_phase(t, W_CU_END);
        end
      end
      B_PREV: begin
        t = record(t, REC_HEVC_PREV_INTRA_LUMA_PRED_FLAG, {23'd0, v});
        t.prev[s.pu] = v;
        if (s.part == PART_NXN && s.pu != 2'd3) begin
          t.pu = s.pu + 2'd1;
          t = bin_phase(t, B_PREV, regular(CTX_PREV_INTRA));
        end
        else begin
          t.pu = 2'd0;
          t = luma_mode_start(t);
        end
      end
      B_MPM: begin
        if (v && next_count != 5'd2) begin
          t.count = next_count;
          t = bin_phase(t, B_MPM, plain(REQ_BYP1, 9'd0));
        end
        else begin
          t = record(t, REC_HEVC_MPM_IDX, {19'd0, v ? next_count : s.count});
          t = luma_mode_done(t, v ? next_count : s.count);
        end
      end
      B_REM: begin
        t.acc = two ? {s.acc[2:0], value[1:0]} : {s.acc[3:0], v};
        t.count = left;
        if (left == 5'd0) begin
          t = record(t, REC_HEVC_REM_INTRA_LUMA_PRED_MODE, {19'd0, t.acc});
          t = luma_mode_done(t, t.acc);
        end
        else begin
          t = bin_phase(t, B_REM, bypass_run(left));
        end
      end
      B_CHROMA: begin
        if (v) begin
          t = bin_phase(t, B_CHROMA2, plain(REQ_BYP2, 9'd0));
        end
        else begin
          t = chroma_done(t, 3'd4, inputs);
        end
      end
      B_CHROMA2: begin
        t = chroma_done(t, {1'b0, value[1:0]}, inputs);
      end
      B_MERGE_FLAG: begin
        t = record(t, REC_HEVC_MERGE_FLAG, {23'd0, v});
        if (s.pu == 2'd0) begin
          t.merge0 = v;
        end
        if (v) begin
          t = merge_index_start(t, inputs);
        end
        else begin
          t = inter_pred_start(t, inputs);
        end
      end
      B_MERGE_IDX: begin
        if (v && next_count != {2'd0, inputs.max_merge_cand - 3'd1}) begin
          t.count = next_count;
          t = bin_phase(t, B_MERGE_IDX, plain(REQ_BYP1, 9'd0));
        end
        else begin
          t = record(t, REC_HEVC_MERGE_IDX, {19'd0, v ? next_count : s.count});
          t = pu_done(t, inputs);
        end
      end
      B_INTER_PRED: begin
        if (s.count == 5'd0 && v) begin
          t.pred = PRED_BI;
        end
        else if (s.count == 5'd0) begin
          t.count = 5'd1;
          t = bin_phase(t, B_INTER_PRED, regular(CTX_INTER_PRED + 9'd4));
        end
        else begin
          t.pred = v ? PRED_L1 : PRED_L0;
        end
        if (s.count != 5'd0 || v) begin
          t = record(t, REC_HEVC_INTER_PRED_IDC, {22'd0, t.pred});
          t = list_start(t, 1'b0, inputs);
        end
      end
      B_REF_IDX: begin
        if (v && next_count != (s.list ? inputs.num_ref_l1 : inputs.num_ref_l0)) begin
          t.count = next_count;
          t = bin_phase(t, B_REF_IDX, (next_count == 5'd1) ? regular(CTX_REF_IDX + 9'd1) : plain(REQ_BYP1, 9'd0));
        end
        else begin
          t = record(t, s.list ? REC_HEVC_REF_IDX_L1 : REC_HEVC_REF_IDX_L0, {19'd0, v ? next_count : s.count});
          t = mvd_start(t, inputs);
        end
      end
      B_MVD_G0: begin
        t.g0[s.comp] = v;
        if (!s.comp) begin
          t.comp = 1'b1;
          t = bin_phase(t, B_MVD_G0, regular(CTX_MVD_GREATER0));
        end
        else if (s.g0[0]) begin
          t.comp = 1'b0;
          t = bin_phase(t, B_MVD_G1, regular(CTX_MVD_GREATER1));
        end
        else if (v) begin
          t.comp = 1'b1;
          t = bin_phase(t, B_MVD_G1, regular(CTX_MVD_GREATER1));
        end
        else begin
          t = mvd_done(t);
        end
      end
      B_MVD_G1: begin
        t.g1[s.comp] = v;
        if (!s.comp && s.g0[1]) begin
          t.comp = 1'b1;
          t = bin_phase(t, B_MVD_G1, regular(CTX_MVD_GREATER1));
        end
        else begin
          t = mvd_value_start(t, !s.g0[0]);
        end
      end
      B_MVD_PREFIX: begin
        if (v) begin
          t.count = next_count;
          if (s.count == MAX_EG_PREFIX) begin
            t.err = 1'b1;
            t.pend = 13'd0;
          end
        end
        else begin
          t.count = s.count + 5'd1;
          t = bin_phase(t, B_MVD_SUFFIX, bypass_run(s.count + 5'd1));
        end
      end
      B_MVD_SUFFIX: begin
        t.mvd_abs = two ? {s.mvd_abs[14:0], value[1:0]} : {s.mvd_abs[15:0], v};
        t.count = left;
        if (left == 5'd0) begin
          t = bin_phase(t, B_MVD_SIGN, plain(REQ_BYP1, 9'd0));
        end
        else begin
          t = bin_phase(t, B_MVD_SUFFIX, bypass_run(left));
        end
      end
      B_MVD_SIGN: begin
        limit = v ? 17'd32768 : 17'd32767;
        signed_value = v ? 16'(~s.mvd_abs[15:0] + 16'd1) : s.mvd_abs[15:0];
        if (s.comp) begin
          t.mvd_y = signed_value;
        end
        else begin
          t.mvd_x = signed_value;
        end
        if (s.mvd_abs > limit) begin
          t.err = 1'b1;
          t.pend = 13'd0;
        end
        else if (!s.comp && s.g0[1]) begin
          t = mvd_value_start(t, 1'b1);
        end
        else begin
          t = mvd_done(t);
        end
      end
      B_MVP: begin
        t = record(t, s.list ? REC_HEVC_MVP_L1_FLAG : REC_HEVC_MVP_L0_FLAG, {23'd0, v});
        if (s.list) begin
          t = pu_done(t, inputs);
        end
        else begin
          t = list_start(t, 1'b1, inputs);
        end
      end
      B_ROOT_CBF: begin
        t = record(t, REC_HEVC_RQT_ROOT_CBF, {23'd0, v});
        if (v) begin
          t = tree_start(t, inputs);
        end
        else begin
          t = work_phase(t, W_CU_END);
        end
      end
      B_SPLIT_TU: begin
        t = record(t, REC_HEVC_SPLIT_TRANSFORM_FLAG, {23'd0, v});
        t.split = v;
        t = cbf_cb_start(t, inputs);
      end
      B_CBF_CB: begin
        t = record(t, REC_HEVC_CBF_CB, {23'd0, v});
        t.cbf_cb[s.tdepth] = v;
        t = cbf_cr_start(t, inputs);
      end
      B_CBF_CR: begin
        t = record(t, REC_HEVC_CBF_CR, {23'd0, v});
        t.cbf_cr[s.tdepth] = v;
        t = tree_after_cbf(t, inputs);
      end
      B_CBF_LUMA: begin
        t = record(t, REC_HEVC_CBF_LUMA, {23'd0, v});
        t.cbf_luma = v;
        t = unit_start(t, inputs);
      end
      B_QPD_PREFIX: begin
        if (v && next_count != 5'd5) begin
          t.count = next_count;
          t = bin_phase(t, B_QPD_PREFIX, regular(CTX_QP_DELTA + 9'd1));
        end
        else if (v) begin
          t.count = 5'd0;
          t.qp_eg = 1'b1;
          t = bin_phase(t, B_QPD_EG_PREFIX, plain(REQ_BYP1, 9'd0));
        end
        else if (s.count == 5'd0) begin
          t.qp_coded = 1'b1;
          t = record(t, REC_HEVC_CU_QP_DELTA, 24'd0);
          t = call_next(t, inputs);
        end
        else begin
          t.qp_abs = {12'd0, s.count};
          t = bin_phase(t, B_QPD_SIGN, plain(REQ_BYP1, 9'd0));
        end
      end
      B_QPD_EG_PREFIX: begin
        if (v) begin
          t.count = next_count;
          if (s.count == MAX_EG_PREFIX) begin
            t.err = 1'b1;
            t.pend = 13'd0;
          end
        end
        else begin
          t.qp_abs = 17'd1;
          if (s.count == 5'd0) begin
            t = bin_phase(t, B_QPD_SIGN, plain(REQ_BYP1, 9'd0));
          end
          else begin
            t = bin_phase(t, B_QPD_EG_SUFFIX, bypass_run(s.count));
          end
        end
      end
      B_QPD_EG_SUFFIX: begin
        t.qp_abs = two ? {s.qp_abs[14:0], value[1:0]} : {s.qp_abs[15:0], v};
        t.count = left;
        if (left == 5'd0) begin
          t = bin_phase(t, B_QPD_SIGN, plain(REQ_BYP1, 9'd0));
        end
        else begin
          t = bin_phase(t, B_QPD_EG_SUFFIX, bypass_run(left));
        end
      end
      B_QPD_SIGN: begin
        qp_value = s.qp_eg ? {1'b0, s.qp_abs} + 18'd4 : {1'b0, s.qp_abs};
        qp_signed = v ? 7'(~{1'b0, qp_value[5:0]} + 7'd1) : {1'b0, qp_value[5:0]};
        if ((v && qp_value > {12'd0, inputs.qp_delta_limit} + 18'd1)
            || (!v && qp_value > {12'd0, inputs.qp_delta_limit})) begin
          t.err = 1'b1;
          t.pend = 13'd0;
        end
        else begin
          t.qp_coded = 1'b1;
          t = record(t, REC_HEVC_CU_QP_DELTA, {{17{qp_signed[6]}}, qp_signed});
          t = call_next(t, inputs);
        end
      end
      default: begin
        t.pend = 13'd0;
      end
    endcase
    step = t;
  endfunction

  // one cycle of work without a bin
  function automatic state_t work(input state_t s, input inputs_t inputs);
    state_t t;
    t = s;
    t.rec0_valid = 1'b0;
    t.rec1_valid = 1'b0;
    t.op_valid = 1'b0;
    case (s.phase)
      W_NODE: t = node(t, inputs);
      W_WALK: t = walk(t, inputs);
      W_CU_END: t = cu_finish_work(t, inputs);
      W_TT_NODE: t = tree_node(t, inputs);
      W_TT_WALK: t = tree_walk(t);
      W_TU_NEXT: t = call_next(t, inputs);
      W_PREV_WAIT: t = prev_start(t, inputs);
      default: t = s;
    endcase
    work = t;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  assign step0 = step(state_q, 1'b0, {bin_value[15:1], 1'b0}, inputs);
  assign step1 = step(state_q, 1'b1, {bin_value[15:1], 1'b1}, inputs);
  assign idle_step = work(state_q, inputs);

  // state after an idle cycle of the active unit: a parked request goes out as it is
  state_t parked;
  state_t reached;
  always_comb begin
    parked = state_q;
    parked.rec0_valid = 1'b0;
    parked.rec1_valid = 1'b0;
    parked.op_valid = 1'b0;
  end
  assign reached = (state_q.owner != OWN_NONE) ? parked : idle_step;

  // hand-over after a bin of this unit, or at the resume after another unit's last bin
  function automatic state_t handed(input state_t s);
    state_t t;
    t = s;
    if (s.owner == OWN_RES) begin
      t = call_taken(s);
      t.active = 1'b0;
    end
    else if (s.owner == OWN_SEQ) begin
      t = work_phase(s, W_IDLE);
      t.active = 1'b0;
    end
    handed = t;
  endfunction

  function automatic state_t resumed(input state_t s);
    state_t t;
    t = s;
    if (s.owner == OWN_RES) begin
      t = call_taken(s);
    end
    else if (s.owner == OWN_SEQ) begin
      t = work_phase(s, W_IDLE);
    end
    else begin
      t.active = 1'b1;
    end
    resumed = t;
  endfunction

  // the bin value comes late, so it only selects between the two prepared states
  state_t after0;
  state_t after1;
  always_comb begin
    after0 = take ? handed(step0) : resume0 ? resumed(parked) : parked;
    after1 = take ? handed(step1) : resume1 ? resumed(parked) : parked;
  end

  always_comb begin
    state_d = parked;
    if (flush) begin
      state_d.active = 1'b0;
      state_d.err = 1'b0;
      state_d = work_phase(state_d, W_IDLE);
    end
    else if (ctb_start) begin
      state_d.active = 1'b0;
      state_d.err = 1'b0;
      state_d.x0 = 6'd0;
      state_d.y0 = 6'd0;
      state_d.log2 = log2_ctb;
      state_d.depth = 2'd0;
      state_d.child = 8'd0;
      state_d.qp_coded = 1'b0;
      state_d.ctb_x = ctb_x0;
      state_d.ctb_y = ctb_y0;
      state_d.left_ctb = left_ctb_available;
      state_d.up_ctb = up_ctb_available;
      for (int k = 0; k < 8; k++) begin
        state_d.up_depth[2 * k +: 2] = above_word[3 * k +: 2];
        state_d.up_skip[k] = above_word[3 * k + 2];
      end
      state_d = work_phase(state_d, W_NODE);
    end
    else if (take || resume0 || resume1) begin
      state_d = bin_value[0] ? after1 : after0;
    end
    else if (run_idle) begin
      state_d = handed(reached);
    end
    else if (state_q.owner == OWN_NONE && state_q.phase != W_IDLE && !state_q.active) begin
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

  // parameters of a residual_coding call, {cIdx, log2, scanIdx, transform_skip_flag coded, sign hiding}
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [8:0] call_of(input state_t s, input inputs_t inputs);
    call_of = {s.call_cidx, s.call_log2, s.call_scan, inputs.skip_enabled && !s.bypass && (s.call_log2 == 3'd2),
               inputs.sign_hiding_enabled && !s.bypass};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  assign next_request0 = step0.pend;
  assign next_request1 = step1.pend;
  assign next_owner0 = step0.owner;
  assign next_owner1 = step1.owner;
  assign idle_request = reached.pend;
  assign idle_owner = reached.owner;
  assign park_owner = state_q.owner;
  assign park_request = state_q.pend;

  assign call0 = call_of(step0, inputs);
  assign call1 = call_of(step1, inputs);
  assign call_park = call_of(state_q, inputs);
  assign call_idle = call_of(reached, inputs);

  assign mode_push = state_q.op_valid;
  assign mode_kind = state_q.op_kind;
  assign mode_x4 = state_q.op_x4;
  assign mode_y4 = state_q.op_y4;
  assign mode_log2 = state_q.op_log2;
  assign mode_left_ctb = state_q.left_ctb;
  assign mode_prev = state_q.op_prev;
  assign mode_index = state_q.op_index;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      bottom_word[3 * k +: 2] = state_q.up_depth[2 * k +: 2];
      bottom_word[3 * k + 2] = state_q.up_skip[k];
    end
  end

  assign record0_valid = state_q.rec0_valid;
  assign record0 = {state_q.rec0_kind, state_q.rec0_value};
  assign record1_valid = state_q.rec1_valid;
  assign record1 = {state_q.rec1_kind, state_q.rec1_value};
  assign error = state_q.err;

endmodule
