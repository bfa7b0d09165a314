`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_params.svh"

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [ENABLES-1:0] sram_enable;

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] expected [CYCLES];

  `include "scan_dut.svh"
  `include "scan_peek.svh"

  always #(SHIFT_PERIOD_NS / 2) shift_clk = ~shift_clk;

  // sram enables
  bit shifting = 1'b0;
  int enable_errors = 0;

  always @(sram_enable or shifting) begin
    if (shifting && sram_enable !== '0) begin
      enable_errors++;
      if (enable_errors <= 10) begin
        $error("SRAM enable %b during shift at %0.1f ns", sram_enable, $realtime);
      end
    end
  end

  // shift
  string vectors;
  int errors [CHAINS];
  int compared [CHAINS];
  logic [CHAINS-1:0] observed;
  logic peek_expected [PEEKS];
  int peek_errors = 0;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR");
    end
    $readmemb({vectors, "/stimulus.mem"}, stimulus);
    $readmemb({vectors, "/expected.mem"}, expected);
    $readmemb({vectors, "/peek.mem"}, peek_expected);
    if ($isunknown(stimulus[CYCLES-1]) || $isunknown(expected[CYCLES-1]) || $isunknown(peek_expected[PEEKS-1])) begin
      $fatal(1, "vectors in %s are short", vectors);
    end

    #1 shifting = 1'b1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // sample late in the low phase, once the lockup latches are open
      @(negedge shift_clk);
      #(SHIFT_PERIOD_NS / 4);
      observed = scan_out;
      if (cycle == PEEK_CYCLE) begin
        for (int index = 0; index < PEEKS; index++) begin
          if (peeked[index] !== peek_expected[index]) begin
            peek_errors++;
            if (peek_errors <= 10) begin
              $error("flop %0d of peeks.txt: QN %b, expected %b", index, peeked[index], peek_expected[index]);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expected[cycle][chain] !== 1'bx) begin
          compared[chain]++;
          if (observed[chain] !== expected[cycle][chain]) begin
            errors[chain]++;
            if (errors[chain] <= 5) begin
              $error("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, observed[chain],
                     expected[cycle][chain]);
            end
          end
        end
      end
      scan_in = stimulus[cycle];
    end
    shifting = 1'b0;

    begin
      int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, LENGTHS[chain], compared[chain],
                 errors[chain]);
        if (errors[chain] != 0 || compared[chain] == 0) failed++;
      end
      $display("SRAM enables: %0d pins, %0d events with an enable not 0", ENABLES, enable_errors);
      $display("flop contents at cycle %0d: %0d flops, %0d wrong", PEEK_CYCLE, PEEKS, peek_errors);
      if (failed != 0 || enable_errors != 0 || peek_errors != 0) begin
        $fatal(1, "SCAN SHIFT FAIL: %0d chains wrong, %0d SRAM enable events, %0d flops wrong", failed, enable_errors,
               peek_errors);
      end
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    end
    $finish;
  end

  initial begin
    #((CYCLES + 100) * SHIFT_PERIOD_NS);
    $fatal(1, "SCAN SHIFT FAIL: time-out");
  end

endmodule
