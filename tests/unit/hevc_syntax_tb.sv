module hevc_syntax_tb;
  import cabac_pkg::*;

  localparam int MAX_SLICES = 256;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_RECORDS = 1048576;
  localparam int MAX_BYTES = 1048576;
  localparam int CONTEXTS = 154;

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
  logic         dep_ok;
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

  syntax_decoder dut (
    .gclk(clk),
    .rst_n_q(rst_n),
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
    .dep_ok(dep_ok),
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
    .scan_en(1'b0),
    .test_mode(1'b0)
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

  // transIdxLps, ITU-T H.265 Table 9-47
  localparam byte TRANS_LPS [0:63] = '{
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12, 13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21,
    22, 22, 23, 24, 24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33, 33, 33, 34, 34, 35,
    35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63
  };

  // behavioural arithmetic decoder and context store
  byte unsigned data [0:MAX_BYTES - 1];
  int           bit_count;
  int           position;
  int           range;
  int           offset;
  byte unsigned ctx_state [0:CONTEXTS - 1];
  bit           ctx_mps [0:CONTEXTS - 1];
  byte unsigned wpp_state [0:CONTEXTS - 1];
  bit           wpp_mps [0:CONTEXTS - 1];
  byte unsigned dep_state [0:CONTEXTS - 1];
  bit           dep_mps [0:CONTEXTS - 1];
  logic [31:0]  slice_desc0;

  logic         cur_valid;
  logic [2:0]   cur_type;
  logic [8:0]   cur_arg;

  int           next_position;
  int           next_range;
  int           next_offset;
  byte unsigned next_state;
  bit           next_mps;
  int           stall_pct;
  int           room_pct;
  int           busy_cycles;
  int           start_limit;
  int           start_count;
  int           first_bin;
  int           bins_decoded;
  int           bubbles;
  bit           short_of_bits;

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
    bin_valid = 1'b0;
    bin_value = 16'd0;
    abort = 1'b0;
    abort_code = 4'd0;
    if (rst_n && cur_valid && ($urandom_range(99) >= stall_pct)) begin
      value = decode(cur_type, cur_arg);
      if (short_of_bits) begin
        abort = 1'b1;
        abort_code = ERR_TRUNCATED;
      end else if (cur_type == REQ_INIT && next_offset >= 510) begin
        // a start offset of 510 or 511 comes back as bit 0, as from the arithmetic decoder
        bin_valid = 1'b1;
        bin_value = 16'd1;
      end else begin
        bin_valid = 1'b1;
        bin_value = 16'(value);
      end
    end
  end

  always @(posedge clk) begin
    // the first bin of a pair that runs out of data still counts as decoded
    if (rst_n && abort && cur_type == REQ_BYP2 && bit_count - position == 1) begin
      bins_decoded += 1;
    end
    if (!rst_n || abort || done) begin
      cur_valid <= 1'b0;
    end else if (bin_valid) begin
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

  // request log for the failure report
  int trace;
  always @(posedge clk) begin
    if (trace != 0 && bin_valid) begin
      $display("  bin type %0d arg %0d value %0d", cur_type, cur_arg, bin_value);
    end
    if (trace != 0 && rec_valid) begin
      $display("  record %08h", rec_data);
    end
  end

  // protocol checks
  int protocol_errors;
  always @(posedge clk) begin
    if (rst_n) begin
      if (!rec_room && (req0_valid || req1_valid)) begin
        $display("ERROR: request issued while rec_room is low");
        protocol_errors++;
      end
      if (cur_valid && (cur_type == REQ_BYP2 || cur_type >= REQ_RAW)
          && (req0_valid != req1_valid || (req0_valid && {req0_type, req0_arg} != {req1_type, req1_arg}))) begin
        $display("ERROR: request after a value-free request depends on the value");
        protocol_errors++;
      end
      if (ctx_busy && cur_valid && cur_type == REQ_REG) begin
        $display("ERROR: regular bin requested while the context store is busy");
        protocol_errors++;
      end
    end
  end

  // context initialization, ITU-T H.265 clause 9.3.2.2
  function automatic void fresh_contexts(input logic [31:0] d0);
    int qp;
    int init_type;
    int slope;
    int m;
    int n;
    int pre;
    logic [7:0] value;
    qp = int'($signed(d0[26:20]));
    if (qp < 0) qp = 0;
    if (qp > 51) qp = 51;
    if (d0[14:13] == 2'd0) begin
      init_type = 0;
    end else if (d0[14:13] == 2'd1) begin
      init_type = d0[27] ? 2 : 1;
    end else begin
      init_type = d0[27] ? 1 : 2;
    end
    for (int k = 0; k < CONTEXTS; k++) begin
      value = init_table[160 + init_type * 10 + k / 16][8 * (k % 16) +: 8];
      slope = int'(value >> 4);
      m = slope * 5 - 45;
      n = (int'(value & 8'd15) << 3) - 16;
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

  // context store commands
  int busy_count;
  always @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= 0;
    end else if (ctx_cmd_valid) begin
      busy_count <= busy_cycles;
      case (ctx_cmd)
        CTX_LOAD_SLICE, CTX_INIT_FRESH: fresh_contexts(slice_desc0);
        CTX_STORE_WPP: begin
          wpp_state = ctx_state;
          wpp_mps = ctx_mps;
        end
        CTX_LOAD_WPP: begin
          ctx_state = wpp_state;
          ctx_mps = wpp_mps;
        end
        CTX_STORE_DEP: begin
          dep_state = ctx_state;
          dep_mps = ctx_mps;
        end
        CTX_LOAD_DEP: begin
          ctx_state = dep_state;
          ctx_mps = dep_mps;
        end
        default: begin
          $display("ERROR: context command %0d", ctx_cmd);
          protocol_errors++;
        end
      endcase
    end else if (busy_count != 0) begin
      busy_count <= busy_count - 1;
    end
  end
  assign ctx_busy = (busy_count != 0);

  always @(posedge clk) begin
    rec_room <= ($urandom_range(99) >= room_pct);
  end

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
        if (mismatches < 10) begin
          $display("ERROR: record %0d: expected %08h, got %08h", rec_index, expected[rec_index], rec_data);
        end
        mismatches++;
      end
      rec_index++;
    end
  end

  always @(posedge clk) begin
    if (slice_active != 0 && !cur_valid) begin
      bubbles++;
    end
  end

  // previous slice of each engine, for dependent segments
  int last_stream [0:7];
  int last_code [0:7];
  bit last_hevc [0:7];

  // start to the first bin of the slice data
  always @(posedge clk) begin
    if (start) begin
      start_count <= 0;
      first_bin <= -1;
    end else begin
      start_count <= start_count + 1;
      if (first_bin < 0 && bin_valid && cur_type <= REQ_TERM) begin
        first_bin <= start_count;
      end
    end
  end

  initial begin
    string cases;
    int slice_count;
    int run;
    int failed;
    int cycles;
    int want_bins;
    int spare_bins;
    int code;
    int want_code;
    int timeout;
    int total_bins;
    int total_cycles;
    int engine;
    int only;
    logic [31:0] fields [0:7];
    logic [31:0] pset0;
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/basic";
    if (!$value$plusargs("stall_pct=%d", stall_pct)) stall_pct = 0;
    if (!$value$plusargs("room_pct=%d", room_pct)) room_pct = 0;
    if (!$value$plusargs("busy=%d", busy_cycles)) busy_cycles = 24;
    // the context copy runs beside the CTB address setup, so the first bin follows the copy closely
    if (!$value$plusargs("start_limit=%d", start_limit)) start_limit = busy_cycles + 16;
    if (!$value$plusargs("trace=%d", only)) only = -1;
    trace = 0;
    $readmemh({cases, "/meta.hex"}, meta);
    $readmemh({cases, "/psets.hex"}, psets);
    $readmemh({cases, "/slices.hex"}, slices);
    $readmemh({cases, "/beats.hex"}, beats);
    $readmemh({cases, "/records.hex"}, expected);
    $readmemh("tests/cases/init_table.hex", init_table);
    slice_count = int'(meta[0]);
    start = 1'b0;
    dep_ok = 1'b0;
    desc0 = '0;
    desc1 = '0;
    desc2 = '0;
    for (int w = 0; w < 8; w++) ps[w] = '0;
    cur_valid = 1'b0;
    protocol_errors = 0;
    slice_active = 0;
    run = 0;
    failed = 0;
    total_bins = 0;
    total_cycles = 0;
    for (int e = 0; e < 8; e++) begin
      last_stream[e] = -1;
      last_code[e] = 0;
      last_hevc[e] = 1'b0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    // each engine's slices in their order, since a dependent segment continues its predecessor
    for (int e = 0; e < 8; e++) begin
      for (int s = 0; s < slice_count; s++) begin
        for (int f = 0; f < 8; f++) fields[f] = slices[s][32 * f +: 32];
        engine = int'(fields[0][2:0]);
        if (engine != e) continue;
        pset0 = psets[8 * int'(fields[0][6:5])];
        want_code = int'(expected[fields[5] + fields[6] - 1][23:20]);
        dep_ok = (last_stream[e] == int'(fields[0][12:7])) && (last_code[e] == 0) && last_hevc[e];
        last_stream[e] = int'(fields[0][12:7]);
        last_code[e] = want_code;
        // slices of the other codec are left to its own bench
        if (pset0[0] != 1'b1) begin
          last_hevc[e] = 1'b0;
          continue;
        end
        if (want_code != int'(ERR_UNSUPPORTED) && !(fields[0][15] && !dep_ok)) begin
          last_hevc[e] = 1'b1;
        end
        trace = (s == only) ? 1 : 0;
        desc0 = fields[0];
        desc1 = fields[1];
        desc2 = fields[2];
        slice_desc0 = fields[0];
        for (int w = 0; w < 8; w++) ps[w] = psets[8 * int'(fields[0][6:5]) + w];
        load_bytes(int'(fields[3]), int'(fields[4]), int'(fields[0][19:16]));
        rec_index = int'(fields[5]);
        rec_end = int'(fields[5] + fields[6]);
        // bit 31 marks a slice whose input ends without bs_in_last, bit 30 one that ends on a
        // coefficient level out of range, found a cycle after its last bin
        want_bins = int'(fields[7][29:0]);
        spare_bins = int'(fields[7][30]);
        bins_decoded = 0;
        bubbles = 0;
        mismatches = 0;
        cycles = 0;
        @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        slice_active = 1;
        timeout = 0;
        while (!done && timeout < 2000000) begin
          @(posedge clk);
          cycles++;
          timeout++;
        end
        code = int'(error_code);
        slice_active = 0;
        repeat (4) @(posedge clk);
        run++;
        if (!done && timeout >= 2000000) begin
          $display("ERROR: slice %0d: no end", s);
          mismatches++;
        end
        if (rec_index != rec_end) begin
          $display("ERROR: slice %0d: %0d of %0d records", s, rec_index - int'(fields[5]), int'(fields[6]));
          mismatches++;
        end
        if (bins_decoded < want_bins || bins_decoded > want_bins + spare_bins) begin
          $display("ERROR: slice %0d: %0d bins, expected %0d", s, bins_decoded, want_bins);
          mismatches++;
        end
        if (!fields[0][15] && want_code == 0 && first_bin > start_limit) begin
          $display("ERROR: slice %0d: first bin %0d cycles after start, limit %0d", s, first_bin, start_limit);
          mismatches++;
        end
        if (mismatches != 0) failed++;
        total_bins += bins_decoded;
        total_cycles += cycles;
        $display("slice %0d engine %0d tag %06h type %0d dep %0d: %0d records, %0d bins, %0d cycles, %0d idle, code %0d%s",
                 s, e, fields[2][23:0], fields[0][14:13], fields[0][15], int'(fields[6]), bins_decoded, cycles,
                 bubbles, code, (mismatches != 0) ? "  FAIL" : "");
      end
    end
    $display("hevc_syntax_tb: %0d slices run, %0d failed, %0d protocol errors, %0d bins in %0d cycles",
             run, failed, protocol_errors, total_bins, total_cycles);
    $display("%0d passed, %0d failed", run - failed, failed);
    if (failed != 0 || protocol_errors != 0) begin
      $display("FAIL");
    end else begin
      $display("PASS");
    end
    $finish;
  end

endmodule
