module arith_decoder
  import cabac_pkg::*;
(
  input  logic        gclk,
  input  logic        rst_n_q,
  input  logic        clear,

  input  logic        req0_valid,
  input  logic [2:0]  req0_type,
  input  logic [8:0]  req0_arg,
  input  logic        req1_valid,
  input  logic [2:0]  req1_type,
  input  logic [8:0]  req1_arg,
  output logic        bin_valid,
  output logic [15:0] bin_value,

  output logic [39:0] rd_word_select,
  output logic [7:0]  rd_lane_select,
  input  logic [6:0]  rd_state,
  output logic        ctx_we,
  output logic [8:0]  ctx_widx,
  output logic [6:0]  ctx_wstate,

  // raw reads take at most 16 bits, so the low half is spare
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] bits,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]  bits_avail,
  input  logic        bits_end,
  output logic [4:0]  bits_used,

  output logic        trunc,
  output logic        cur_valid,
  output logic [1:0]  bins_q
);

  logic [2:0] cur_type;
  logic [8:0] cur_arg;
  logic [39:0] cur_word_select;
  logic [7:0] cur_lane_select;
  logic [8:0] range_q;
  logic [8:0] offset_q;
  logic [2:0] position_q;
  logic       checked_q;
  logic       enough_q;
  logic       end_q;

  // rangeTabLPS, ITU-T H.264 Table 9-44 and ITU-T H.265 Table 9-46
  function automatic logic [31:0] range_lps_row(input logic [5:0] state);
    case (state)
      6'd0: range_lps_row = {8'd240, 8'd208, 8'd176, 8'd128};
      6'd1: range_lps_row = {8'd227, 8'd197, 8'd167, 8'd128};
      6'd2: range_lps_row = {8'd216, 8'd187, 8'd158, 8'd128};
      6'd3: range_lps_row = {8'd205, 8'd178, 8'd150, 8'd123};
      6'd4: range_lps_row = {8'd195, 8'd169, 8'd142, 8'd116};
      6'd5: range_lps_row = {8'd185, 8'd160, 8'd135, 8'd111};
      6'd6: range_lps_row = {8'd175, 8'd152, 8'd128, 8'd105};
      6'd7: range_lps_row = {8'd166, 8'd144, 8'd122, 8'd100};
      6'd8: range_lps_row = {8'd158, 8'd137, 8'd116, 8'd95};
      6'd9: range_lps_row = {8'd150, 8'd130, 8'd110, 8'd90};
      6'd10: range_lps_row = {8'd142, 8'd123, 8'd104, 8'd85};
      6'd11: range_lps_row = {8'd135, 8'd117, 8'd99, 8'd81};
      6'd12: range_lps_row = {8'd128, 8'd111, 8'd94, 8'd77};
      6'd13: range_lps_row = {8'd122, 8'd105, 8'd89, 8'd73};
      6'd14: range_lps_row = {8'd116, 8'd100, 8'd85, 8'd69};
      6'd15: range_lps_row = {8'd110, 8'd95, 8'd80, 8'd66};
      6'd16: range_lps_row = {8'd104, 8'd90, 8'd76, 8'd62};
      6'd17: range_lps_row = {8'd99, 8'd86, 8'd72, 8'd59};
      6'd18: range_lps_row = {8'd94, 8'd81, 8'd69, 8'd56};
      6'd19: range_lps_row = {8'd89, 8'd77, 8'd65, 8'd53};
      6'd20: range_lps_row = {8'd85, 8'd73, 8'd62, 8'd51};
      6'd21: range_lps_row = {8'd80, 8'd69, 8'd59, 8'd48};
      6'd22: range_lps_row = {8'd76, 8'd66, 8'd56, 8'd46};
      6'd23: range_lps_row = {8'd72, 8'd63, 8'd53, 8'd43};
      6'd24: range_lps_row = {8'd69, 8'd59, 8'd50, 8'd41};
      6'd25: range_lps_row = {8'd65, 8'd56, 8'd48, 8'd39};
      6'd26: range_lps_row = {8'd62, 8'd54, 8'd45, 8'd37};
      6'd27: range_lps_row = {8'd59, 8'd51, 8'd43, 8'd35};
      6'd28: range_lps_row = {8'd56, 8'd48, 8'd41, 8'd33};
      6'd29: range_lps_row = {8'd53, 8'd46, 8'd39, 8'd32};
      6'd30: range_lps_row = {8'd50, 8'd43, 8'd37, 8'd30};
      6'd31: range_lps_row = {8'd48, 8'd41, 8'd35, 8'd29};
      6'd32: range_lps_row = {8'd45, 8'd39, 8'd33, 8'd27};
      6'd33: range_lps_row = {8'd43, 8'd37, 8'd31, 8'd26};
      6'd34: range_lps_row = {8'd41, 8'd35, 8'd30, 8'd24};
      6'd35: range_lps_row = {8'd39, 8'd33, 8'd28, 8'd23};
      6'd36: range_lps_row = {8'd37, 8'd32, 8'd27, 8'd22};
      6'd37: range_lps_row = {8'd35, 8'd30, 8'd26, 8'd21};
      6'd38: range_lps_row = {8'd33, 8'd29, 8'd24, 8'd20};
      6'd39: range_lps_row = {8'd31, 8'd27, 8'd23, 8'd19};
      6'd40: range_lps_row = {8'd30, 8'd26, 8'd22, 8'd18};
      6'd41: range_lps_row = {8'd28, 8'd25, 8'd21, 8'd17};
      6'd42: range_lps_row = {8'd27, 8'd23, 8'd20, 8'd16};
      6'd43: range_lps_row = {8'd25, 8'd22, 8'd19, 8'd15};
      6'd44: range_lps_row = {8'd24, 8'd21, 8'd18, 8'd14};
      6'd45: range_lps_row = {8'd23, 8'd20, 8'd17, 8'd14};
      6'd46: range_lps_row = {8'd22, 8'd19, 8'd16, 8'd13};
      6'd47: range_lps_row = {8'd21, 8'd18, 8'd15, 8'd12};
      6'd48: range_lps_row = {8'd20, 8'd17, 8'd14, 8'd12};
      6'd49: range_lps_row = {8'd19, 8'd16, 8'd14, 8'd11};
      6'd50: range_lps_row = {8'd18, 8'd15, 8'd13, 8'd11};
      6'd51: range_lps_row = {8'd17, 8'd15, 8'd12, 8'd10};
      6'd52: range_lps_row = {8'd16, 8'd14, 8'd12, 8'd10};
      6'd53: range_lps_row = {8'd15, 8'd13, 8'd11, 8'd9};
      6'd54: range_lps_row = {8'd14, 8'd12, 8'd11, 8'd9};
      6'd55: range_lps_row = {8'd14, 8'd12, 8'd10, 8'd8};
      6'd56: range_lps_row = {8'd13, 8'd11, 8'd9, 8'd8};
      6'd57: range_lps_row = {8'd12, 8'd11, 8'd9, 8'd7};
      6'd58: range_lps_row = {8'd12, 8'd10, 8'd9, 8'd7};
      6'd59: range_lps_row = {8'd11, 8'd10, 8'd8, 8'd7};
      6'd60: range_lps_row = {8'd11, 8'd9, 8'd8, 8'd6};
      6'd61: range_lps_row = {8'd10, 8'd9, 8'd7, 8'd6};
      6'd62: range_lps_row = {8'd9, 8'd8, 8'd7, 8'd6};
      6'd63: range_lps_row = {8'd2, 8'd2, 8'd2, 8'd2};
      default: range_lps_row = 32'd0;
    endcase
  endfunction

  // transIdxLps, ITU-T H.264 Table 9-45 and ITU-T H.265 Table 9-47
  function automatic logic [5:0] next_state_lps(input logic [5:0] state);
    case (state)
      6'd0: next_state_lps = 6'd0;
      6'd1: next_state_lps = 6'd0;
      6'd2: next_state_lps = 6'd1;
      6'd3: next_state_lps = 6'd2;
      6'd4: next_state_lps = 6'd2;
      6'd5: next_state_lps = 6'd4;
      6'd6: next_state_lps = 6'd4;
      6'd7: next_state_lps = 6'd5;
      6'd8: next_state_lps = 6'd6;
      6'd9: next_state_lps = 6'd7;
      6'd10: next_state_lps = 6'd8;
      6'd11: next_state_lps = 6'd9;
      6'd12: next_state_lps = 6'd9;
      6'd13: next_state_lps = 6'd11;
      6'd14: next_state_lps = 6'd11;
      6'd15: next_state_lps = 6'd12;
      6'd16: next_state_lps = 6'd13;
      6'd17: next_state_lps = 6'd13;
      6'd18: next_state_lps = 6'd15;
      6'd19: next_state_lps = 6'd15;
      6'd20: next_state_lps = 6'd16;
      6'd21: next_state_lps = 6'd16;
      6'd22: next_state_lps = 6'd18;
      6'd23: next_state_lps = 6'd18;
      6'd24: next_state_lps = 6'd19;
      6'd25: next_state_lps = 6'd19;
      6'd26: next_state_lps = 6'd21;
      6'd27: next_state_lps = 6'd21;
      6'd28: next_state_lps = 6'd22;
      6'd29: next_state_lps = 6'd22;
      6'd30: next_state_lps = 6'd23;
      6'd31: next_state_lps = 6'd24;
      6'd32: next_state_lps = 6'd24;
      6'd33: next_state_lps = 6'd25;
      6'd34: next_state_lps = 6'd26;
      6'd35: next_state_lps = 6'd26;
      6'd36: next_state_lps = 6'd27;
      6'd37: next_state_lps = 6'd27;
      6'd38: next_state_lps = 6'd28;
      6'd39: next_state_lps = 6'd29;
      6'd40: next_state_lps = 6'd29;
      6'd41: next_state_lps = 6'd30;
      6'd42: next_state_lps = 6'd30;
      6'd43: next_state_lps = 6'd30;
      6'd44: next_state_lps = 6'd31;
      6'd45: next_state_lps = 6'd32;
      6'd46: next_state_lps = 6'd32;
      6'd47: next_state_lps = 6'd33;
      6'd48: next_state_lps = 6'd33;
      6'd49: next_state_lps = 6'd33;
      6'd50: next_state_lps = 6'd34;
      6'd51: next_state_lps = 6'd34;
      6'd52: next_state_lps = 6'd35;
      6'd53: next_state_lps = 6'd35;
      6'd54: next_state_lps = 6'd35;
      6'd55: next_state_lps = 6'd36;
      6'd56: next_state_lps = 6'd36;
      6'd57: next_state_lps = 6'd36;
      6'd58: next_state_lps = 6'd37;
      6'd59: next_state_lps = 6'd37;
      6'd60: next_state_lps = 6'd37;
      6'd61: next_state_lps = 6'd38;
      6'd62: next_state_lps = 6'd38;
      6'd63: next_state_lps = 6'd63;
      default: next_state_lps = 6'd0;
    endcase
  endfunction

  // renormalization shift of an rLPS value, which is never below 2
  function automatic logic [2:0] leading_zeros(input logic [7:2] lps);
    if (lps[7]) begin
      leading_zeros = 3'd1;
    end
    else if (lps[6]) begin
      leading_zeros = 3'd2;
    end
    else if (lps[5]) begin
      leading_zeros = 3'd3;
    end
    else if (lps[4]) begin
      leading_zeros = 3'd4;
    end
    else if (lps[3]) begin
      leading_zeros = 3'd5;
    end
    else if (lps[2]) begin
      leading_zeros = 3'd6;
    end
    else begin
      leading_zeros = 3'd7;
    end
  endfunction

  // regular bin
  logic [5:0]  state_index;
  logic        state_mps;
  logic [31:0] lps_row;
  logic [7:0]  range_lps;
  logic [8:0]  distance;
  logic        is_lps;
  logic [8:0]  range_mps;
  logic        shift_mps;
  logic [2:0]  shift_lps;
  logic [8:0]  offset_lps;
  logic [8:0]  reg_range_mps;
  logic [8:0]  reg_offset_mps;
  logic [8:0]  reg_range_lps;
  logic [8:0]  reg_offset_lps;
  logic        reg_bin;
  logic [6:0]  reg_state_mps;
  logic [6:0]  reg_state_lps;

  assign rd_word_select = cur_word_select;
  assign rd_lane_select = cur_lane_select;
  assign state_index = rd_state[6:1];
  assign state_mps = rd_state[0];

  // offset >= range - rLPS is rLPS >= range - offset, and range - offset needs no context
  assign distance = range_q - offset_q;
  assign lps_row = range_lps_row(state_index);
  assign range_lps = lps_row[8*range_q[7:6] +: 8];
  assign is_lps = {1'b0, range_lps} >= distance;

  assign range_mps = range_q - {1'b0, range_lps};
  assign shift_mps = ~range_mps[8];
  assign reg_range_mps = shift_mps ? {range_mps[7:0], 1'b0} : range_mps;
  assign reg_offset_mps = shift_mps ? {offset_q[7:0], bits[31]} : offset_q;

  assign shift_lps = leading_zeros(range_lps[7:2]);
  assign offset_lps = {1'b0, range_lps} - distance;
  assign reg_range_lps = {1'b0, range_lps} << shift_lps;
  assign reg_offset_lps = 9'(({offset_lps, bits[31:25]} << shift_lps) >> 7);

  assign reg_bin = is_lps ^ state_mps;
  assign reg_state_mps = {(state_index == 6'd62 || state_index == 6'd63) ? state_index : state_index + 6'd1, state_mps};
  assign reg_state_lps = {next_state_lps(state_index), state_mps ^ (state_index == 6'd0)};

  // bypass bins are worked out for every value of the incoming bits, which then only select
  logic [1:0] bypass1_bin_for;
  logic [8:0] bypass1_rest_for [2];
  logic       bypass1_bin;
  logic [8:0] bypass1_rest;
  logic [9:0] bypass1_value [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bypass1_value[b] = {offset_q, 1'(b)};
      bypass1_bin_for[b] = bypass1_value[b] >= {1'b0, range_q};
      bypass1_rest_for[b] = bypass1_bin_for[b] ? 9'(bypass1_value[b] - {1'b0, range_q}) : bypass1_value[b][8:0];
    end
  end

  assign bypass1_bin = bypass1_bin_for[bits[31]];
  assign bypass1_rest = bypass1_rest_for[bits[31]];

  // two bypass bins as one division by the range
  logic [10:0] range_x1;
  logic [10:0] range_x2;
  logic [10:0] range_x3;
  logic [10:0] bypass2_value [4];
  logic [1:0]  bypass2_bins_for [4];
  logic [8:0]  bypass2_rest_for [4];
  logic [1:0]  bypass2_bins;
  logic [8:0]  bypass2_rest;

  assign range_x1 = {2'b00, range_q};
  assign range_x2 = {1'b0, range_q, 1'b0};
  assign range_x3 = range_x1 + range_x2;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bypass2_value[b] = {offset_q, 2'(b)};
      if (bypass2_value[b] >= range_x3) begin
        bypass2_bins_for[b] = 2'd3;
        bypass2_rest_for[b] = 9'(bypass2_value[b] - range_x3);
      end
      else if (bypass2_value[b] >= range_x2) begin
        bypass2_bins_for[b] = 2'd2;
        bypass2_rest_for[b] = 9'(bypass2_value[b] - range_x2);
      end
      else if (bypass2_value[b] >= range_x1) begin
        bypass2_bins_for[b] = 2'd1;
        bypass2_rest_for[b] = 9'(bypass2_value[b] - range_x1);
      end
      else begin
        bypass2_bins_for[b] = 2'd0;
        bypass2_rest_for[b] = bypass2_value[b][8:0];
      end
    end
  end

  assign bypass2_bins = bypass2_bins_for[bits[31:30]];
  assign bypass2_rest = bypass2_rest_for[bits[31:30]];

  // terminate bin
  logic [8:0] range_term;
  logic       term_bin;
  logic       shift_term;

  assign range_term = range_q - 9'd2;
  assign term_bin = offset_q >= range_term;
  assign shift_term = ~term_bin & ~range_term[8];

  // raw bits and alignment
  logic [4:0]  raw_count;
  logic [15:0] raw_value;
  logic [2:0]  align_count;

  assign raw_count = (cur_arg[4:0] > 5'd16) ? 5'd16 : cur_arg[4:0];
  assign raw_value = bits[31:16] >> (5'd16 - raw_count);
  assign align_count = 3'd0 - position_q;

  // result of the current request
  logic [15:0] value;
  logic [4:0]  used;
  logic [8:0]  range_next;
  logic [8:0]  offset_next;
  logic [1:0]  bin_count;

  always_comb begin
    value = 16'd0;
    used = 5'd0;
    range_next = range_q;
    offset_next = offset_q;
    bin_count = 2'd0;
    case (cur_type)
      REQ_REG: begin
        value = {15'd0, reg_bin};
        used = is_lps ? {2'b00, shift_lps} : {4'd0, shift_mps};
        range_next = is_lps ? reg_range_lps : reg_range_mps;
        offset_next = is_lps ? reg_offset_lps : reg_offset_mps;
        bin_count = 2'd1;
      end
      REQ_BYP1: begin
        value = {15'd0, bypass1_bin};
        used = 5'd1;
        offset_next = bypass1_rest;
        bin_count = 2'd1;
      end
      REQ_BYP2: begin
        value = {14'd0, bypass2_bins};
        used = 5'd2;
        offset_next = bypass2_rest;
        bin_count = 2'd2;
      end
      REQ_TERM: begin
        value = {15'd0, term_bin};
        used = {4'd0, shift_term};
        range_next = shift_term ? {range_term[7:0], 1'b0} : range_term;
        offset_next = shift_term ? {offset_q[7:0], bits[31]} : offset_q;
        bin_count = 2'd1;
      end
      REQ_RAW: begin
        value = raw_value;
        used = raw_count;
      end
      REQ_ALIGN: begin
        used = {2'b00, align_count};
      end
      REQ_INIT: begin
        // bit 0 flags a start offset of 510 or 511, which the standard does not allow
        value = {15'd0, bits[31:24] == 8'hff};
        used = 5'd9;
        range_next = 9'd510;
        offset_next = bits[31:23];
      end
      default: begin
        used = 5'd0;
      end
    endcase
  end

  // a request goes ahead with 16 bits in the window, or once its exact need has been checked
  logic plenty;
  logic go;

  assign plenty = bits_avail >= 6'd16;
  assign go = cur_valid & (plenty | (checked_q & enough_q));

  assign bin_valid = go;
  assign bin_value = value;
  assign bits_used = go ? used : 5'd0;
  assign trunc = cur_valid & checked_q & ~enough_q & end_q;

  assign ctx_we = go & (cur_type == REQ_REG);
  assign ctx_widx = cur_arg;
  assign ctx_wstate = is_lps ? reg_state_lps : reg_state_mps;

  // request register; the context index is also held one-hot, which keeps the select short
  logic [39:0] req0_word_select;
  logic [7:0]  req0_lane_select;
  logic [39:0] req1_word_select;
  logic [7:0]  req1_lane_select;

  assign req0_word_select = 40'd1 << req0_arg[8:3];
  assign req0_lane_select = 8'd1 << req0_arg[2:0];
  assign req1_word_select = 40'd1 << req1_arg[8:3];
  assign req1_lane_select = 8'd1 << req1_arg[2:0];

  always_ff @(posedge gclk) begin
    if (!rst_n_q || clear) begin
      cur_valid <= 1'b0;
      cur_type <= REQ_REG;
      cur_arg <= 9'd0;
      cur_word_select <= 40'd0;
      cur_lane_select <= 8'd0;
    end
    else if (go && value[0]) begin
      cur_valid <= req1_valid;
      cur_type <= req1_type;
      cur_arg <= req1_arg;
      cur_word_select <= req1_word_select;
      cur_lane_select <= req1_lane_select;
    end
    else if (go || !cur_valid) begin
      cur_valid <= req0_valid;
      cur_type <= req0_type;
      cur_arg <= req0_arg;
      cur_word_select <= req0_word_select;
      cur_lane_select <= req0_lane_select;
    end
  end

  // engine state
  always_ff @(posedge gclk) begin
    if (!rst_n_q || clear) begin
      range_q <= 9'd510;
      offset_q <= 9'd0;
      position_q <= 3'd0;
    end
    else if (go) begin
      range_q <= range_next;
      offset_q <= offset_next;
      position_q <= position_q + used[2:0];
    end
  end

  // exact bit check near the end of the slice data
  always_ff @(posedge gclk) begin
    if (!rst_n_q || clear) begin
      checked_q <= 1'b0;
      enough_q <= 1'b0;
      end_q <= 1'b0;
    end
    else begin
      checked_q <= cur_valid & ~go;
      enough_q <= {1'b0, bits_avail} >= {2'b00, used};
      end_q <= bits_end;
    end
  end

  // a two-bin bypass request cut short after its first bin still counts that bin, as the
  // standard decodes bypass bins one at a time
  logic trunc_q;
  logic half_bypass;

  assign half_bypass = trunc & ~trunc_q & (cur_type == REQ_BYP2) & (bits_avail == 6'd1);

  always_ff @(posedge gclk) begin
    if (!rst_n_q || clear) begin
      trunc_q <= 1'b0;
    end
    else begin
      trunc_q <= trunc;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      bins_q <= 2'd0;
    end
    else if (go) begin
      bins_q <= bin_count;
    end
    else begin
      bins_q <= {1'b0, half_bypass};
    end
  end

endmodule
