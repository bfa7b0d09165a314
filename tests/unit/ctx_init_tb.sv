`timescale 1ns / 1ps

module ctx_init_tb;

  localparam int MAX_JOBS = 256;
  localparam int WORDS = 40;

  logic clk = 1'b0;
  logic rst_n_q = 1'b0;

  always #0.625 clk = ~clk;

  logic [31:0]  meta [1];
  logic [127:0] table_words [256];
  logic [31:0]  jobs [MAX_JOBS];
  logic [55:0]  expected [MAX_JOBS * WORDS];
  string        folder;

  logic         table_write_valid;
  logic [7:0]   table_write_addr;
  logic [127:0] table_write_data;
  logic         table_write_ready;
  logic         set_req;
  logic         set_hevc;
  logic [6:0]   set_qp;
  logic [1:0]   set_slice_type;
  logic [1:0]   set_init_idc;
  logic         set_bank;
  logic         set_done;
  logic         fresh_req;
  logic         fresh_hevc;
  logic [6:0]   fresh_qp;
  logic [1:0]   fresh_slice_type;
  logic [1:0]   fresh_init_idc;
  logic         fresh_done;
  logic         init_wr_valid;
  logic         init_wr_array;
  logic         init_wr_bank;
  logic [5:0]   init_wr_word;
  logic [55:0]  init_wr_data;
  logic         active;

  ctx_init u_dut (
    .gclk(clk),
    .rst_n_q(rst_n_q),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .table_write_valid(table_write_valid),
    .table_write_addr(table_write_addr),
    .table_write_data(table_write_data),
    .table_write_ready(table_write_ready),
    .set_req(set_req),
    .set_hevc(set_hevc),
    .set_qp(set_qp),
    .set_slice_type(set_slice_type),
    .set_init_idc(set_init_idc),
    .set_bank(set_bank),
    .set_done(set_done),
    .fresh_req(fresh_req),
    .fresh_hevc(fresh_hevc),
    .fresh_qp(fresh_qp),
    .fresh_slice_type(fresh_slice_type),
    .fresh_init_idc(fresh_init_idc),
    .fresh_done(fresh_done),
    .init_wr_valid(init_wr_valid),
    .init_wr_array(init_wr_array),
    .init_wr_bank(init_wr_bank),
    .init_wr_word(init_wr_word),
    .init_wr_data(init_wr_data),
    .active(active)
  );

  // output check: bank words belong to the set job, array words to the fresh job
  int set_job;
  int fresh_job;
  int set_words;
  int fresh_words;
  int errors;
  int checked;
  logic set_running;
  logic fresh_running;
  logic set_finished;

  function automatic int words_of(input int job);
    return jobs[job][7] ? 20 : 40;
  endfunction

  always @(posedge clk) begin
    if (set_done) begin
      set_finished <= 1'b1;
    end
    if (rst_n_q && init_wr_valid) begin
      if (init_wr_array) begin
        if (!fresh_running) begin
          $error("array word %0d with no fresh job", init_wr_word);
          errors <= errors + 1;
        end
        else if (init_wr_data != expected[fresh_job * WORDS + int'(init_wr_word)]) begin
          $error("fresh job %0d word %0d: %h, expected %h", fresh_job, init_wr_word, init_wr_data,
                 expected[fresh_job * WORDS + int'(init_wr_word)]);
          errors <= errors + 1;
        end
        fresh_words <= fresh_words + 1;
      end
      else begin
        if (!set_running) begin
          $error("bank word %0d with no set job", init_wr_word);
          errors <= errors + 1;
        end
        else if (init_wr_data != expected[set_job * WORDS + int'(init_wr_word)] || init_wr_bank != jobs[set_job][12]) begin
          $error("set job %0d word %0d bank %0d: %h, expected %h", set_job, init_wr_word, init_wr_bank, init_wr_data,
                 expected[set_job * WORDS + int'(init_wr_word)]);
          errors <= errors + 1;
        end
        set_words <= set_words + 1;
      end
      checked <= checked + 1;
    end
  end

  task automatic finish_set();
    while (!set_finished) begin
      @(negedge clk);
    end
    if (set_words != words_of(set_job)) begin
      $error("set job %0d wrote %0d words", set_job, set_words);
      errors = errors + 1;
    end
    set_running = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/unit_ctx_init";
    end
    $readmemh({folder, "/meta.hex"}, meta);
    $readmemh({folder, "/table.hex"}, table_words);
    $readmemh({folder, "/jobs.hex"}, jobs);
    $readmemh({folder, "/expected.hex"}, expected);
    errors = 0;
    checked = 0;
    set_running = 1'b0;
    fresh_running = 1'b0;
    set_finished = 1'b0;
    set_job = 0;
    fresh_job = 0;
    set_words = 0;
    fresh_words = 0;
    table_write_valid = 1'b0;
    table_write_addr = 8'd0;
    table_write_data = 128'd0;
    set_req = 1'b0;
    set_hevc = 1'b0;
    set_qp = 7'd0;
    set_slice_type = 2'd0;
    set_init_idc = 2'd0;
    set_bank = 1'b0;
    fresh_req = 1'b0;
    fresh_hevc = 1'b0;
    fresh_qp = 7'd0;
    fresh_slice_type = 2'd0;
    fresh_init_idc = 2'd0;
    repeat (4) @(negedge clk);
    rst_n_q = 1'b1;
    @(negedge clk);

    // table load, one word per handshake
    for (int a = 0; a < 256; a++) begin
      table_write_valid = 1'b1;
      table_write_addr = 8'(a);
      table_write_data = table_words[a];
      @(posedge clk);
      while (!table_write_ready) begin
        @(posedge clk);
      end
      @(negedge clk);
    end
    table_write_valid = 1'b0;

    for (int j = 0; j < int'(meta[0]); j++) begin
      if (!jobs[j][24]) begin
        if (set_running) begin
          finish_set();
        end
        repeat (int'(jobs[j][23:16])) @(negedge clk);
        set_job = j;
        set_words = 0;
        set_finished = 1'b0;
        set_running = 1'b1;
        set_hevc = jobs[j][7];
        set_qp = jobs[j][6:0];
        set_slice_type = jobs[j][9:8];
        set_init_idc = jobs[j][11:10];
        set_bank = jobs[j][12];
        set_req = 1'b1;
        @(negedge clk);
        set_req = 1'b0;
      end
      else begin
        repeat (int'(jobs[j][23:16])) @(negedge clk);
        fresh_job = j;
        fresh_words = 0;
        fresh_running = 1'b1;
        fresh_hevc = jobs[j][7];
        fresh_qp = jobs[j][6:0];
        fresh_slice_type = jobs[j][9:8];
        fresh_init_idc = jobs[j][11:10];
        fresh_req = 1'b1;
        @(negedge clk);
        fresh_req = 1'b0;
        while (!fresh_done) begin
          @(negedge clk);
        end
        @(negedge clk);
        if (fresh_words != words_of(fresh_job)) begin
          $error("fresh job %0d wrote %0d words", fresh_job, fresh_words);
          errors = errors + 1;
        end
        fresh_running = 1'b0;
      end
    end
    if (set_running) begin
      finish_set();
    end
    repeat (8) @(negedge clk);
    if (active) begin
      $error("unit still active after the last job");
      errors = errors + 1;
    end
    if (checked == 0) begin
      $error("no word was checked");
      errors = errors + 1;
    end
    $display("ctx_init_tb: %0d jobs, %0d words checked, %0d errors", meta[0], checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end
    else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
