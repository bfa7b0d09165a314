module hevc_sao
  import cabac_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        sao_luma,
  input  logic        sao_chroma,
  input  logic [4:0]  offset_max_luma,
  input  logic [4:0]  offset_max_chroma,
  input  logic        left_allowed,
  input  logic        up_allowed,

  input  logic        enter,
  input  logic        take,
  input  logic [1:0]  bin_bits,

  output logic [12:0] entry_request,
  output logic [12:0] next_request0,
  output logic [12:0] next_request1,
  output logic        exit0,
  output logic        exit1,
  output logic [12:0] idle_request,

  output logic        record0_valid,
  output logic [31:0] record0
);

  localparam logic [8:0] CTX_SAO_MERGE = 9'd0;
  localparam logic [8:0] CTX_SAO_TYPE = 9'd1;

  localparam logic [3:0] P_IDLE = 4'd0;
  localparam logic [3:0] P_MERGE_LEFT = 4'd1;
  localparam logic [3:0] P_MERGE_UP = 4'd2;
  localparam logic [3:0] P_TYPE = 4'd3;
  localparam logic [3:0] P_TYPE2 = 4'd4;
  localparam logic [3:0] P_OFFSET = 4'd5;
  localparam logic [3:0] P_SIGN = 4'd6;
  localparam logic [3:0] P_BAND = 4'd7;
  localparam logic [3:0] P_CLASS = 4'd8;

  typedef struct packed {
    logic        active;
    logic        exit;
    logic [3:0]  phase;
    logic [12:0] pend;
    logic [1:0]  cidx;
    logic [1:0]  luma_type;
    logic [1:0]  chroma_type;
    logic [1:0]  offset_index;
    logic [4:0]  count;
    logic [3:0]  nonzero;
    logic [4:0]  acc;
    logic        up_allowed;
    logic        rec_valid;
    logic [7:0]  rec_kind;
    logic [4:0]  rec_value;
  } state_t;

  state_t state_q;
  state_t step0;
  state_t step1;
  state_t state_d;

  // slice settings that the step functions read
  typedef struct packed {
    logic [4:0] offset_max_chroma;
    logic [4:0] offset_max_luma;
    logic sao_chroma;
    logic sao_luma;
  } inputs_t;

  inputs_t inputs;

  always_comb begin
    inputs.offset_max_chroma = offset_max_chroma;
    inputs.offset_max_luma = offset_max_luma;
    inputs.sao_chroma = sao_chroma;
    inputs.sao_luma = sao_luma;
  end

  // the step functions take the whole state
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [12:0] regular(input logic [8:0] context_index);
    regular = {1'b1, REQ_REG, context_index};
  endfunction

  function automatic logic [12:0] bypass_one();
    bypass_one = {1'b1, REQ_BYP1, 9'd0};
  endfunction

  function automatic logic [12:0] bypass_run(input logic [4:0] bits_left);
    bypass_run = {1'b1, bits_left[0] ? REQ_BYP1 : REQ_BYP2, 9'd0};
  endfunction

  function automatic state_t with_record(input state_t s, input logic [7:0] kind, input logic [4:0] value);
    state_t t;
    t = s;
    t.rec_valid = 1'b1;
    t.rec_kind = kind;
    t.rec_value = value;
    with_record = t;
  endfunction

  function automatic state_t finish(input state_t s);
    state_t t;
    t = s;
    t.active = 1'b0;
    t.exit = 1'b1;
    t.phase = P_IDLE;
    t.pend = 13'd0;
    finish = t;
  endfunction

  // first component at or after c with coded parameters
  function automatic state_t component(input state_t s, input logic [1:0] first, input inputs_t inputs);
    state_t t;
    logic found;
    t = s;
    found = 1'b0;
    for (int c = 0; c < 3; c++) begin
      if (!found && 2'(c) >= first && ((c == 0) ? inputs.sao_luma : inputs.sao_chroma)) begin
        found = 1'b1;
        t.cidx = 2'(c);
        t.offset_index = 2'd0;
        t.count = 5'd0;
        t.nonzero = 4'd0;
        if (c < 2) begin
          t.phase = P_TYPE;
          t.pend = regular(CTX_SAO_TYPE);
        end
        else if (s.chroma_type != 2'd0) begin
          t.phase = P_OFFSET;
          t.pend = bypass_one();
        end
        else begin
          t = finish(t);
        end
      end
    end
    if (!found) begin
      t = finish(t);
    end
    component = t;
  endfunction

  function automatic state_t offsets_or_next(input state_t s, input logic [1:0] sao_type, input inputs_t inputs);
    state_t t;
    t = s;
    if (sao_type == 2'd0) begin
      t = component(t, s.cidx + 2'd1, inputs);
    end
    else begin
      t.phase = P_OFFSET;
      t.offset_index = 2'd0;
      t.count = 5'd0;
      t.pend = bypass_one();
    end
    offsets_or_next = t;
  endfunction

  function automatic state_t band_start(input state_t s);
    state_t t;
    t = s;
    t.phase = P_BAND;
    t.count = 5'd5;
    t.acc = 5'd0;
    t.pend = bypass_run(5'd5);
    band_start = t;
  endfunction

  function automatic state_t sign_or_band(input state_t s, input logic [1:0] first);
    state_t t;
    logic found;
    t = s;
    found = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (!found && 2'(i) >= first && s.nonzero[i]) begin
        found = 1'b1;
        t.phase = P_SIGN;
        t.offset_index = 2'(i);
        t.pend = bypass_one();
      end
    end
    if (!found) begin
      t = band_start(t);
    end
    sign_or_band = t;
  endfunction

  function automatic state_t after_offsets(input state_t s, input inputs_t inputs);
    state_t t;
    logic [1:0] sao_type;
    t = s;
    sao_type = (s.cidx == 2'd0) ? s.luma_type : s.chroma_type;
    if (sao_type == 2'd1) begin
      t = sign_or_band(t, 2'd0);
    end
    else if (s.cidx != 2'd2) begin
      t.phase = P_CLASS;
      t.count = 5'd2;
      t.acc = 5'd0;
      t.pend = bypass_run(5'd2);
    end
    else begin
      t = component(t, 2'd3, inputs);
    end
    after_offsets = t;
  endfunction

  function automatic state_t step(input state_t s, input logic v, input logic [1:0] bits, input inputs_t inputs);
    state_t t;
    logic [4:0] next_count;
    logic [4:0] offset_max;
    logic two;
    logic [4:0] left;
    logic [1:0] sao_type;
    t = s;
    t.exit = 1'b0;
    t.rec_valid = 1'b0;
    next_count = s.count + 5'd1;
    offset_max = (s.cidx == 2'd0) ? inputs.offset_max_luma : inputs.offset_max_chroma;
    two = (s.pend[11:9] == REQ_BYP2);
    left = s.count - (two ? 5'd2 : 5'd1);
    case (s.phase)
      P_MERGE_LEFT: begin
        t = with_record(t, REC_HEVC_SAO_MERGE_LEFT_FLAG, {4'd0, v});
        if (v) begin
          t = finish(t);
        end
        else if (s.up_allowed) begin
          t.phase = P_MERGE_UP;
          t.pend = regular(CTX_SAO_MERGE);
        end
        else begin
          t = component(t, 2'd0, inputs);
        end
      end
      P_MERGE_UP: begin
        t = with_record(t, REC_HEVC_SAO_MERGE_UP_FLAG, {4'd0, v});
        if (v) begin
          t = finish(t);
        end
        else begin
          t = component(t, 2'd0, inputs);
        end
      end
      P_TYPE: begin
        if (v) begin
          t.phase = P_TYPE2;
          t.pend = bypass_one();
        end
        else begin
          t = with_record(t, (s.cidx == 2'd0) ? REC_HEVC_SAO_TYPE_IDX_LUMA : REC_HEVC_SAO_TYPE_IDX_CHROMA, 5'd0);
          if (s.cidx == 2'd0) begin
            t.luma_type = 2'd0;
          end
          else begin
            t.chroma_type = 2'd0;
          end
          t = offsets_or_next(t, 2'd0, inputs);
        end
      end
      P_TYPE2: begin
        sao_type = v ? 2'd2 : 2'd1;
        t = with_record(t, (s.cidx == 2'd0) ? REC_HEVC_SAO_TYPE_IDX_LUMA : REC_HEVC_SAO_TYPE_IDX_CHROMA, {3'd0, sao_type});
        if (s.cidx == 2'd0) begin
          t.luma_type = sao_type;
        end
        else begin
          t.chroma_type = sao_type;
        end
        t = offsets_or_next(t, sao_type, inputs);
      end
      P_OFFSET: begin
        if (v && next_count != offset_max) begin
          t.count = next_count;
          t.pend = bypass_one();
        end
        else begin
          t = with_record(t, REC_HEVC_SAO_OFFSET_ABS, v ? next_count : s.count);
          t.nonzero[s.offset_index] = v | (s.count != 5'd0);
          t.count = 5'd0;
          if (s.offset_index != 2'd3) begin
            t.offset_index = s.offset_index + 2'd1;
            t.pend = bypass_one();
          end
          else begin
            t = after_offsets(t, inputs);
          end
        end
      end
      P_SIGN: begin
        t = with_record(t, REC_HEVC_SAO_OFFSET_SIGN, {4'd0, v});
        if (s.offset_index == 2'd3) begin
          t = band_start(t);
        end
        else begin
          t = sign_or_band(t, s.offset_index + 2'd1);
        end
      end
      P_BAND: begin
        t.acc = two ? {s.acc[2:0], bits} : {s.acc[3:0], v};
        t.count = left;
        if (left == 5'd0) begin
          t = with_record(t, REC_HEVC_SAO_BAND_POSITION, t.acc);
          t = component(t, s.cidx + 2'd1, inputs);
        end
        else begin
          t.pend = bypass_run(left);
        end
      end
      P_CLASS: begin
        t = with_record(t, (s.cidx == 2'd0) ? REC_HEVC_SAO_EO_CLASS_LUMA : REC_HEVC_SAO_EO_CLASS_CHROMA, {3'd0, bits});
        t = component(t, s.cidx + 2'd1, inputs);
      end
      default: begin
        t.pend = 13'd0;
      end
    endcase
    step = t;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // entry point of sao( ), ITU-T H.265 clause 7.3.8.3
  state_t entry;
  always_comb begin
    entry = state_q;
    entry.active = 1'b1;
    entry.exit = 1'b0;
    entry.rec_valid = 1'b0;
    entry.up_allowed = up_allowed;
    entry.luma_type = 2'd0;
    entry.chroma_type = 2'd0;
    if (left_allowed) begin
      entry.phase = P_MERGE_LEFT;
      entry.pend = regular(CTX_SAO_MERGE);
    end
    else if (up_allowed) begin
      entry.phase = P_MERGE_UP;
      entry.pend = regular(CTX_SAO_MERGE);
    end
    else begin
      entry = component(entry, 2'd0, inputs);
    end
  end

  assign step0 = step(state_q, 1'b0, {bin_bits[1], 1'b0}, inputs);
  assign step1 = step(state_q, 1'b1, {bin_bits[1], 1'b1}, inputs);

  always_comb begin
    state_d = state_q;
    state_d.exit = 1'b0;
    state_d.rec_valid = 1'b0;
    if (flush) begin
      state_d.active = 1'b0;
      state_d.phase = P_IDLE;
      state_d.pend = 13'd0;
    end
    else if (enter) begin
      state_d = entry;
    end
    else if (take) begin
      state_d = bin_bits[0] ? step1 : step0;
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

  assign entry_request = entry.pend;
  assign next_request0 = step0.pend;
  assign next_request1 = step1.pend;
  assign exit0 = step0.exit;
  assign exit1 = step1.exit;
  assign idle_request = state_q.pend;
  assign record0_valid = state_q.rec_valid;
  assign record0 = {state_q.rec_kind, 19'd0, state_q.rec_value};

endmodule
