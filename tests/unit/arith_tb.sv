`timescale 1ns / 1ps

module arith_tb;
  import cabac_pkg::*;

  localparam int MAX_SLICES = 256;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_REQUESTS = 262144;
  localparam int CONTEXTS = 320;
  localparam int TIMEOUT = 2000;

  logic clk = 1'b0;
  logic rst_n_q = 1'b0;

  always #0.625 clk = ~clk;

  // vectors
  logic [31:0]  meta [3];
  logic [255:0] slices [MAX_SLICES];
  logic [129:0] beats [MAX_BEATS];
  logic [31:0]  requests [MAX_REQUESTS];
  logic [6:0]   contexts [MAX_SLICES * CONTEXTS];
  string        folder;
  int           seed;
  int           beat_gap;
  int           request_gap;

  // reader
  logic         bs_in_valid;
  logic [127:0] bs_in_data;
  logic         bs_in_first;
  logic         bs_in_last;
  logic         bs_in_room;
  logic         start;
  logic [3:0]   start_offset;
  logic         flush;
  logic [31:0]  bits;
  logic [5:0]   bits_avail;
  logic         bits_end;
  logic [4:0]   bits_used;
  logic         reader_active;

  bitstream_reader u_reader (
    .gclk(clk),
    .rst_n_q(rst_n_q),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .bs_in_valid(bs_in_valid),
    .bs_in_data(bs_in_data),
    .bs_in_first(bs_in_first),
    .bs_in_last(bs_in_last),
    .bs_in_room(bs_in_room),
    .start(start),
    .start_offset(start_offset),
    .flush(flush),
    .bits(bits),
    .bits_avail(bits_avail),
    .bits_end(bits_end),
    .bits_used(bits_used),
    .active(reader_active),
    .input_open()
  );

  // decoder
  logic        clear;
  logic        req0_valid;
  logic [2:0]  req0_type;
  logic [8:0]  req0_arg;
  logic        req1_valid;
  logic [2:0]  req1_type;
  logic [8:0]  req1_arg;
  logic        bin_valid;
  logic [15:0] bin_value;
  logic [39:0] rd_word_select;
  logic [7:0]  rd_lane_select;
  logic [6:0]  rd_state;
  logic        ctx_we;
  logic [8:0]  ctx_widx;
  logic [6:0]  ctx_wstate;
  logic        trunc;
  logic        cur_valid;
  logic [1:0]  bins_q;

  arith_decoder u_arith (
    .gclk(clk),
    .rst_n_q(rst_n_q),
    .clear(clear),
    .req0_valid(req0_valid),
    .req0_type(req0_type),
    .req0_arg(req0_arg),
    .req1_valid(req1_valid),
    .req1_type(req1_type),
    .req1_arg(req1_arg),
    .bin_valid(bin_valid),
    .bin_value(bin_value),
    .rd_word_select(rd_word_select),
    .rd_lane_select(rd_lane_select),
    .rd_state(rd_state),
    .ctx_we(ctx_we),
    .ctx_widx(ctx_widx),
    .ctx_wstate(ctx_wstate),
    .bits(bits),
    .bits_avail(bits_avail),
    .bits_end(bits_end),
    .bits_used(bits_used),
    .trunc(trunc),
    .cur_valid(cur_valid),
    .bins_q(bins_q)
  );

  // context store, loaded through its word port
  logic        init_wr_valid;
  logic [5:0]  init_wr_word;
  logic [55:0] init_wr_data;
  logic        ctx_busy;
  logic        fresh_req;

  ctx_store u_ctx_store (
    .gclk(clk),
    .rst_n_q(rst_n_q),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .rd_word_select(rd_word_select),
    .rd_lane_select(rd_lane_select),
    .rd_state(rd_state),
    .ctx_we(ctx_we),
    .ctx_widx(ctx_widx),
    .ctx_wstate(ctx_wstate),
    .ctx_cmd_valid(1'b0),
    .ctx_cmd(3'd0),
    .ctx_busy(ctx_busy),
    .run_hevc(1'b0),
    .run_bank(1'b0),
    .init_wr_valid(init_wr_valid),
    .init_wr_array(1'b1),
    .init_wr_bank(1'b0),
    .init_wr_word(init_wr_word),
    .init_wr_data(init_wr_data),
    .fresh_req(fresh_req),
    .fresh_done(1'b0)
  );

  // beat source: in order, with random gaps, only while the reader has room
  int beat_index;

  always @(posedge clk) begin
    if (!rst_n_q) begin
      beat_index <= 0;
      bs_in_valid <= 1'b0;
    end
    else if (bs_in_room && beat_index < int'(meta[1]) && $urandom_range(99) >= beat_gap) begin
      bs_in_valid <= 1'b1;
      bs_in_data <= beats[beat_index][127:0];
      bs_in_last <= beats[beat_index][128];
      bs_in_first <= beats[beat_index][129];
      beat_index <= beat_index + 1;
    end
    else begin
      bs_in_valid <= 1'b0;
    end
  end

  // request driver
  int  slice_number;
  int  first_request;
  int  request_count;
  int  trunc_at;
  int  next_index;
  int  flight_index;
  logic flight;
  logic hold;
  int  errors;
  int  checked;
  int  idle_cycles;
  int  wait_cycles;
  int  slice_bins;
  logic running;

  function automatic logic [2:0] kind_of(input int index);
    return requests[index][30:28];
  endfunction

  function automatic logic [8:0] arg_of(input int index);
    return requests[index][24:16];
  endfunction

  function automatic logic [15:0] value_of(input int index);
    return requests[index][15:0];
  endfunction

  // the request after the one in flight goes on the side its bin selects; the other side
  // carries a decoy so that a wrong select shows up as a wrong bin later
  always_comb begin
    req0_valid = 1'b0;
    req0_type = REQ_REG;
    req0_arg = 9'd0;
    req1_valid = 1'b0;
    req1_type = REQ_BYP1;
    req1_arg = 9'd311;
    if (running && !hold) begin
      if (!flight) begin
        if (next_index < first_request + request_count) begin
          req0_valid = 1'b1;
          req0_type = kind_of(next_index);
          req0_arg = arg_of(next_index);
        end
      end
      else if (flight_index + 1 < first_request + request_count) begin
        if (kind_of(flight_index) == REQ_REG || kind_of(flight_index) == REQ_BYP1 || kind_of(flight_index) == REQ_TERM) begin
          if (value_of(flight_index)[0]) begin
            req1_valid = 1'b1;
            req1_type = kind_of(flight_index + 1);
            req1_arg = arg_of(flight_index + 1);
            req0_valid = 1'b1;
            req0_type = REQ_RAW;
            req0_arg = 9'd5;
          end
          else begin
            req0_valid = 1'b1;
            req0_type = kind_of(flight_index + 1);
            req0_arg = arg_of(flight_index + 1);
            req1_valid = 1'b1;
            req1_type = REQ_REG;
            req1_arg = 9'(flight_index % 313);
          end
        end
        else begin
          req0_valid = 1'b1;
          req0_type = kind_of(flight_index + 1);
          req0_arg = arg_of(flight_index + 1);
          req1_valid = 1'b1;
          req1_type = req0_type;
          req1_arg = req0_arg;
        end
      end
    end
  end

  always @(posedge clk) begin
    slice_bins <= slice_bins + int'(bins_q);
  end

  always @(posedge clk) begin
    if (!rst_n_q || !running) begin
      flight <= 1'b0;
      hold <= 1'b0;
    end
    else begin
      hold <= $urandom_range(99) < request_gap;
      if (cur_valid && !bin_valid && !trunc) begin
        wait_cycles <= wait_cycles + 1;
      end
      if (bin_valid) begin
        if (!flight) begin
          $error("bin with no request in flight");
          errors <= errors + 1;
        end
        else if (bin_value != value_of(flight_index)) begin
          $error("slice %0d request %0d kind %0d arg %0d: bin value %h, expected %h", slice_number,
                 flight_index - first_request, kind_of(flight_index), arg_of(flight_index), bin_value,
                 value_of(flight_index));
          errors <= errors + 1;
        end
        checked <= checked + 1;
        if (flight_index + 1 < first_request + request_count && !hold) begin
          flight_index <= flight_index + 1;
          next_index <= flight_index + 2;
        end
        else begin
          flight <= 1'b0;
          next_index <= flight_index + 1;
        end
      end
      else if (!flight && !cur_valid && req0_valid) begin
        flight <= 1'b1;
        flight_index <= next_index;
        next_index <= next_index + 1;
      end
      if (trunc && (trunc_at < 0 || flight_index != first_request + trunc_at)) begin
        $error("slice %0d: truncation at request %0d, expected %0d", slice_number, flight_index - first_request, trunc_at);
        errors <= errors + 1;
      end
    end
  end

  // loads one slice's contexts through the word port; the bench drives on the falling edge
  task automatic load_contexts(input int base);
    for (int w = 0; w < 40; w++) begin
      init_wr_valid = 1'b1;
      init_wr_word = 6'(w);
      for (int l = 0; l < 8; l++) begin
        init_wr_data[7*l +: 7] = contexts[base + 8 * w + l];
      end
      @(negedge clk);
    end
    init_wr_valid = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/unit_arith";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("beat_gap=%d", beat_gap)) begin
      beat_gap = 30;
    end
    if (!$value$plusargs("request_gap=%d", request_gap)) begin
      request_gap = 5;
    end
    void'($urandom(seed));
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/slices.hex"}, slices);
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/requests.hex"}, requests);
    $readmemh({folder, "/contexts.hex"}, contexts);

    errors = 0;
    checked = 0;
    wait_cycles = 0;
    running = 1'b0;
    start = 1'b0;
    start_offset = 4'd0;
    flush = 1'b0;
    clear = 1'b0;
    init_wr_valid = 1'b0;
    init_wr_word = 6'd0;
    init_wr_data = 56'd0;
    first_request = 0;
    request_count = 0;
    trunc_at = -1;
    next_index = 0;
    flight_index = 0;
    slice_number = 0;
    repeat (4) @(negedge clk);
    rst_n_q = 1'b1;
    @(negedge clk);

    for (int s = 0; s < int'(meta[0]); s++) begin
      load_contexts(int'(slices[s][223:192]));
      slice_number = s;
      first_request = int'(slices[s][95:64]);
      request_count = int'(slices[s][127:96]);
      trunc_at = (slices[s][191:160] == 32'hffffffff) ? -1 : int'(slices[s][191:160]);
      next_index = first_request;
      start = 1'b1;
      clear = 1'b1;
      start_offset = slices[s][131:128];
      slice_bins <= 0;
      @(negedge clk);
      start = 1'b0;
      clear = 1'b0;
      running = 1'b1;

      idle_cycles = 0;
      while (idle_cycles < TIMEOUT) begin
        @(negedge clk);
        if (bin_valid) begin
          idle_cycles = 0;
        end
        else begin
          idle_cycles = idle_cycles + 1;
        end
        if (trunc_at >= 0 && trunc) begin
          break;
        end
        if (!flight && next_index >= first_request + request_count && !cur_valid) begin
          break;
        end
      end
      if (idle_cycles >= TIMEOUT) begin
        $error("slice %0d: no progress at request %0d", s, next_index - first_request);
        errors = errors + 1;
      end
      if (trunc_at >= 0 && !trunc) begin
        $error("slice %0d: no truncation", s);
        errors = errors + 1;
      end
      running = 1'b0;
      repeat (2) @(negedge clk);
      if (slice_bins != int'(slices[s][255:232])) begin
        $error("slice %0d: %0d bins counted, expected %0d", s, slice_bins, slices[s][255:232]);
        errors = errors + 1;
      end
      if (slices[s][224]) begin
        flush = 1'b1;
        clear = 1'b1;
        @(negedge clk);
        flush = 1'b0;
        clear = 1'b0;
      end
      @(negedge clk);
    end

    if (checked == 0) begin
      $error("no bin was checked");
      errors = errors + 1;
    end
    $display("arith_tb: %0d slices, %0d requests checked, %0d cycles waiting for bits, %0d errors", meta[0], checked,
             wait_cycles, errors);
    if (errors == 0) begin
      $display("PASS");
    end
    else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
