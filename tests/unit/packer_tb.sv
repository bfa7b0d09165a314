`timescale 1ns / 1ps

module packer_tb;
  import cabac_pkg::*;

  localparam int TIMEOUT = 5000;

  logic clk = 1'b0;
  logic rst_n_q = 1'b0;

  always #0.625 clk = ~clk;

  logic         rec_valid;
  logic [31:0]  rec_data;
  logic         rec_room;
  logic [1:0]   pipe;
  logic         se_out_valid;
  logic         se_out_ready;
  logic [127:0] se_out_data;
  logic         se_out_first;
  logic         se_out_last;
  logic [1:0]   se_out_pipe;
  logic         status_done;
  logic         status_error;
  logic [3:0]   status_error_code;
  logic         holding;

  se_packer u_dut (
    .gclk(clk),
    .rst_n_q(rst_n_q),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_room(rec_room),
    .pipe(pipe),
    .end_wait(1'b0),
    .se_out_valid(se_out_valid),
    .se_out_ready(se_out_ready),
    .se_out_data(se_out_data),
    .se_out_first(se_out_first),
    .se_out_last(se_out_last),
    .se_out_pipe(se_out_pipe),
    .status_done(status_done),
    .status_error(status_error),
    .status_error_code(status_error_code),
    .holding(holding)
  );

  // expected beats: {pipe, last, first, data}
  logic [131:0] expected [$];
  logic [3:0]   expected_codes [$];
  logic [127:0] partial;
  int           partial_count;
  logic         partial_first;
  int           errors;
  int           beats_seen;
  int           done_seen;
  int           ready_percent;
  int           seed;

  task automatic expect_record(input logic [31:0] record);
    partial[32*partial_count +: 32] = record;
    if (partial_count == 0) begin
      partial_first = record[31:24] == REC_SLICE_START;
    end
    partial_count = partial_count + 1;
    if (partial_count == 4 || record[31:24] == REC_SLICE_END) begin
      expected.push_back({pipe, record[31:24] == REC_SLICE_END, partial_first, partial});
      partial = 128'd0;
      partial_count = 0;
    end
    if (record[31:24] == REC_SLICE_END) begin
      expected_codes.push_back(record[23:20]);
    end
  endtask

  // output side
  always @(posedge clk) begin
    if (rst_n_q) begin
      if (se_out_valid && se_out_ready) begin
        if (expected.size() == 0) begin
          $error("beat with nothing expected");
          errors <= errors + 1;
        end
        else begin
          if ({se_out_pipe, se_out_last, se_out_first, se_out_data} != expected[0]) begin
            $error("beat %0d: %h, expected %h", beats_seen, {se_out_pipe, se_out_last, se_out_first, se_out_data}, expected[0]);
            errors <= errors + 1;
          end
          void'(expected.pop_front());
        end
        beats_seen <= beats_seen + 1;
      end
      if (status_done) begin
        if (expected_codes.size() == 0) begin
          $error("done with no slice expected");
          errors <= errors + 1;
        end
        else begin
          if (status_error != (expected_codes[0] != 4'd0) || (status_error && status_error_code != expected_codes[0])) begin
            $error("slice %0d: error %0d code %0d, expected code %0d", done_seen, status_error, status_error_code, expected_codes[0]);
            errors <= errors + 1;
          end
          void'(expected_codes.pop_front());
        end
        done_seen <= done_seen + 1;
      end
    end
  end

  always @(negedge clk) begin
    se_out_ready <= $urandom_range(99) < ready_percent;
  end

  // the HEVC unit can still deliver six records after room drops
  int in_flight;
  int late;

  task automatic send(input logic [31:0] record);
    while (!rec_room && in_flight >= late) begin
      rec_valid = 1'b0;
      @(negedge clk);
      if (rec_room) begin
        in_flight = 0;
      end
    end
    if (!rec_room) begin
      in_flight = in_flight + 1;
    end
    else begin
      in_flight = 0;
    end
    rec_valid = 1'b1;
    rec_data = record;
    expect_record(record);
    @(negedge clk);
    rec_valid = 1'b0;
    if ($urandom_range(99) < 30) begin
      repeat ($urandom_range(3)) @(negedge clk);
    end
  endtask

  int slices;
  int wait_cycles;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("slices=%d", slices)) begin
      slices = 200;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 60;
    end
    if (!$value$plusargs("late=%d", late)) begin
      late = 6;
    end
    void'($urandom(seed));
    errors = 0;
    beats_seen = 0;
    done_seen = 0;
    partial = 128'd0;
    partial_count = 0;
    partial_first = 1'b0;
    in_flight = 0;
    rec_valid = 1'b0;
    rec_data = 32'd0;
    pipe = 2'd0;
    repeat (4) @(negedge clk);
    rst_n_q = 1'b1;
    @(negedge clk);

    for (int s = 0; s < slices; s++) begin
      pipe = 2'($urandom_range(3));
      send({REC_SLICE_START, 24'($urandom)});
      for (int r = 0; r < int'($urandom_range(40)); r++) begin
        send({8'($urandom_range(8'h6c, 8'h03)), 24'($urandom)});
      end
      send({REC_SLICE_END, ($urandom_range(4) < 2) ? 4'($urandom_range(4, 1)) : 4'd0, 20'd0});
    end

    wait_cycles = 0;
    while ((expected.size() != 0 || expected_codes.size() != 0) && wait_cycles < TIMEOUT) begin
      @(negedge clk);
      wait_cycles = wait_cycles + 1;
    end
    repeat (4) @(negedge clk);
    if (expected.size() != 0 || done_seen != slices) begin
      $error("%0d beats still expected, %0d of %0d slices done", expected.size(), done_seen, slices);
      errors = errors + 1;
    end
    if (holding) begin
      $error("packer still holding beats");
      errors = errors + 1;
    end
    $display("packer_tb: %0d slices, %0d beats checked, %0d errors", slices, beats_seen, errors);
    if (errors == 0) begin
      $display("PASS");
    end
    else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
