`timescale 1ns / 1ps

module power_window;

  import bench_pkg::*;

  localparam int ENGINES = 6;
  localparam int IN_BITS = 178;
  localparam int OUT_BITS = 153;

  cabac_tb bench ();

  // engine ports at the top netlist, where every engine is its RTL
  logic [ENGINES-1:0] engine_clk;
  logic [IN_BITS-1:0] engine_in [ENGINES];
  logic [OUT_BITS-1:0] engine_out [ENGINES];

  assign engine_clk[0] = bench.dut.\g_engine[0].u_engine .clk;
  assign engine_in[0] = {
    bench.dut.\g_engine[0].u_engine .rst_n, bench.dut.\g_engine[0].u_engine .clk_en,
    bench.dut.\g_engine[0].u_engine .desc_valid, bench.dut.\g_engine[0].u_engine .desc_data,
    bench.dut.\g_engine[0].u_engine .desc_last, bench.dut.\g_engine[0].u_engine .bs_in_valid,
    bench.dut.\g_engine[0].u_engine .bs_in_data, bench.dut.\g_engine[0].u_engine .bs_in_first,
    bench.dut.\g_engine[0].u_engine .bs_in_last, bench.dut.\g_engine[0].u_engine .se_out_ready,
    bench.dut.\g_engine[0].u_engine .test_mode, bench.dut.\g_engine[0].u_engine .scan_en,
    bench.dut.\g_engine[0].u_engine .scan_in};
  assign engine_out[0] = {
    bench.dut.\g_engine[0].u_engine .desc_ready, bench.dut.\g_engine[0].u_engine .bs_in_room,
    bench.dut.\g_engine[0].u_engine .se_out_valid, bench.dut.\g_engine[0].u_engine .se_out_data,
    bench.dut.\g_engine[0].u_engine .se_out_first, bench.dut.\g_engine[0].u_engine .se_out_last,
    bench.dut.\g_engine[0].u_engine .se_out_pipe, bench.dut.\g_engine[0].u_engine .status_busy,
    bench.dut.\g_engine[0].u_engine .status_done, bench.dut.\g_engine[0].u_engine .status_error,
    bench.dut.\g_engine[0].u_engine .status_error_code, bench.dut.\g_engine[0].u_engine .status_bins,
    bench.dut.\g_engine[0].u_engine .status_clk_running, bench.dut.\g_engine[0].u_engine .scan_out};

  assign engine_clk[1] = bench.dut.\g_engine[1].u_engine .clk;
  assign engine_in[1] = {
    bench.dut.\g_engine[1].u_engine .rst_n, bench.dut.\g_engine[1].u_engine .clk_en,
    bench.dut.\g_engine[1].u_engine .desc_valid, bench.dut.\g_engine[1].u_engine .desc_data,
    bench.dut.\g_engine[1].u_engine .desc_last, bench.dut.\g_engine[1].u_engine .bs_in_valid,
    bench.dut.\g_engine[1].u_engine .bs_in_data, bench.dut.\g_engine[1].u_engine .bs_in_first,
    bench.dut.\g_engine[1].u_engine .bs_in_last, bench.dut.\g_engine[1].u_engine .se_out_ready,
    bench.dut.\g_engine[1].u_engine .test_mode, bench.dut.\g_engine[1].u_engine .scan_en,
    bench.dut.\g_engine[1].u_engine .scan_in};
  assign engine_out[1] = {
    bench.dut.\g_engine[1].u_engine .desc_ready, bench.dut.\g_engine[1].u_engine .bs_in_room,
    bench.dut.\g_engine[1].u_engine .se_out_valid, bench.dut.\g_engine[1].u_engine .se_out_data,
    bench.dut.\g_engine[1].u_engine .se_out_first, bench.dut.\g_engine[1].u_engine .se_out_last,
    bench.dut.\g_engine[1].u_engine .se_out_pipe, bench.dut.\g_engine[1].u_engine .status_busy,
    bench.dut.\g_engine[1].u_engine .status_done, bench.dut.\g_engine[1].u_engine .status_error,
    bench.dut.\g_engine[1].u_engine .status_error_code, bench.dut.\g_engine[1].u_engine .status_bins,
    bench.dut.\g_engine[1].u_engine .status_clk_running, bench.dut.\g_engine[1].u_engine .scan_out};

  assign engine_clk[2] = bench.dut.\g_engine[2].u_engine .clk;
  assign engine_in[2] = {
    bench.dut.\g_engine[2].u_engine .rst_n, bench.dut.\g_engine[2].u_engine .clk_en,
    bench.dut.\g_engine[2].u_engine .desc_valid, bench.dut.\g_engine[2].u_engine .desc_data,
    bench.dut.\g_engine[2].u_engine .desc_last, bench.dut.\g_engine[2].u_engine .bs_in_valid,
    bench.dut.\g_engine[2].u_engine .bs_in_data, bench.dut.\g_engine[2].u_engine .bs_in_first,
    bench.dut.\g_engine[2].u_engine .bs_in_last, bench.dut.\g_engine[2].u_engine .se_out_ready,
    bench.dut.\g_engine[2].u_engine .test_mode, bench.dut.\g_engine[2].u_engine .scan_en,
    bench.dut.\g_engine[2].u_engine .scan_in};
  assign engine_out[2] = {
    bench.dut.\g_engine[2].u_engine .desc_ready, bench.dut.\g_engine[2].u_engine .bs_in_room,
    bench.dut.\g_engine[2].u_engine .se_out_valid, bench.dut.\g_engine[2].u_engine .se_out_data,
    bench.dut.\g_engine[2].u_engine .se_out_first, bench.dut.\g_engine[2].u_engine .se_out_last,
    bench.dut.\g_engine[2].u_engine .se_out_pipe, bench.dut.\g_engine[2].u_engine .status_busy,
    bench.dut.\g_engine[2].u_engine .status_done, bench.dut.\g_engine[2].u_engine .status_error,
    bench.dut.\g_engine[2].u_engine .status_error_code, bench.dut.\g_engine[2].u_engine .status_bins,
    bench.dut.\g_engine[2].u_engine .status_clk_running, bench.dut.\g_engine[2].u_engine .scan_out};

  assign engine_clk[3] = bench.dut.\g_engine[3].u_engine .clk;
  assign engine_in[3] = {
    bench.dut.\g_engine[3].u_engine .rst_n, bench.dut.\g_engine[3].u_engine .clk_en,
    bench.dut.\g_engine[3].u_engine .desc_valid, bench.dut.\g_engine[3].u_engine .desc_data,
    bench.dut.\g_engine[3].u_engine .desc_last, bench.dut.\g_engine[3].u_engine .bs_in_valid,
    bench.dut.\g_engine[3].u_engine .bs_in_data, bench.dut.\g_engine[3].u_engine .bs_in_first,
    bench.dut.\g_engine[3].u_engine .bs_in_last, bench.dut.\g_engine[3].u_engine .se_out_ready,
    bench.dut.\g_engine[3].u_engine .test_mode, bench.dut.\g_engine[3].u_engine .scan_en,
    bench.dut.\g_engine[3].u_engine .scan_in};
  assign engine_out[3] = {
    bench.dut.\g_engine[3].u_engine .desc_ready, bench.dut.\g_engine[3].u_engine .bs_in_room,
    bench.dut.\g_engine[3].u_engine .se_out_valid, bench.dut.\g_engine[3].u_engine .se_out_data,
    bench.dut.\g_engine[3].u_engine .se_out_first, bench.dut.\g_engine[3].u_engine .se_out_last,
    bench.dut.\g_engine[3].u_engine .se_out_pipe, bench.dut.\g_engine[3].u_engine .status_busy,
    bench.dut.\g_engine[3].u_engine .status_done, bench.dut.\g_engine[3].u_engine .status_error,
    bench.dut.\g_engine[3].u_engine .status_error_code, bench.dut.\g_engine[3].u_engine .status_bins,
    bench.dut.\g_engine[3].u_engine .status_clk_running, bench.dut.\g_engine[3].u_engine .scan_out};

  assign engine_clk[4] = bench.dut.\g_engine[4].u_engine .clk;
  assign engine_in[4] = {
    bench.dut.\g_engine[4].u_engine .rst_n, bench.dut.\g_engine[4].u_engine .clk_en,
    bench.dut.\g_engine[4].u_engine .desc_valid, bench.dut.\g_engine[4].u_engine .desc_data,
    bench.dut.\g_engine[4].u_engine .desc_last, bench.dut.\g_engine[4].u_engine .bs_in_valid,
    bench.dut.\g_engine[4].u_engine .bs_in_data, bench.dut.\g_engine[4].u_engine .bs_in_first,
    bench.dut.\g_engine[4].u_engine .bs_in_last, bench.dut.\g_engine[4].u_engine .se_out_ready,
    bench.dut.\g_engine[4].u_engine .test_mode, bench.dut.\g_engine[4].u_engine .scan_en,
    bench.dut.\g_engine[4].u_engine .scan_in};
  assign engine_out[4] = {
    bench.dut.\g_engine[4].u_engine .desc_ready, bench.dut.\g_engine[4].u_engine .bs_in_room,
    bench.dut.\g_engine[4].u_engine .se_out_valid, bench.dut.\g_engine[4].u_engine .se_out_data,
    bench.dut.\g_engine[4].u_engine .se_out_first, bench.dut.\g_engine[4].u_engine .se_out_last,
    bench.dut.\g_engine[4].u_engine .se_out_pipe, bench.dut.\g_engine[4].u_engine .status_busy,
    bench.dut.\g_engine[4].u_engine .status_done, bench.dut.\g_engine[4].u_engine .status_error,
    bench.dut.\g_engine[4].u_engine .status_error_code, bench.dut.\g_engine[4].u_engine .status_bins,
    bench.dut.\g_engine[4].u_engine .status_clk_running, bench.dut.\g_engine[4].u_engine .scan_out};

  assign engine_clk[5] = bench.dut.\g_engine[5].u_engine .clk;
  assign engine_in[5] = {
    bench.dut.\g_engine[5].u_engine .rst_n, bench.dut.\g_engine[5].u_engine .clk_en,
    bench.dut.\g_engine[5].u_engine .desc_valid, bench.dut.\g_engine[5].u_engine .desc_data,
    bench.dut.\g_engine[5].u_engine .desc_last, bench.dut.\g_engine[5].u_engine .bs_in_valid,
    bench.dut.\g_engine[5].u_engine .bs_in_data, bench.dut.\g_engine[5].u_engine .bs_in_first,
    bench.dut.\g_engine[5].u_engine .bs_in_last, bench.dut.\g_engine[5].u_engine .se_out_ready,
    bench.dut.\g_engine[5].u_engine .test_mode, bench.dut.\g_engine[5].u_engine .scan_en,
    bench.dut.\g_engine[5].u_engine .scan_in};
  assign engine_out[5] = {
    bench.dut.\g_engine[5].u_engine .desc_ready, bench.dut.\g_engine[5].u_engine .bs_in_room,
    bench.dut.\g_engine[5].u_engine .se_out_valid, bench.dut.\g_engine[5].u_engine .se_out_data,
    bench.dut.\g_engine[5].u_engine .se_out_first, bench.dut.\g_engine[5].u_engine .se_out_last,
    bench.dut.\g_engine[5].u_engine .se_out_pipe, bench.dut.\g_engine[5].u_engine .status_busy,
    bench.dut.\g_engine[5].u_engine .status_done, bench.dut.\g_engine[5].u_engine .status_error,
    bench.dut.\g_engine[5].u_engine .status_error_code, bench.dut.\g_engine[5].u_engine .status_bins,
    bench.dut.\g_engine[5].u_engine .status_clk_running, bench.dut.\g_engine[5].u_engine .scan_out};

  // the engine netlist runs beside the engine that +shadow names, on the same clock pin and inputs,
  // so that one build gives every engine's activity and the top's without six flattened copies
  int shadow;
  logic shadow_clk;
  logic [IN_BITS-1:0] shadow_in;
  logic [OUT_BITS-1:0] shadow_out;
  logic [OUT_BITS-1:0] rtl_out;

  initial begin
    if (!$value$plusargs("shadow=%d", shadow) || shadow < 0 || shadow >= ENGINES) begin
      $fatal(1, "POWER WINDOW +shadow must name an engine from 0 to %0d", ENGINES - 1);
    end
  end

  assign shadow_clk = engine_clk[shadow];
  assign shadow_in = engine_in[shadow];
  assign rtl_out = engine_out[shadow];

  cabac_engine_gates shadow_engine (
    .clk(shadow_clk),
    .rst_n(shadow_in[177]),
    .clk_en(shadow_in[176]),
    .desc_valid(shadow_in[175]),
    .desc_data(shadow_in[174:143]),
    .desc_last(shadow_in[142]),
    .bs_in_valid(shadow_in[141]),
    .bs_in_data(shadow_in[140:13]),
    .bs_in_first(shadow_in[12]),
    .bs_in_last(shadow_in[11]),
    .se_out_ready(shadow_in[10]),
    .test_mode(shadow_in[9]),
    .scan_en(shadow_in[8]),
    .scan_in(shadow_in[7:0]),
    .desc_ready(shadow_out[152]),
    .bs_in_room(shadow_out[151]),
    .se_out_valid(shadow_out[150]),
    .se_out_data(shadow_out[149:22]),
    .se_out_first(shadow_out[21]),
    .se_out_last(shadow_out[20]),
    .se_out_pipe(shadow_out[19:18]),
    .status_busy(shadow_out[17]),
    .status_done(shadow_out[16]),
    .status_error(shadow_out[15]),
    .status_error_code(shadow_out[14:11]),
    .status_bins(shadow_out[10:9]),
    .status_clk_running(shadow_out[8]),
    .scan_out(shadow_out[7:0])
  );

  // the chain outputs differ by design, since the RTL ties them low
  int mismatches;
  bit counting;
  always @(negedge bench.clk) begin
    if (counting && shadow_out[OUT_BITS-1:8] !== rtl_out[OUT_BITS-1:8]) begin
      if (mismatches < 5) begin
        $display("POWER SHADOW engine %0d differs at %0t: netlist %h, RTL %h", shadow, $time, shadow_out, rtl_out);
      end
      mismatches++;
    end
  end

  string activity_file;
  int quiet_cycles;
  longint start_cycle;
  realtime start_ns;

  // the bench holds the DMA off through bring-up, which loads the init tables, and sets its
  // mode when the run proper starts, so the window opens there
  initial begin
    if (!$value$plusargs("activity=%s", activity_file)) begin
      $fatal(1, "POWER WINDOW no +activity file named");
    end
    if (!$value$plusargs("quiet_cycles=%d", quiet_cycles)) begin
      quiet_cycles = 3000;
    end
    wait (bench.dma_mode == DMA_OFF);
    wait (bench.dma_mode != DMA_OFF);
    @(posedge bench.clk);
    start_ns = $realtime;
    start_cycle = bench.cycle;
    counting = 1'b1;
    $dumpfile(activity_file);
    $dumpvars(0, bench.dut);

    // a run that queues slices ends its window at the last slice done, one that queues none
    // after a fixed count of cycles
    if (bench.job_total > 0) begin
      wait (bench.jobs_done == bench.job_total);
      @(posedge bench.clk);
    end
    else begin
      repeat (quiet_cycles) @(posedge bench.clk);
    end

    // the window ends the run, so the bench's closing checks are not made here
    $display("POWER WINDOW %0.3f %0.3f ns, %0d clk cycles, %0d of %0d slices done, engine %0d, %0d mismatches",
             start_ns, $realtime, bench.cycle - start_cycle, bench.jobs_done, bench.job_total, shadow, mismatches);
    $finish;
  end

endmodule
