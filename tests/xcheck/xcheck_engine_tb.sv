`timescale 1ns/1ps

module xcheck_engine_tb;

  localparam real CLK_PERIOD_NS = 1.25;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic         desc_ready;
  logic         bs_in_room;
  logic         se_out_valid;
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

  // idle inputs, as the top drives them with no slice queued
  cabac_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_en(1'b0),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data(32'd0),
    .desc_last(1'b0),
    .bs_in_valid(1'b0),
    .bs_in_data(128'd0),
    .bs_in_first(1'b0),
    .bs_in_last(1'b0),
    .bs_in_room(bs_in_room),
    .se_out_valid(se_out_valid),
    .se_out_ready(1'b1),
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

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  // control outputs
  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_count = 0;
  int unknown_cycles [string];
  realtime first_unknown [string];

  task automatic expect_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = $realtime;
        $error("%s is %b at %0.3f ns", name, value, $realtime);
      end
      unknown_cycles[name]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      expect_known("desc_ready", desc_ready);
      expect_known("bs_in_room", bs_in_room);
      expect_known("se_out_valid", se_out_valid);
      expect_known("se_out_first", se_out_first);
      expect_known("se_out_last", se_out_last);
      expect_known("se_out_pipe", se_out_pipe);
      expect_known("status_busy", status_busy);
      expect_known("status_done", status_done);
      expect_known("status_error", status_error);
      expect_known("status_error_code", status_error_code);
      expect_known("status_bins", status_bins);
      expect_known("status_clk_running", status_clk_running);
    end
  end

  // reset and idle
  int reset_cycles = 4;
  int idle_cycles = 300;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    $display("rst_n held for %0d clk cycles", reset_cycles);

    repeat (reset_cycles) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    checking = 1'b1;

    repeat (idle_cycles) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    foreach (unknown_cycles[name]) begin
      $display("%s unknown in %0d of %0d cycles, first at %0.3f ns", name, unknown_cycles[name], checked_cycles,
               first_unknown[name]);
    end
    $display("%0d clk cycles checked, %0d unknown control outputs", checked_cycles, unknown_count);
    if (unknown_count != 0) begin
      $fatal(1, "XCHECK FAIL: %0d unknown control outputs", unknown_count);
    end
    $display("XCHECK PASS: cabac_engine");
    $finish;
  end

  initial begin
    #(100_000 * CLK_PERIOD_NS);
    $fatal(1, "XCHECK FAIL: time-out");
  end

endmodule
