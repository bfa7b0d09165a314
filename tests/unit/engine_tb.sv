`timescale 1ns / 1ps

module engine_tb;
  import cabac_pkg::*;

  localparam int MAX_SLICES = 256;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_RECORDS = 65536;
  localparam int TIMEOUT = 200000;

  logic clk = 1'b0;

  always #0.625 clk = ~clk;

  logic [31:0]  meta [5];
  logic [127:0] table_words [256];
  logic [479:0] slices [MAX_SLICES];
  logic [129:0] beats [MAX_BEATS];
  logic [31:0]  records [MAX_RECORDS];
  logic [3:0]   codes [MAX_SLICES];
  string        folder;
  int           seed;
  int           ready_percent;

  logic         rst_n;
  logic         clk_en;
  logic         desc_valid;
  logic         desc_ready;
  logic [31:0]  desc_data;
  logic         desc_last;
  logic         bs_in_valid;
  logic [127:0] bs_in_data;
  logic         bs_in_first;
  logic         bs_in_last;
  logic         bs_in_room;
  logic         se_out_valid;
  logic         se_out_ready;
  logic [127:0] se_out_data;
  logic         se_out_first;
  logic         se_out_last;
  logic [1:0]   se_out_pipe;
  logic         status_busy;
  logic         status_done;
  logic         status_error;
  logic [3:0]   status_error_code;
  logic [1:0]   status_bins;
  logic         status_clk_running;
  logic [7:0]   scan_out;

  cabac_engine u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_en(clk_en),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_last(desc_last),
    .bs_in_valid(bs_in_valid),
    .bs_in_data(bs_in_data),
    .bs_in_first(bs_in_first),
    .bs_in_last(bs_in_last),
    .bs_in_room(bs_in_room),
    .se_out_valid(se_out_valid),
    .se_out_ready(se_out_ready),
    .se_out_data(se_out_data),
    .se_out_first(se_out_first),
    .se_out_last(se_out_last),
    .se_out_pipe(se_out_pipe),
    .status_busy(status_busy),
    .status_done(status_done),
    .status_error(status_error),
    .status_error_code(status_error_code),
    .status_bins(status_bins),
    .status_clk_running(status_clk_running),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // beats go in order while the engine reports room
  int beat_index;
  logic feeding;

  always @(posedge clk) begin
    if (!feeding) begin
      bs_in_valid <= 1'b0;
    end
    else if (bs_in_room && beat_index < int'(meta[1]) && $urandom_range(99) < 70) begin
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

  // output check against the records, packed four to a beat
  int record_index;
  int slice_out;
  int beats_seen;
  int done_seen;
  int errors;
  longint bin_total;
  logic [127:0] expected_data;
  logic         expected_first;
  logic         expected_last;
  int           expected_count;

  always_comb begin
    expected_data = 128'd0;
    expected_last = 1'b0;
    expected_count = 0;
    expected_first = records[record_index][31:24] == REC_SLICE_START;
    for (int r = 0; r < 4; r++) begin
      if (!expected_last) begin
        expected_data[32*r +: 32] = records[record_index + r];
        expected_count = expected_count + 1;
        expected_last = records[record_index + r][31:24] == REC_SLICE_END;
      end
    end
  end

  always @(negedge clk) begin
    se_out_ready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      bin_total <= bin_total + longint'(status_bins);
      if (se_out_valid && se_out_ready) begin
        if (se_out_data != expected_data || se_out_first != expected_first || se_out_last != expected_last
            || se_out_pipe != slices[slice_out][4:3]) begin
          $error("beat %0d: %h first %0d last %0d pipe %0d, expected %h first %0d last %0d pipe %0d", beats_seen,
                 se_out_data, se_out_first, se_out_last, se_out_pipe, expected_data, expected_first, expected_last,
                 slices[slice_out][4:3]);
          errors <= errors + 1;
        end
        beats_seen <= beats_seen + 1;
        if (expected_last) begin
          slice_out <= slice_out + 1;
        end
        record_index <= record_index + expected_count;
      end
      if (status_done) begin
        if (status_error != (codes[done_seen] != 4'd0) || (status_error && status_error_code != codes[done_seen])) begin
          $error("slice %0d ended with error %0d code %0d, expected code %0d", done_seen, status_error,
                 status_error_code, codes[done_seen]);
          errors <= errors + 1;
        end
        done_seen <= done_seen + 1;
      end
    end
  end

  // descriptor bus
  task automatic send_word(input logic [31:0] word, input logic last_word);
    desc_valid = 1'b1;
    desc_data = word;
    desc_last = last_word;
    @(posedge clk);
    while (!desc_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  int gated_edges;
  int wait_cycles;

  always @(posedge u_dut.gclk) begin
    gated_edges <= gated_edges + 1;
  end

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/unit_engine";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 70;
    end
    void'($urandom(seed));
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/table.hex"}, table_words);
    $readmemh({folder, "/slices.hex"}, slices);
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/records.hex"}, records);
    $readmemh({folder, "/codes.hex"}, codes);
    errors = 0;
    beats_seen = 0;
    done_seen = 0;
    record_index = 0;
    slice_out = 0;
    bin_total = 0;
    beat_index = 0;
    feeding = 1'b0;
    gated_edges = 0;
    rst_n = 1'b0;
    clk_en = 1'b0;
    desc_valid = 1'b0;
    desc_data = 32'd0;
    desc_last = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    if (status_clk_running || status_busy) begin
      $error("clock running or busy after reset with clk_en low");
      errors = errors + 1;
    end
    clk_en = 1'b1;
    repeat (4) @(negedge clk);
    if (!status_clk_running) begin
      $error("clock not running four cycles after clk_en");
      errors = errors + 1;
    end

    // init table by broadcast writes
    for (int a = 0; a < 256; a++) begin
      send_word({OP_INIT_WRITE, 20'd0, 8'(a)}, 1'b0);
      for (int w = 0; w < 4; w++) begin
        send_word(table_words[a][32*w +: 32], w == 3);
      end
    end

    feeding = 1'b1;
    for (int s = 0; s < int'(meta[0]); s++) begin
      send_word({OP_SLICE, 28'd0}, 1'b0);
      for (int w = 0; w < 11; w++) begin
        send_word(slices[s][32*w +: 32], w == 10);
      end
    end

    wait_cycles = 0;
    while (done_seen < int'(meta[0]) && wait_cycles < TIMEOUT) begin
      @(negedge clk);
      wait_cycles = wait_cycles + 1;
    end
    if (done_seen < int'(meta[0])) begin
      $error("%0d of %0d slices done", done_seen, meta[0]);
      errors = errors + 1;
    end
    repeat (8) @(negedge clk);
    if (status_busy) begin
      $error("busy after the last slice");
      errors = errors + 1;
    end
    if (bin_total != longint'(meta[4])) begin
      $error("%0d bins counted, expected %0d", bin_total, meta[4]);
      errors = errors + 1;
    end
    if (u_dut.u_syntax.mismatches != 0) begin
      $error("%0d bin mismatches", u_dut.u_syntax.mismatches);
      errors = errors + 1;
    end

    // idle: the gated clock stops once clk_en drops
    clk_en = 1'b0;
    repeat (6) @(negedge clk);
    gated_edges = 0;
    repeat (20) @(negedge clk);
    if (gated_edges != 0 || status_clk_running) begin
      $error("gated clock still running when idle: %0d edges", gated_edges);
      errors = errors + 1;
    end

    $display("engine_tb: %0d slices, %0d beats checked, %0d bins, %0d errors", done_seen, beats_seen, bin_total, errors);
    if (errors == 0) begin
      $display("PASS");
    end
    else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
