module h264_syntax_tb;
  import cabac_pkg::*;

  localparam int MAX_SLICES = 256;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_RECORDS = 1048576;
  localparam int MAX_BYTES = 1048576;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // case files
  logic [31:0]  meta [0:2];
  logic [31:0]  psets [0:31];
  logic [255:0] slices [0:MAX_SLICES - 1];
  logic [127:0] beats [0:MAX_BEATS - 1];
  logic [31:0]  expected [0:MAX_RECORDS - 1];
  logic [127:0] init_table [0:255];

  // unit under test
  logic         start;
  logic [31:0]  desc0;
  logic [31:0]  desc1;
  logic [31:0]  desc2;
  logic [31:0]  ps [0:7];
  logic         abort;
  logic [3:0]   abort_code;
  logic         done;
  logic         error;
  logic [3:0]   error_code;
  logic         req0_valid;
  logic [2:0]   req0_type;
  logic [8:0]   req0_arg;
  logic         req1_valid;
  logic [2:0]   req1_type;
  logic [8:0]   req1_arg;
  logic         bin_valid;
  logic [15:0]  bin_value;
  logic         ctx_cmd_valid;
  logic [2:0]   ctx_cmd;
  logic         ctx_busy;
  logic         rec_valid;
  logic [31:0]  rec_data;
  logic         rec_room;
  logic         nb_ce;
  logic         nb_we;
  logic [7:0]   nb_addr;
  logic [127:0] nb_wdata;
  logic [127:0] nb_rdata;

  h264_syntax dut (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .desc0(desc0),
    .desc1(desc1),
    .desc2(desc2),
    .ps0(ps[0]),
    .ps1(ps[1]),
    .ps2(ps[2]),
    .ps3(ps[3]),
    .ps4(ps[4]),
    .ps5(ps[5]),
    .ps6(ps[6]),
    .ps7(ps[7]),
    .dep_ok(1'b0),
    .abort(abort),
    .abort_code(abort_code),
    .done(done),
    .error(error),
    .error_code(error_code),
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
    .nb_ce(nb_ce),
    .nb_we(nb_we),
    .nb_addr(nb_addr),
    .nb_wdata(nb_wdata),
    .nb_rdata(nb_rdata)
  );

  table_ram u_row_ram (
    .clk(clk),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .ce(nb_ce),
    .we(nb_we),
    .addr(nb_addr),
    .wdata(nb_wdata),
    .rdata(nb_rdata)
  );

  // rangeTabLPS, ITU-T H.264 Table 9-44
  function automatic logic [31:0] lps_row(input logic [5:0] state);
    case (state)
      6'd0: lps_row = {8'd240, 8'd208, 8'd176, 8'd128};
      6'd1: lps_row = {8'd227, 8'd197, 8'd167, 8'd128};
      6'd2: lps_row = {8'd216, 8'd187, 8'd158, 8'd128};
      6'd3: lps_row = {8'd205, 8'd178, 8'd150, 8'd123};
      6'd4: lps_row = {8'd195, 8'd169, 8'd142, 8'd116};
      6'd5: lps_row = {8'd185, 8'd160, 8'd135, 8'd111};
      6'd6: lps_row = {8'd175, 8'd152, 8'd128, 8'd105};
      6'd7: lps_row = {8'd166, 8'd144, 8'd122, 8'd100};
      6'd8: lps_row = {8'd158, 8'd137, 8'd116, 8'd95};
      6'd9: lps_row = {8'd150, 8'd130, 8'd110, 8'd90};
      6'd10: lps_row = {8'd142, 8'd123, 8'd104, 8'd85};
      6'd11: lps_row = {8'd135, 8'd117, 8'd99, 8'd81};
      6'd12: lps_row = {8'd128, 8'd111, 8'd94, 8'd77};
      6'd13: lps_row = {8'd122, 8'd105, 8'd89, 8'd73};
      6'd14: lps_row = {8'd116, 8'd100, 8'd85, 8'd69};
      6'd15: lps_row = {8'd110, 8'd95, 8'd80, 8'd66};
      6'd16: lps_row = {8'd104, 8'd90, 8'd76, 8'd62};
      6'd17: lps_row = {8'd99, 8'd86, 8'd72, 8'd59};
      6'd18: lps_row = {8'd94, 8'd81, 8'd69, 8'd56};
      6'd19: lps_row = {8'd89, 8'd77, 8'd65, 8'd53};
      6'd20: lps_row = {8'd85, 8'd73, 8'd62, 8'd51};
      6'd21: lps_row = {8'd80, 8'd69, 8'd59, 8'd48};
      6'd22: lps_row = {8'd76, 8'd66, 8'd56, 8'd46};
      6'd23: lps_row = {8'd72, 8'd63, 8'd53, 8'd43};
      6'd24: lps_row = {8'd69, 8'd59, 8'd50, 8'd41};
      6'd25: lps_row = {8'd65, 8'd56, 8'd48, 8'd39};
      6'd26: lps_row = {8'd62, 8'd54, 8'd45, 8'd37};
      6'd27: lps_row = {8'd59, 8'd51, 8'd43, 8'd35};
      6'd28: lps_row = {8'd56, 8'd48, 8'd41, 8'd33};
      6'd29: lps_row = {8'd53, 8'd46, 8'd39, 8'd32};
      6'd30: lps_row = {8'd50, 8'd43, 8'd37, 8'd30};
      6'd31: lps_row = {8'd48, 8'd41, 8'd35, 8'd29};
      6'd32: lps_row = {8'd45, 8'd39, 8'd33, 8'd27};
      6'd33: lps_row = {8'd43, 8'd37, 8'd31, 8'd26};
      6'd34: lps_row = {8'd41, 8'd35, 8'd30, 8'd24};
      6'd35: lps_row = {8'd39, 8'd33, 8'd28, 8'd23};
      6'd36: lps_row = {8'd37, 8'd32, 8'd27, 8'd22};
      6'd37: lps_row = {8'd35, 8'd30, 8'd26, 8'd21};
      6'd38: lps_row = {8'd33, 8'd29, 8'd24, 8'd20};
      6'd39: lps_row = {8'd31, 8'd27, 8'd23, 8'd19};
      6'd40: lps_row = {8'd30, 8'd26, 8'd22, 8'd18};
      6'd41: lps_row = {8'd28, 8'd25, 8'd21, 8'd17};
      6'd42: lps_row = {8'd27, 8'd23, 8'd20, 8'd16};
      6'd43: lps_row = {8'd25, 8'd22, 8'd19, 8'd15};
      6'd44: lps_row = {8'd24, 8'd21, 8'd18, 8'd14};
      6'd45: lps_row = {8'd23, 8'd20, 8'd17, 8'd14};
      6'd46: lps_row = {8'd22, 8'd19, 8'd16, 8'd13};
      6'd47: lps_row = {8'd21, 8'd18, 8'd15, 8'd12};
      6'd48: lps_row = {8'd20, 8'd17, 8'd14, 8'd12};
      6'd49: lps_row = {8'd19, 8'd16, 8'd14, 8'd11};
      6'd50: lps_row = {8'd18, 8'd15, 8'd13, 8'd11};
      6'd51: lps_row = {8'd17, 8'd15, 8'd12, 8'd10};
      6'd52: lps_row = {8'd16, 8'd14, 8'd12, 8'd10};
      6'd53: lps_row = {8'd15, 8'd13, 8'd11, 8'd9};
      6'd54: lps_row = {8'd14, 8'd12, 8'd11, 8'd9};
      6'd55: lps_row = {8'd14, 8'd12, 8'd10, 8'd8};
      6'd56: lps_row = {8'd13, 8'd11, 8'd9, 8'd8};
      6'd57: lps_row = {8'd12, 8'd11, 8'd9, 8'd7};
      6'd58: lps_row = {8'd12, 8'd10, 8'd9, 8'd7};
      6'd59: lps_row = {8'd11, 8'd10, 8'd8, 8'd7};
      6'd60: lps_row = {8'd11, 8'd9, 8'd8, 8'd6};
      6'd61: lps_row = {8'd10, 8'd9, 8'd7, 8'd6};
      6'd62: lps_row = {8'd9, 8'd8, 8'd7, 8'd6};
      6'd63: lps_row = {8'd2, 8'd2, 8'd2, 8'd2};
      default: lps_row = {8'd2, 8'd2, 8'd2, 8'd2};
    endcase
  endfunction

  // transIdxLPS, ITU-T H.264 Table 9-45
  localparam byte TRANS_LPS [0:63] = '{
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12, 13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21,
    22, 22, 23, 24, 24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33, 33, 33, 34, 34, 35,
    35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63
  };

  // behavioural arithmetic decoder on the slice bytes
  byte unsigned data [0:MAX_BYTES - 1];
  int           bit_count;
  int           position;
  int           range;
  int           offset;
  byte unsigned ctx_state [0:312];
  bit           ctx_mps [0:312];

  logic         cur_valid;
  logic [2:0]   cur_type;
  logic [8:0]   cur_arg;

  // result of this cycle's decode, committed at the edge
  int           next_position;
  int           next_range;
  int           next_offset;
  byte unsigned next_state;
  bit           next_mps;
  int           stall_pct;
  int           room_pct;
  int           bins_decoded;
  int           bubbles;
  bit           short_of_bits;

  // the real arithmetic decoder, fed from the same slice bytes, with +arith=1
  logic         use_arith;
  logic         arith_clear;
  logic         arith_bin_valid;
  logic [15:0]  arith_bin_value;
  logic [39:0]  arith_word;
  logic [7:0]   arith_lane;
  logic [6:0]   arith_state;
  logic         arith_we;
  logic [8:0]   arith_widx;
  logic [6:0]   arith_wstate;
  logic [31:0]  arith_bits;
  logic [5:0]   arith_avail;
  logic         arith_end;
  logic [4:0]   arith_used;
  logic         arith_trunc;
  logic         arith_cur_valid;
  logic [1:0]   arith_bins;
  int           feed_position;

  arith_decoder u_arith (
    .gclk(clk),
    .rst_n_q(rst_n),
    .clear(arith_clear),
    .req0_valid(req0_valid & use_arith),
    .req0_type(req0_type),
    .req0_arg(req0_arg),
    .req1_valid(req1_valid & use_arith),
    .req1_type(req1_type),
    .req1_arg(req1_arg),
    .bin_valid(arith_bin_valid),
    .bin_value(arith_bin_value),
    .rd_word_select(arith_word),
    .rd_lane_select(arith_lane),
    .rd_state(arith_state),
    .ctx_we(arith_we),
    .ctx_widx(arith_widx),
    .ctx_wstate(arith_wstate),
    .bits(arith_bits),
    .bits_avail(arith_avail),
    .bits_end(arith_end),
    .bits_used(arith_used),
    .trunc(arith_trunc),
    .cur_valid(arith_cur_valid),
    .bins_q(arith_bins)
  );

  always_comb begin
    int word_index;
    int lane_index;
    word_index = 0;
    lane_index = 0;
    for (int i = 0; i < 40; i++) if (arith_word[i]) word_index = i;
    for (int i = 0; i < 8; i++) if (arith_lane[i]) lane_index = i;
    arith_state = {ctx_state[8 * word_index + lane_index][5:0], ctx_mps[8 * word_index + lane_index]};
  end

  always_comb begin
    int left;
    left = bit_count - feed_position;
    arith_avail = (left > 32) ? 6'd32 : 6'(left);
    arith_end = (left <= 32);
    for (int i = 0; i < 32; i++) begin
      arith_bits[31 - i] = (feed_position + i < bit_count) ? data[(feed_position + i) >> 3][7 - ((feed_position + i) & 7)] : 1'b0;
    end
  end

  always @(posedge clk) begin
    if (use_arith && rst_n) begin
      feed_position <= feed_position + int'(arith_used);
      if (arith_we) begin
        ctx_state[arith_widx] <= {2'b00, arith_wstate[6:1]};
        ctx_mps[arith_widx] <= arith_wstate[0];
      end
      bins_decoded <= bins_decoded + int'(arith_bins);
    end
  end

  logic         model_bin_valid;
  logic [15:0]  model_bin_value;
  logic         model_abort;
  logic [3:0]   model_abort_code;

  assign bin_valid = use_arith ? arith_bin_valid : model_bin_valid;
  assign bin_value = use_arith ? arith_bin_value : model_bin_value;
  assign abort = use_arith ? arith_trunc : model_abort;
  assign abort_code = use_arith ? ERR_TRUNCATED : model_abort_code;

  function automatic int read_bit(inout int p);
    int b;
    if (p >= bit_count) begin
      short_of_bits = 1'b1;
      return 0;
    end
    b = (data[p >> 3] >> (7 - (p & 7))) & 1;
    p++;
    return b;
  endfunction

  function automatic int decode(input logic [2:0] kind, input logic [8:0] arg);
    int r;
    int o;
    int p;
    int value;
    int lps;
    byte unsigned s;
    bit m;
    r = range;
    o = offset;
    p = position;
    value = 0;
    s = 0;
    m = 1'b0;
    short_of_bits = 1'b0;
    case (kind)
      REQ_REG: begin
        s = ctx_state[arg];
        m = ctx_mps[arg];
        lps = int'(lps_row(6'(s)) >> (8 * ((r >> 6) & 3))) & 255;
        r = r - lps;
        if (o >= r) begin
          value = int'(!m);
          o = o - r;
          r = lps;
        end else begin
          value = int'(m);
        end
        while (r < 256) begin
          r = r << 1;
          o = (o << 1) | read_bit(p);
        end
        if (value == int'(m)) begin
          if (s < 62) s++;
        end else begin
          if (s == 0) m = !m;
          s = TRANS_LPS[s];
        end
      end
      REQ_BYP1, REQ_BYP2: begin
        for (int i = 0; i < ((kind == REQ_BYP2) ? 2 : 1); i++) begin
          o = (o << 1) | read_bit(p);
          value = value << 1;
          if (o >= r) begin
            value = value | 1;
            o = o - r;
          end
        end
      end
      REQ_TERM: begin
        r = r - 2;
        if (o >= r) begin
          value = 1;
        end else begin
          while (r < 256) begin
            r = r << 1;
            o = (o << 1) | read_bit(p);
          end
        end
      end
      REQ_RAW: begin
        for (int i = 0; i < int'(arg); i++) begin
          value = (value << 1) | read_bit(p);
        end
      end
      REQ_ALIGN: begin
        p = (p + 7) & ~7;
      end
      default: begin
        r = 510;
        o = 0;
        for (int i = 0; i < 9; i++) begin
          o = (o << 1) | read_bit(p);
        end
      end
    endcase
    next_range = r;
    next_offset = o;
    next_position = p;
    next_state = s;
    next_mps = m;
    return value;
  endfunction

  // bins come back within the cycle, like the arithmetic decoder's
  always @(negedge clk) begin
    int value;
    model_bin_valid = 1'b0;
    model_bin_value = 16'd0;
    model_abort = 1'b0;
    model_abort_code = 4'd0;
    if (rst_n && cur_valid && ($urandom_range(99) >= stall_pct)) begin
      value = decode(cur_type, cur_arg);
      if (short_of_bits) begin
        model_abort = 1'b1;
        model_abort_code = ERR_TRUNCATED;
      end else if (cur_type == REQ_INIT && next_offset >= 510) begin
        // a start offset of 510 or 511 comes back as bit 0, as from the arithmetic decoder
        model_bin_valid = 1'b1;
        model_bin_value = 16'd1;
      end else begin
        model_bin_valid = 1'b1;
        model_bin_value = 16'(value);
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n || model_abort || use_arith) begin
      cur_valid <= 1'b0;
    end else if (model_bin_valid) begin
      range = next_range;
      offset = next_offset;
      position = next_position;
      if (cur_type == REQ_REG) begin
        ctx_state[cur_arg] = next_state;
        ctx_mps[cur_arg] = next_mps;
      end
      bins_decoded += (cur_type == REQ_BYP2) ? 2 : (cur_type == REQ_REG || cur_type == REQ_BYP1 || cur_type == REQ_TERM) ? 1 : 0;
      cur_valid <= bin_value[0] ? req1_valid : req0_valid;
      cur_type <= bin_value[0] ? req1_type : req0_type;
      cur_arg <= bin_value[0] ? req1_arg : req0_arg;
    end else if (!cur_valid) begin
      cur_valid <= req0_valid;
      cur_type <= req0_type;
      cur_arg <= req0_arg;
    end
  end

  // protocol checks
  int protocol_errors;
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({req0_valid, req1_valid, rec_valid, done, ctx_cmd_valid, nb_ce, nb_we})) begin
        $display("ERROR: unknown control output");
        protocol_errors++;
      end
      if ((req0_valid && $isunknown({req0_type, req0_arg})) || (req1_valid && $isunknown({req1_type, req1_arg}))) begin
        $display("ERROR: unknown request");
        protocol_errors++;
      end
      if (!rec_room && (req0_valid || req1_valid)) begin
        $display("ERROR: request issued while rec_room is low");
        protocol_errors++;
      end
      // a failed engine start (INIT with bit 0 set) ends the slice, so only its req1 may be idle
      if (!use_arith && cur_valid && (cur_type == REQ_BYP2 || cur_type >= REQ_RAW)
          && !(cur_type == REQ_INIT && !req1_valid)
          && (req0_valid != req1_valid || (req0_valid && {req0_type, req0_arg} != {req1_type, req1_arg}))) begin
        $display("ERROR: request after a value-free request depends on the value");
        protocol_errors++;
      end
    end
  end

  // context store: the slice's contexts are ready after the load
  int busy_count;
  always @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= 0;
    end else if (ctx_cmd_valid) begin
      if (ctx_cmd != CTX_LOAD_SLICE) begin
        $display("ERROR: context command %0d", ctx_cmd);
        protocol_errors++;
      end
      busy_count <= 40;
    end else if (busy_count != 0) begin
      busy_count <= busy_count - 1;
    end
  end
  assign ctx_busy = (busy_count != 0);

  always @(posedge clk) begin
    rec_room <= ($urandom_range(99) >= room_pct);
  end

  function automatic void load_contexts(input logic [31:0] d0);
    int qp;
    int init_type;
    int m;
    int n;
    int pre;
    logic [15:0] lane;
    qp = int'(d0[26:20]);
    if (qp > 51) qp = 51;
    init_type = (d0[14:13] == 2'd0) ? 0 : 1 + int'(d0[28:27]);
    for (int k = 0; k < 313; k++) begin
      lane = init_table[init_type * 40 + k / 8][16 * (k % 8) +: 16];
      m = int'($signed(lane[15:8]));
      n = int'($signed(lane[7:0]));
      pre = ((m * qp) >>> 4) + n;
      if (pre < 1) pre = 1;
      if (pre > 126) pre = 126;
      if (pre <= 63) begin
        ctx_state[k] = 8'(63 - pre);
        ctx_mps[k] = 1'b0;
      end else begin
        ctx_state[k] = 8'(pre - 64);
        ctx_mps[k] = 1'b1;
      end
    end
  endfunction

  // slice bytes after the offset, with emulation prevention removed
  function automatic void load_bytes(input int first_beat, input int beat_count, input int byte_offset);
    int zeros;
    int count;
    byte unsigned b;
    zeros = 0;
    count = 0;
    for (int i = byte_offset; i < 16 * beat_count; i++) begin
      b = beats[first_beat + i / 16][8 * (i % 16) +: 8];
      if (zeros >= 2 && b == 8'h03) begin
        zeros = 0;
      end else begin
        data[count] = b;
        count++;
        zeros = (b == 8'h00) ? zeros + 1 : 0;
      end
    end
    bit_count = 8 * count;
    position = 0;
  endfunction

  // record checker
  int rec_index;
  int rec_end;
  int mismatches;
  int slice_active;
  always @(posedge clk) begin
    if (rst_n && rec_valid) begin
      if (rec_index >= rec_end) begin
        $display("ERROR: extra record %08h", rec_data);
        mismatches++;
      end else if (rec_data !== expected[rec_index]) begin
        if (mismatches < 20) begin
          $display("ERROR: record %0d: expected %08h, got %08h", rec_index, expected[rec_index], rec_data);
        end
        mismatches++;
      end
      rec_index++;
    end
  end

  always @(posedge clk) begin
    if (slice_active != 0 && !(use_arith ? arith_cur_valid : cur_valid)) begin
      bubbles++;
    end
  end

  initial begin
    string cases;
    int slice_count;
    int run;
    int failed;
    int cycles;
    int want_bins;
    int code;
    int timeout;
    int total_bins;
    int total_cycles;
    logic [31:0] fields [0:7];
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/basic";
    if (!$value$plusargs("stall_pct=%d", stall_pct)) stall_pct = 0;
    if (!$value$plusargs("room_pct=%d", room_pct)) room_pct = 0;
    if (!$value$plusargs("arith=%d", use_arith)) use_arith = 1'b0;
    arith_clear = 1'b0;
    $readmemh({cases, "/meta.hex"}, meta);
    $readmemh({cases, "/psets.hex"}, psets);
    $readmemh({cases, "/slices.hex"}, slices);
    $readmemh({cases, "/beats.hex"}, beats);
    $readmemh({cases, "/records.hex"}, expected);
    $readmemh("tests/cases/init_table.hex", init_table);
    slice_count = int'(meta[0]);
    start = 1'b0;
    desc0 = '0;
    desc1 = '0;
    desc2 = '0;
    for (int w = 0; w < 8; w++) ps[w] = '0;
    cur_valid = 1'b0;
    mismatches = 0;
    protocol_errors = 0;
    slice_active = 0;
    run = 0;
    failed = 0;
    total_bins = 0;
    total_cycles = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    for (int s = 0; s < slice_count; s++) begin
      for (int f = 0; f < 8; f++) fields[f] = slices[s][32 * f +: 32];
      // slices of the other codec are left to its own bench
      if (psets[8 * int'(fields[0][6:5])][0] != 1'b0) continue;
      // the engine clears the arithmetic decoder between slices
      @(negedge clk);
      arith_clear = 1'b1;
      @(negedge clk);
      desc0 = fields[0];
      desc1 = fields[1];
      desc2 = fields[2];
      for (int w = 0; w < 8; w++) ps[w] = psets[8 * int'(fields[0][6:5]) + w];
      load_bytes(int'(fields[3]), int'(fields[4]), int'(fields[0][19:16]));
      load_contexts(fields[0]);
      rec_index = int'(fields[5]);
      rec_end = int'(fields[5] + fields[6]);
      // bit 31 marks a slice whose input ends without bs_in_last, bit 30 an HEVC level out of range
      want_bins = int'(fields[7][29:0]);
      bins_decoded = 0;
      bubbles = 0;
      mismatches = 0;
      cycles = 0;
      feed_position = 0;
      @(negedge clk);
      arith_clear = 1'b0;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      slice_active = 1;
      timeout = 0;
      while (!done && timeout < 4000000) begin
        @(posedge clk);
        cycles++;
        timeout++;
      end
      code = int'(error_code);
      if (error != (code != 0)) begin
        $display("ERROR: slice %0d: error flag %0d with code %0d", s, error, code);
        mismatches++;
      end
      slice_active = 0;
      @(posedge clk);
      run++;
      if (rec_index != rec_end) begin
        $display("ERROR: slice %0d: %0d of %0d records", s, rec_index - int'(fields[5]), int'(fields[6]));
        mismatches++;
      end
      if (bins_decoded != want_bins) begin
        $display("ERROR: slice %0d: %0d bins, expected %0d", s, bins_decoded, want_bins);
        mismatches++;
      end
      if (mismatches != 0) failed++;
      total_bins += bins_decoded;
      total_cycles += cycles;
      $display("slice %0d tag %06h type %0d: %0d records, %0d bins, %0d cycles, %0d idle, code %0d%s", s,
               fields[2][23:0], fields[0][14:13], int'(fields[6]), bins_decoded, cycles, bubbles, code,
               (mismatches != 0) ? "  FAIL" : "");
    end
    $display("h264_syntax_tb: %0d slices run, %0d failed, %0d protocol errors, %0d bins in %0d cycles",
             run, failed, protocol_errors, total_bins, total_cycles);
    if (failed != 0 || protocol_errors != 0) begin
      $display("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
