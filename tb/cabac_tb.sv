`timescale 1ns / 1ps

module cabac_tb;
  import cabac_pkg::*;
  import bench_pkg::*;

  // slice table fields
  localparam int F_DESC0 = 0;
  localparam int F_DESC1 = 1;
  localparam int F_DESC2 = 2;
  localparam int F_FIRST_BEAT = 3;
  localparam int F_BEAT_COUNT = 4;
  localparam int F_FIRST_RECORD = 5;
  localparam int F_RECORD_COUNT = 6;
  localparam int F_BINS = 7;

  // bit 31 of the bins field marks a slice cut short. Its last beat goes without bs_in_last, and the
  // engine's next slice, which starts with bs_in_first, ends its input.
  localparam logic [31:0] OPEN_END = 32'h8000_0000;
  // bit 30 marks a slice that ends with error 2 on an HEVC coefficient level out of range. The level
  // is checked a cycle after its last bin, so ENG_BINS may also count the bin that follows it.
  localparam logic [31:0] LEVEL_FAULT = 32'h4000_0000;

  // the third edge that samples rst_n low is the first that must see quiet ports
  localparam int RESET_LATENCY = 3;
  localparam int RELEASE_LIMIT = 8;
  localparam int READY_GRACE = 16;
  // exact edges: bs_in_ready after the DESC_PUSH handshake to an idle engine, a cycle fewer at the
  // first wake after CTRL.restart, and the beat of a refused dependent segment after that ready bit
  localparam int WAKE_CYCLES = 12;
  localparam int FIRST_WAKE_CYCLES = 11;
  localparam int REFUSED_BEAT_CYCLES = 83;
  localparam int TEST_MODE_CYCLES = 300;
  localparam int WINDOW_BEATS = 32;
  localparam int DISCARD_CYCLES = 3000;
  // init words 9 (coded_block_pattern) and 0 (mb_type) are read by every H.264 I slice
  localparam int INIT_WORD_A = 9;
  localparam int INIT_WORD_B = 0;
  localparam int INIT_ROUNDS = 16;
  localparam int AXIL_TIMEOUT = 400;

  localparam int PRESENT_NONE = 0;
  localparam int PRESENT_JOB = 1;
  localparam int PRESENT_JUNK = 2;
  localparam int PRESENT_BAD_TAG = 3;

  logic clk;
  logic axil_clk;
  logic rst_n;
  logic axil_rst_n;

  logic bs_in_valid;
  logic [7:0] bs_in_ready;
  logic [127:0] bs_in_data;
  logic [2:0] bs_in_engine;
  logic bs_in_first;
  logic bs_in_last;

  logic [3:0] se_out_valid;
  logic [31:0] se_out_ready;
  logic [511:0] se_out_data;
  logic [11:0] se_out_engine;
  logic [3:0] se_out_first;
  logic [3:0] se_out_last;

  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic [2:0] s_axil_awprot;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic [2:0] s_axil_arprot;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic irq;

  logic test_mode;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  cabac_top dut (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .bs_in_valid(bs_in_valid),
    .bs_in_ready(bs_in_ready),
    .bs_in_data(bs_in_data),
    .bs_in_engine(bs_in_engine),
    .bs_in_first(bs_in_first),
    .bs_in_last(bs_in_last),
    .se_out_valid(se_out_valid),
    .se_out_ready(se_out_ready),
    .se_out_data(se_out_data),
    .se_out_engine(se_out_engine),
    .se_out_first(se_out_first),
    .se_out_last(se_out_last),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  real period_ns;
  int unsigned rng_state;
  longint cycle;
  longint axil_cycle;
  longint watchdog_cycles;
  longint work_limit;
  int num_engines;
  bit checks_on;

  // test set
  string set_name;
  int set_slices;
  int set_beats;
  int set_records;
  logic [31:0] meta_mem [0:2];
  logic [31:0] pset_mem [0:31];
  logic [255:0] slice_mem [0:MAX_SLICES-1];
  logic [127:0] beat_mem [0:MAX_BEATS-1];
  logic [31:0] record_mem [0:MAX_RECORDS-1];
  logic [127:0] init_mem [0:255];

  // slices as pushed, with their engine and pipe
  int job_total;
  int jobs_done;
  int job_slice [MAX_JOBS];
  int job_engine [MAX_JOBS];
  int job_pipe [MAX_JOBS];
  logic [31:0] job_desc0 [MAX_JOBS];
  bit job_released [MAX_JOBS];
  int job_done [MAX_JOBS];
  longint job_push_cycle [MAX_JOBS];
  longint job_end_cycle [MAX_JOBS];
  bit job_input_done [MAX_JOBS];
  longint first_push_cycle;

  // per engine
  int open_jobs [8];
  longint last_busy_cycle [8];
  int dma_list [8][MAX_JOBS];
  int dma_head [8];
  int dma_tail [8];
  int dma_position [8];
  int beats_taken [8];
  int open_input_job [8];
  int expect_slices [8];
  logic [31:0] expect_bins [8];
  int expect_level_faults [8];
  int expect_errors [8];
  logic [9:0] expect_last_error [8];

  // per pipe and engine, index 8 * pipe + engine
  int pipe_list [32][MAX_JOBS];
  int pipe_head [32];
  int pipe_tail [32];
  bit pipe_active [32];
  int pipe_job [32];
  int pipe_index [32];
  int ready_mode [32];
  int ready_percent [32];
  int ready_period [32];
  bit ready_state [32];

  // dma model
  int dma_mode;
  bit dma_random;
  bit dma_before_push;
  bit dma_held [8];
  int dma_gap;
  longint last_job_beat [8];
  int wake_engine;
  int wake_expected;
  longint wake_accept_cycle;
  longint wake_ready_cycle;
  bit first_wake;
  int dma_idle_percent;
  int dma_next;
  int present_kind;
  int present_job;
  int bad_tag_left;
  int bad_tag_moved;
  int junk_moved;
  longint beats_moved;
  longint outputs_moved;
  longint last_bs_move_cycle;
  longint last_se_move_cycle;

  // reset tracking
  int rst_low_count;
  int rst_high_count;
  bit clk_reset_window;
  bit reset_seen;
  bit drop_expected;
  bit drop_leaving;
  bit reset_end_beat_moved;
  int first_present [4];
  longint ready_rule_from;
  int axil_low_count;
  bit axil_reset_window;
  longint axil_release_cycle;
  int axil_writes_open;
  int axil_reads_open;
  bit last_accept_in_clk_reset;
  bit rdata_armed;
  logic [31:0] rdata_held;
  bit last_accept_in_axil_reset;

  // test-mode pause
  bit test_mode_drive;
  bit pause_watch;
  bit pause_disturbed;
  int pause_job;
  int pause_index;
  int pause_records;

  // interrupts
  bit irq_prev;
  longint last_irq_rise;
  longint last_service_cycle;
  longint last_done_irq_cycle;
  longint irq_quiet_until;
  logic [31:0] irq_seen;
  logic [31:0] irq_enable_value;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("NOTE %s", text);
  endfunction

  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic logic [31:0] slice_field(input int slice, input int field);
    return slice_mem[slice][32*field +: 32];
  endfunction

  function automatic logic [31:0] slice_bins(input int slice);
    return slice_field(slice, F_BINS) & ~(OPEN_END | LEVEL_FAULT);
  endfunction

  function automatic bit slice_level_fault(input int slice);
    return (slice_field(slice, F_BINS) & LEVEL_FAULT) != 32'h0;
  endfunction

  function automatic bit slice_open_end(input int slice);
    return (slice_field(slice, F_BINS) & OPEN_END) != 32'h0;
  endfunction

  function automatic logic [31:0] slice_end_record(input int slice);
    return record_mem[slice_field(slice, F_FIRST_RECORD) + slice_field(slice, F_RECORD_COUNT) - 1];
  endfunction

  function automatic logic [3:0] slice_error_code(input int slice);
    logic [31:0] record;
    record = slice_end_record(slice);
    return record[23:20];
  endfunction

  function automatic bit slice_replayable(input int slice);
    logic [31:0] desc0;
    desc0 = slice_field(slice, F_DESC0);
    return desc0[15] == 1'b0 && slice_error_code(slice) == ERR_NONE;
  endfunction

  // axil_clk rises with every second rising edge of clk, in the same time step
  initial begin
    period_ns = 1.25;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) begin
        period_ns = 1.25;
      end
    end
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  logic next_valid;
  logic [2:0] next_engine;
  logic [127:0] next_data;
  logic next_first;
  logic next_last;
  logic [31:0] next_pipe_ready;

  // port process on clk
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles, %0d of %0d slices done", cycle, jobs_done, job_total));
    end

    track_clk_reset();
    check_pipe_start();
    observe_bitstream();
    observe_outputs();
    check_ready_rule();
    choose_beat();
    choose_pipe_ready();
    bs_in_valid <= next_valid;
    bs_in_engine <= next_engine;
    bs_in_data <= next_data;
    bs_in_first <= next_first;
    bs_in_last <= next_last;
    se_out_ready <= next_pipe_ready;
    test_mode <= test_mode_drive;

    if (irq === 1'b1 && !irq_prev) begin
      last_irq_rise = cycle;
    end
    irq_prev = (irq === 1'b1);
  end

  function automatic void track_clk_reset();
    if (rst_n === 1'b0) begin
      rst_low_count++;
      rst_high_count = 0;
    end else begin
      rst_high_count++;
      rst_low_count = 0;
    end
    if (rst_low_count == RESET_LATENCY) begin
      clk_reset_window = 1'b1;
      drop_expected = 1'b1;
      reset_seen = 1'b1;
      for (int pipe = 0; pipe < 4; pipe++) begin
        first_present[pipe] = -1;
      end
    end
    if (!clk_reset_window) begin
      if (checks_on && drop_expected && !drop_leaving && bs_in_ready !== 8'hFF) begin
        fail($sformatf("bs_in_ready = %b in the drop state, expected all ones", bs_in_ready));
      end
      return;
    end
    if (rst_n === 1'b1 && bs_in_ready !== 8'h00 && !$isunknown(bs_in_ready)) begin
      if (bs_in_ready !== 8'hFF) begin
        fail($sformatf("bs_in_ready = %b in the first cycle after reset, expected the drop state", bs_in_ready));
      end
      clk_reset_window = 1'b0;
      reset_end_beat_moved = (bs_in_valid === 1'b1);
      if (dma_mode == DMA_JUNK && bs_in_valid !== 1'b1) begin
        fail("bench: no beat presented in the first cycle after reset");
      end
      return;
    end
    if (bs_in_ready !== 8'h00) begin
      fail($sformatf("bs_in_ready = %b while the clk logic is in reset", bs_in_ready));
    end
    if (se_out_valid !== 4'h0) begin
      fail($sformatf("se_out_valid = %b while the clk logic is in reset", se_out_valid));
    end
    if (rst_n === 1'b1 && rst_high_count > RELEASE_LIMIT) begin
      fail($sformatf("bs_in_ready still low %0d cycles after rst_n rose", rst_high_count));
    end
  endfunction

  // se_out_engine holds its reset value 0 until the pipe presents its first beat after the reset
  function automatic void check_pipe_start();
    if (!reset_seen || clk_reset_window) begin
      return;
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (first_present[pipe] >= 0) begin
        continue;
      end
      if (se_out_valid[pipe] === 1'b1) begin
        first_present[pipe] = se_out_engine[3*pipe +: 3];
      end else if (se_out_engine[3*pipe +: 3] !== 3'd0) begin
        fail($sformatf("se_out_engine[%0d] = %b after rst_n with no beat presented yet, expected 0", pipe,
                       se_out_engine[3*pipe +: 3]));
      end
    end
  endfunction

  function automatic void observe_bitstream();
    int engine;
    int job;
    if (checks_on && !clk_reset_window && $isunknown(bs_in_ready)) begin
      fail($sformatf("bs_in_ready unknown: %b", bs_in_ready));
    end
    if (!(bs_in_valid === 1'b1 && bs_in_ready[bs_in_engine] === 1'b1)) begin
      return;
    end
    if (clk_reset_window) begin
      fail("a bitstream beat moved while the clk logic was in reset");
    end
    beats_moved++;
    last_bs_move_cycle = cycle;
    engine = bs_in_engine;
    case (present_kind)
      PRESENT_JOB: begin
        job = present_job;
        if (dma_head[engine] >= dma_tail[engine] || dma_list[engine][dma_head[engine]] != job) begin
          fail($sformatf("bench: beat of slice job %0d is not at the head of engine %0d", job, engine));
        end
        if (!job_released[job]) begin
          fail($sformatf("first beat of job %0d moved before its descriptor was pushed", job));
        end
        if (dma_position[engine] == 0 && open_input_job[engine] >= 0) begin
          job_input_done[open_input_job[engine]] = 1'b1;
          open_input_job[engine] = -1;
        end
        beats_taken[engine]++;
        last_job_beat[engine] = cycle;
        dma_position[engine]++;
        if (dma_position[engine] == int'(slice_field(job_slice[job], F_BEAT_COUNT))) begin
          if (slice_open_end(job_slice[job])) begin
            open_input_job[engine] = job;
          end else begin
            job_input_done[job] = 1'b1;
          end
          dma_head[engine]++;
          dma_position[engine] = 0;
        end
      end
      PRESENT_JUNK: begin
        if (!drop_expected) begin
          fail($sformatf("engine %0d took a beat while it had no slice", engine));
        end
        junk_moved++;
      end
      PRESENT_BAD_TAG: begin
        bad_tag_moved++;
        if (bad_tag_left > 0) begin
          bad_tag_left--;
        end
      end
      default: begin
        fail("bench: a beat moved that the dma model did not present");
      end
    endcase
  endfunction

  function automatic void observe_outputs();
    int engine;
    int key;
    if (!reset_seen) begin
      return;
    end
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (se_out_valid[pipe] !== 1'b1) begin
        if (pause_watch && se_out_valid[pipe] !== 1'b0) begin
          pause_disturbed = 1'b1;
        end else if (checks_on && !clk_reset_window && se_out_valid[pipe] !== 1'b0) begin
          fail($sformatf("se_out_valid[%0d] unknown", pipe));
        end
        continue;
      end
      if (pause_watch) begin
        watch_pause_beat(pipe);
        continue;
      end
      if ($isunknown(se_out_engine[3*pipe +: 3]) || $isunknown(se_out_first[pipe]) || $isunknown(se_out_last[pipe])) begin
        fail($sformatf("pipe %0d: engine or framing unknown with se_out_valid", pipe));
      end
      engine = se_out_engine[3*pipe +: 3];
      key = 8 * pipe + engine;
      if (se_out_ready[key] !== 1'b1) begin
        continue;
      end
      if (drop_expected) begin
        fail($sformatf("pipe %0d took a beat of engine %0d in the drop state", pipe, engine));
      end
      if (engine >= num_engines) begin
        fail($sformatf("pipe %0d: beat tagged with engine %0d of %0d", pipe, engine, num_engines));
      end
      if ($isunknown(se_out_data[128*pipe +: 128])) begin
        fail($sformatf("pipe %0d engine %0d: unknown bits in se_out_data", pipe, engine));
      end
      outputs_moved++;
      last_se_move_cycle = cycle;
      take_beat(pipe, engine, se_out_data[128*pipe +: 128], se_out_first[pipe], se_out_last[pipe]);
    end
  endfunction

  // beats of the paused slice, compared until the first record that departs or holds unknown bits
  function automatic void watch_pause_beat(input int pipe);
    int slice;
    int base;
    logic [2:0] engine;
    logic [31:0] record;
    engine = se_out_engine[3*pipe +: 3];
    if ($isunknown(engine) || $isunknown(se_out_data[128*pipe +: 128]) || $isunknown(se_out_last[pipe])) begin
      pause_disturbed = 1'b1;
      return;
    end
    if (se_out_ready[8 * pipe + engine] !== 1'b1 || pause_disturbed) begin
      return;
    end
    if (int'(engine) != job_engine[pause_job] || pipe != job_pipe[pause_job]) begin
      pause_disturbed = 1'b1;
      return;
    end
    slice = job_slice[pause_job];
    base = slice_field(slice, F_FIRST_RECORD);
    for (int slot = 0; slot < 4; slot++) begin
      record = se_out_data[128*pipe + 32*slot +: 32];
      if (record == 32'h0) begin
        continue;
      end
      if (pause_index >= pause_records || record !== record_mem[base + pause_index]) begin
        pause_disturbed = 1'b1;
        return;
      end
      pause_index++;
    end
    if (se_out_last[pipe] && pause_index != pause_records) begin
      pause_disturbed = 1'b1;
    end
  endfunction

  function automatic string job_name(input int job);
    return $sformatf("job %0d (slice %0d, engine %0d, pipe %0d)", job, job_slice[job], job_engine[job], job_pipe[job]);
  endfunction

  function automatic int job_beats_taken(input int job);
    int engine;
    engine = job_engine[job];
    for (int index = dma_head[engine]; index < dma_tail[engine]; index++) begin
      if (dma_list[engine][index] == job) begin
        return index == dma_head[engine] ? dma_position[engine] : 0;
      end
    end
    return slice_field(job_slice[job], F_BEAT_COUNT);
  endfunction

  function automatic string input_left(input int job);
    int count;
    count = slice_field(job_slice[job], F_BEAT_COUNT);
    if (open_input_job[job_engine[job]] == job) begin
      return $sformatf("all %0d beats taken but no bs_in_first beat after its cut-short input", count);
    end
    return $sformatf("%0d of its %0d beats taken", job_beats_taken(job), count);
  endfunction

  function automatic void take_beat(input int pipe, input int engine, input logic [127:0] data,
                                    input logic first, input logic last);
    int key;
    int job;
    int slice;
    int base;
    int count;
    bit ended;
    bit seen_record;
    logic [31:0] record;
    logic [31:0] expected;
    key = 8 * pipe + engine;

    if (first) begin
      if (pipe_active[key]) begin
        fail($sformatf("pipe %0d engine %0d: se_out_first inside %s", pipe, engine, job_name(pipe_job[key])));
      end
      if (pipe_head[key] >= pipe_tail[key]) begin
        fail($sformatf("pipe %0d engine %0d: a slice started that was not queued for this pipe", pipe, engine));
      end
      pipe_job[key] = pipe_list[key][pipe_head[key]];
      pipe_head[key]++;
      pipe_active[key] = 1'b1;
      pipe_index[key] = 0;
    end else if (!pipe_active[key]) begin
      fail($sformatf("pipe %0d engine %0d: beat without se_out_first outside a slice", pipe, engine));
    end

    job = pipe_job[key];
    slice = job_slice[job];
    base = slice_field(slice, F_FIRST_RECORD);
    count = slice_field(slice, F_RECORD_COUNT);
    ended = 1'b0;
    seen_record = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      record = data[32*slot +: 32];
      if (ended) begin
        if (record != 32'h0) begin
          fail($sformatf("%s: slot %0d after SLICE_END holds %h, expected NOP", job_name(job), slot, record));
        end
        continue;
      end
      if (record == 32'h0) begin
        continue;
      end
      if (record[31:24] == REC_NOP) begin
        fail($sformatf("%s: NOP kind with a value, %h", job_name(job), record));
      end
      if (first && !seen_record && record[31:24] != REC_SLICE_START) begin
        fail($sformatf("%s: the se_out_first beat does not begin with SLICE_START (%h)", job_name(job), record));
      end
      seen_record = 1'b1;
      if (pipe_index[key] >= count) begin
        fail($sformatf("%s: more than the %0d records expected", job_name(job), count));
      end
      expected = record_mem[base + pipe_index[key]];
      // a unit whose input ends before its first element completes may go without UNIT_START
      if (record !== expected && expected[31:24] == REC_UNIT_START && pipe_index[key] + 2 == count
          && record[23:20] == ERR_TRUNCATED && record === record_mem[base + count - 1]) begin
        pipe_index[key]++;
        expected = record;
      end
      if (record !== expected) begin
        for (int back = 3; back > 0; back--) begin
          if (pipe_index[key] - back >= 0) begin
            $display("  record %0d: %h", pipe_index[key] - back, record_mem[base + pipe_index[key] - back]);
          end
        end
        fail($sformatf("%s: record %0d of %0d is %h, expected %h", job_name(job), pipe_index[key], count,
                       record, expected));
      end
      pipe_index[key]++;
      if (record[31:24] == REC_SLICE_END) begin
        ended = 1'b1;
      end
    end

    if (first && !seen_record) begin
      fail($sformatf("%s: the se_out_first beat holds no record", job_name(job)));
    end
    if (ended && !last) begin
      fail($sformatf("%s: the beat with SLICE_END lacks se_out_last", job_name(job)));
    end
    if (last && !ended) begin
      fail($sformatf("%s: se_out_last on a beat without SLICE_END (record %0d of %0d)", job_name(job),
                     pipe_index[key], count));
    end
    if (!ended) begin
      return;
    end
    if (pipe_index[key] != count) begin
      fail($sformatf("%s: SLICE_END after %0d of %0d records", job_name(job), pipe_index[key], count));
    end
    // the input ends with its bs_in_last beat, or for a cut-short input with the next bs_in_first beat
    if (!job_input_done[job]) begin
      fail($sformatf("%s: SLICE_END with %s", job_name(job), input_left(job)));
    end
    pipe_active[key] = 1'b0;
    job_done[job]++;
    if (job_done[job] != 1) begin
      fail($sformatf("%s completed twice", job_name(job)));
    end
    job_end_cycle[job] = cycle;
    jobs_done++;
    open_jobs[engine]--;
  endfunction

  function automatic void check_ready_rule();
    if (wake_engine >= 0 && bs_in_ready[wake_engine] === 1'b1) begin
      if (wake_accept_cycle < 0 || cycle - wake_accept_cycle != wake_expected) begin
        fail($sformatf("bs_in_ready[%0d] high %0d cycles after the push to its idle engine, expected exactly %0d",
                       wake_engine, wake_accept_cycle < 0 ? -1 : cycle - wake_accept_cycle, wake_expected));
      end
      wake_ready_cycle = cycle;
      wake_engine = -1;
    end else if (wake_engine >= 0 && wake_accept_cycle >= 0 && cycle - wake_accept_cycle > wake_expected) begin
      fail($sformatf("bs_in_ready[%0d] still low %0d cycles after the push to its idle engine, expected it after exactly %0d",
                     wake_engine, cycle - wake_accept_cycle, wake_expected));
    end
    for (int engine = 0; engine < num_engines; engine++) begin
      if (open_jobs[engine] > 0 || dma_head[engine] < dma_tail[engine]) begin
        last_busy_cycle[engine] = cycle;
      end
      if (!checks_on || drop_expected || clk_reset_window || cycle < ready_rule_from) begin
        continue;
      end
      if (bs_in_ready[engine] === 1'b1 && cycle - last_busy_cycle[engine] > READY_GRACE) begin
        fail($sformatf("bs_in_ready[%0d] high with no queued or running slice on that engine", engine));
      end
    end
  endfunction

  function automatic bit dma_waits(input int engine);
    return dma_held[engine] || (dma_gap > 0 && cycle - last_job_beat[engine] < dma_gap);
  endfunction

  function automatic void choose_beat();
    int chosen;
    int start;
    int engine;
    int job;
    int slice;
    int position;
    present_kind = PRESENT_NONE;
    next_valid = 1'b0;
    next_engine = bs_in_engine;
    next_data = bs_in_data;
    next_first = 1'b0;
    next_last = 1'b0;

    if (dma_mode == DMA_JUNK) begin
      present_kind = PRESENT_JUNK;
      next_valid = 1'b1;
      next_engine = 3'(random_word() % num_engines);
      next_data = {random_word(), random_word(), random_word(), random_word()};
      next_first = chance(10);
      next_last = chance(10);
      return;
    end
    if (dma_mode != DMA_JOBS) begin
      return;
    end
    if (bad_tag_left > 0 && num_engines < 8) begin
      present_kind = PRESENT_BAD_TAG;
      next_valid = 1'b1;
      next_engine = 3'(num_engines + random_word() % (8 - num_engines));
      next_data = {random_word(), random_word(), random_word(), random_word()};
      next_first = chance(50);
      next_last = chance(50);
      return;
    end
    if (dma_random && chance(dma_idle_percent)) begin
      return;
    end

    // engines whose ready bit was high in the previous cycle first
    chosen = -1;
    start = dma_random ? int'(random_word() % num_engines) : dma_next;
    if (!(dma_random && chance(10))) begin
      for (int step = 0; step < num_engines; step++) begin
        engine = (start + step) % num_engines;
        if (dma_head[engine] < dma_tail[engine] && !dma_waits(engine) && bs_in_ready[engine] === 1'b1) begin
          chosen = engine;
          break;
        end
      end
    end
    if (chosen < 0) begin
      for (int step = 0; step < num_engines; step++) begin
        engine = (start + step) % num_engines;
        if (dma_head[engine] < dma_tail[engine] && !dma_waits(engine)) begin
          chosen = engine;
          break;
        end
      end
    end
    if (chosen < 0) begin
      return;
    end

    dma_next = (chosen + 1) % num_engines;
    job = dma_list[chosen][dma_head[chosen]];
    slice = job_slice[job];
    position = dma_position[chosen];
    present_kind = PRESENT_JOB;
    present_job = job;
    next_valid = 1'b1;
    next_engine = 3'(chosen);
    next_data = beat_mem[slice_field(slice, F_FIRST_BEAT) + position];
    next_first = (position == 0);
    next_last = (position == int'(slice_field(slice, F_BEAT_COUNT)) - 1) && !slice_open_end(slice);
  endfunction

  function automatic void choose_pipe_ready();
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      case (ready_mode[bit_index])
        READY_ALWAYS: next_pipe_ready[bit_index] = 1'b1;
        READY_RANDOM: next_pipe_ready[bit_index] = chance(ready_percent[bit_index]);
        READY_HOLD: next_pipe_ready[bit_index] = 1'b0;
        READY_SLOW: next_pipe_ready[bit_index] = (cycle % ready_period[bit_index]) == 0;
        READY_BURST: begin
          if (chance(ready_percent[bit_index])) begin
            ready_state[bit_index] = !ready_state[bit_index];
          end
          next_pipe_ready[bit_index] = ready_state[bit_index];
        end
        default: next_pipe_ready[bit_index] = 1'b1;
      endcase
    end
  endfunction

  // the main sequence sets the reset requests, clocked processes drive the pins
  bit rst_n_drive;
  bit axil_rst_n_drive;

  always @(posedge clk) begin
    rst_n <= rst_n_drive;
  end

  always @(posedge axil_clk) begin
    axil_rst_n <= axil_rst_n_drive;
  end

  // control port monitor on axil_clk
  always @(posedge axil_clk) begin
    axil_cycle <= axil_cycle + 1;
    if (axil_rst_n === 1'b0) begin
      axil_low_count++;
      rdata_armed = 1'b0;
    end else begin
      if (axil_reset_window) begin
        axil_release_cycle = axil_cycle;
      end
      axil_low_count = 0;
      axil_reset_window = 1'b0;
    end
    if (axil_low_count == RESET_LATENCY) begin
      axil_reset_window = 1'b1;
      axil_writes_open = 0;
      axil_reads_open = 0;
    end
    if (axil_reset_window) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
        fail($sformatf("control port ready or valid high while axil_clk logic is in reset (aw %b w %b ar %b b %b r %b)",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
    end else if (checks_on) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq})) begin
        fail("control port ready, valid or irq unknown after reset");
      end
      if (s_axil_awvalid && s_axil_awready) begin
        axil_writes_open++;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        axil_reads_open++;
      end

      // read data changes only with a read response
      if (s_axil_rvalid === 1'b1) begin
        rdata_held = s_axil_rdata;
        rdata_armed = 1'b1;
      end else if (rdata_armed && s_axil_rdata !== rdata_held) begin
        fail($sformatf("s_axil_rdata changed from %h to %h without a read response", rdata_held, s_axil_rdata));
      end
      if (s_axil_bvalid && s_axil_bready) begin
        if (axil_writes_open == 0) begin
          fail("write response without an accepted write");
        end
        if ($isunknown(s_axil_bresp)) begin
          fail("write response unknown");
        end
        axil_writes_open--;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (axil_reads_open == 0) begin
          fail("read response without an accepted read");
        end
        if ($isunknown(s_axil_rresp) || (s_axil_rresp == RESP_OKAY && $isunknown(s_axil_rdata))) begin
          fail("read response or data unknown");
        end
        axil_reads_open--;
      end
    end
  end

  // axi4-lite master, fed through a queue so that posted writes run back to back
  localparam int QUEUE_SLOTS = 64;
  bit slot_write [QUEUE_SLOTS];
  bit slot_read [QUEUE_SLOTS];
  bit slot_posted [QUEUE_SLOTS];
  logic [11:0] slot_write_address [QUEUE_SLOTS];
  logic [31:0] slot_write_data [QUEUE_SLOTS];
  logic [3:0] slot_write_strobe [QUEUE_SLOTS];
  logic [11:0] slot_read_address [QUEUE_SLOTS];
  int queue_head;
  int queue_tail;
  logic [1:0] reply_write_response;
  logic [1:0] reply_read_response;
  logic [31:0] reply_read_data;
  int reply_ticket;
  logic [3:0] write_strobe;
  logic [3:0] push_strobe;

  bit master_busy;
  int master_slot;
  bit address_done;
  bit data_done;
  bit read_done;
  bit write_answered;
  bit read_answered;
  int master_waited;

  function automatic void start_access();
    master_slot = queue_head % QUEUE_SLOTS;
    if (slot_write[master_slot]) begin
      s_axil_awaddr <= slot_write_address[master_slot];
      s_axil_awprot <= 3'b000;
      s_axil_awvalid <= 1'b1;
      s_axil_wdata <= slot_write_data[master_slot];
      s_axil_wstrb <= slot_write_strobe[master_slot];
      s_axil_wvalid <= 1'b1;
    end
    if (slot_read[master_slot]) begin
      s_axil_araddr <= slot_read_address[master_slot];
      s_axil_arprot <= 3'b000;
      s_axil_arvalid <= 1'b1;
    end
    address_done = !slot_write[master_slot];
    data_done = !slot_write[master_slot];
    write_answered = !slot_write[master_slot];
    read_done = !slot_read[master_slot];
    read_answered = !slot_read[master_slot];
    master_waited = 0;
    master_busy = 1'b1;
  endfunction

  // a clocked process drives the control port, because verilator applies writes made after an edge inside
  // a task before the design samples that edge
  always @(posedge axil_clk) begin
    if (master_busy) begin
      if (address_done && data_done && !write_answered && s_axil_bvalid === 1'b1) begin
        write_answered = 1'b1;
        reply_write_response = s_axil_bresp;
      end
      if (read_done && !read_answered && s_axil_rvalid === 1'b1) begin
        read_answered = 1'b1;
        reply_read_response = s_axil_rresp;
        reply_read_data = s_axil_rdata;
      end
      if (!address_done && s_axil_awready === 1'b1) begin
        address_done = 1'b1;
        if (slot_write_address[master_slot] == REG_DESC_PUSH && first_push_cycle < 0) begin
          first_push_cycle = cycle;
        end
        if (slot_write_address[master_slot] == REG_DESC_PUSH && data_done && wake_accept_cycle < 0) begin
          wake_accept_cycle = cycle;
        end
        s_axil_awvalid <= 1'b0;
        last_accept_in_clk_reset = clk_reset_window;
        last_accept_in_axil_reset = axil_reset_window;
      end
      if (!data_done && s_axil_wready === 1'b1) begin
        data_done = 1'b1;
        s_axil_wvalid <= 1'b0;
        if (slot_write_address[master_slot] == REG_DESC_PUSH && address_done && wake_accept_cycle < 0) begin
          wake_accept_cycle = cycle;
        end
      end
      if (!read_done && s_axil_arready === 1'b1) begin
        read_done = 1'b1;
        s_axil_arvalid <= 1'b0;
        last_accept_in_clk_reset = clk_reset_window;
        last_accept_in_axil_reset = axil_reset_window;
      end
      master_waited++;
      if (master_waited > AXIL_TIMEOUT) begin
        fail($sformatf("control access not finished (write %b to %h, read %b of %h)", slot_write[master_slot],
                       slot_write_address[master_slot], slot_read[master_slot], slot_read_address[master_slot]));
      end
      if (write_answered && read_answered) begin
        if (slot_posted[master_slot] && reply_write_response !== RESP_OKAY) begin
          fail($sformatf("write of %h to %h answered %b", slot_write_data[master_slot],
                         slot_write_address[master_slot], reply_write_response));
        end
        master_busy = 1'b0;
        queue_head++;
        reply_ticket = queue_head;
      end
    end
    if (!master_busy && queue_head != queue_tail) begin
      start_access();
    end
  end

  // each task returns the ticket that its access completes
  task automatic post_access(input bit write, input bit read, input bit posted, input logic [11:0] write_address,
                             input logic [31:0] data, input logic [11:0] read_address, output int ticket);
    int slot;
    while (queue_tail - queue_head >= QUEUE_SLOTS) begin
      @(posedge axil_clk);
    end
    slot = queue_tail % QUEUE_SLOTS;
    slot_write[slot] = write;
    slot_read[slot] = read;
    slot_posted[slot] = posted;
    slot_write_address[slot] = write_address;
    slot_write_data[slot] = data;
    slot_write_strobe[slot] = write_strobe;
    slot_read_address[slot] = read_address;
    queue_tail++;
    ticket = queue_tail;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    int ticket;
    post_access(1'b1, 1'b0, 1'b0, address, data, 12'h0, ticket);
    wait (reply_ticket >= ticket);
    response = reply_write_response;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int ticket;
    post_access(1'b0, 1'b1, 1'b0, 12'h0, 32'h0, address, ticket);
    wait (reply_ticket >= ticket);
    data = reply_read_data;
    response = reply_read_response;
  endtask

  // posted: the master checks the response
  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    int ticket;
    post_access(1'b1, 1'b0, 1'b1, address, data, 12'h0, ticket);
  endtask

  task automatic write_done(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("write of %h to %h answered %b", data, address, response));
    end
  endtask

  task automatic axil_drain();
    while (master_busy || queue_head != queue_tail) begin
      @(posedge axil_clk);
    end
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("read of %h answered %b", address, response));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    read_ok(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  // interrupt handler, stopped by the main sequence around resets
  bit irq_handler_on;
  bit irq_handler_busy;

  initial begin
    logic [31:0] status;
    longint read_cycle;
    irq_handler_on = 1'b0;
    irq_handler_busy = 1'b0;
    forever begin
      @(posedge axil_clk);
      if (!irq_handler_on || irq !== 1'b1 || axil_cycle < irq_quiet_until) begin
        continue;
      end
      irq_handler_busy = 1'b1;
      read_ok(REG_IRQ_STATUS, status);
      read_cycle = cycle;
      if (status != 32'h0) begin
        irq_seen = irq_seen | status;
        if (status[7:0] != 8'h0) begin
          last_done_irq_cycle = (last_irq_rise > last_service_cycle) ? last_irq_rise : read_cycle;
        end
        write_done(REG_IRQ_STATUS, status);
        last_service_cycle = cycle;
        irq_quiet_until = axil_cycle + 4;
      end
      irq_handler_busy = 1'b0;
    end
  end

  task automatic irq_handler_stop();
    irq_handler_on = 1'b0;
    while (irq_handler_busy) begin
      @(posedge axil_clk);
    end
  endtask

  task automatic idle_axil(input int count);
    repeat (count) @(posedge axil_clk);
  endtask

  // scoreboard
  function automatic void clear_scoreboard();
    job_total = 0;
    jobs_done = 0;
    first_push_cycle = -1;
    irq_seen = 32'h0;
    for (int engine = 0; engine < 8; engine++) begin
      open_jobs[engine] = 0;
      dma_head[engine] = 0;
      dma_tail[engine] = 0;
      dma_position[engine] = 0;
      beats_taken[engine] = 0;
      open_input_job[engine] = -1;
      expect_slices[engine] = 0;
      expect_bins[engine] = 32'h0;
      expect_level_faults[engine] = 0;
      expect_errors[engine] = 0;
      expect_last_error[engine] = 10'h0;
    end
    for (int key = 0; key < 32; key++) begin
      pipe_head[key] = 0;
      pipe_tail[key] = 0;
      pipe_active[key] = 1'b0;
    end
  endfunction

  function automatic int add_job(input int slice, input int engine, input int pipe);
    int job;
    logic [31:0] desc0;
    if (job_total >= MAX_JOBS) begin
      fail("bench: too many jobs");
    end
    job = job_total;
    job_total++;
    desc0 = slice_field(slice, F_DESC0);
    desc0[2:0] = 3'(engine);
    desc0[4:3] = 2'(pipe);
    job_slice[job] = slice;
    job_engine[job] = engine;
    job_pipe[job] = pipe;
    job_desc0[job] = desc0;
    job_released[job] = 1'b0;
    job_done[job] = 0;
    job_end_cycle[job] = -1;
    job_input_done[job] = 1'b0;
    return job;
  endfunction

  function automatic int set_engine(input int slice);
    logic [31:0] desc0;
    desc0 = slice_field(slice, F_DESC0);
    return int'(desc0[2:0]) % num_engines;
  endfunction

  function automatic int set_pipe(input int slice);
    logic [31:0] desc0;
    desc0 = slice_field(slice, F_DESC0);
    return int'(desc0[4:3]);
  endfunction

  // the throughput sets keep every present engine to its own slices, so the mixed figure stays per engine
  function automatic void add_set_jobs();
    int job;
    int left_out;
    bit per_engine;
    logic [31:0] desc0;
    per_engine = set_name == "workload" || set_name == "mixed" || set_name == "two_busy";
    left_out = 0;
    for (int slice = 0; slice < set_slices; slice++) begin
      desc0 = slice_field(slice, F_DESC0);
      if (int'(desc0[2:0]) >= num_engines) begin
        if (per_engine) begin
          left_out++;
          continue;
        end
        note($sformatf("slice %0d moved from engine %0d to %0d", slice, desc0[2:0], set_engine(slice)));
      end
      job = add_job(slice, set_engine(slice), set_pipe(slice));
    end
    if (per_engine) begin
      note($sformatf("%0d slices of engines at or above NUM_ENGINES = %0d left out", left_out, num_engines));
    end
  endfunction

  task automatic wait_queue_room(input int pushed);
    logic [31:0] status;
    if (pushed - jobs_done < QUEUE_DEPTH) begin
      return;
    end
    forever begin
      read_ok(REG_STATUS, status);
      if (status[13:8] < QUEUE_DEPTH) begin
        break;
      end
      idle_axil(16);
    end
  endtask

  function automatic void arm_wake(input int engine, input int expected);
    wake_engine = engine;
    wake_expected = expected;
    wake_accept_cycle = -1;
  endfunction

  task automatic push_job(input int job);
    int engine;
    int slice;
    int key;
    logic [3:0] code;
    engine = job_engine[job];
    slice = job_slice[job];
    key = 8 * job_pipe[job] + engine;
    if (first_wake) begin
      arm_wake(engine, FIRST_WAKE_CYCLES);
      first_wake = 1'b0;
    end
    open_jobs[engine]++;
    pipe_list[key][pipe_tail[key]] = job;
    pipe_tail[key]++;
    expect_slices[engine]++;
    expect_bins[engine] = expect_bins[engine] + slice_bins(slice);
    expect_level_faults[engine] += int'(slice_level_fault(slice));
    code = slice_error_code(slice);
    if (code != ERR_NONE) begin
      expect_errors[engine]++;
      expect_last_error[engine] = {job_desc0[job][12:7], code};
    end

    if (dma_before_push) begin
      dma_list[engine][dma_tail[engine]] = job;
      dma_tail[engine]++;
    end

    write_ok(REG_DESC0, job_desc0[job]);
    write_ok(REG_DESC1, slice_field(slice, F_DESC1));
    write_ok(REG_DESC2, slice_field(slice, F_DESC2));
    write_strobe = push_strobe;
    job_released[job] = dma_before_push;
    write_done(REG_DESC_PUSH, 32'h1);
    write_strobe = 4'hF;
    job_push_cycle[job] = cycle;

    if (!dma_before_push) begin
      job_released[job] = 1'b1;
      dma_list[engine][dma_tail[engine]] = job;
      dma_tail[engine]++;
    end
  endtask

  task automatic push_jobs(input int from, input int to);
    for (int job = from; job < to; job++) begin
      wait_queue_room(job);
      push_job(job);
    end
  endtask

  task automatic wait_for_jobs(input longint limit);
    longint start;
    start = cycle;
    while (jobs_done < job_total) begin
      @(posedge axil_clk);
      if (cycle - start > limit) begin
        for (int engine = 0; engine < num_engines; engine++) begin
          $display("  engine %0d: %0d beats taken, %0d slices of bitstream left, ready %b", engine,
                   beats_taken[engine], dma_tail[engine] - dma_head[engine], bs_in_ready[engine]);
        end
        $display("  %0d output beats moved", outputs_moved);
        fail($sformatf("%0d of %0d slices done after %0d cycles", jobs_done, job_total, limit));
      end
    end
  endtask

  bit expect_overflow;
  bit expect_bad_tag;

  task automatic check_end_state();
    logic [31:0] data;
    logic [7:0] done_mask;
    logic [7:0] error_mask;
    logic [7:0] engine_mask;
    idle_axil(32);

    for (int job = 0; job < job_total; job++) begin
      if (job_done[job] != 1) begin
        fail($sformatf("%s completed %0d times", job_name(job), job_done[job]));
      end
    end
    for (int key = 0; key < 32; key++) begin
      if (pipe_active[key] || pipe_head[key] != pipe_tail[key]) begin
        fail($sformatf("pipe %0d engine %0d: slices left open", key / 8, key % 8));
      end
    end

    engine_mask = 8'((1 << num_engines) - 1);
    read_ok(REG_STATUS, data);
    if ((data[7:0] & engine_mask) != 8'h0 || data[13:8] != 6'h0 || data[STATUS_DROP] || data[STATUS_QUEUE_FULL]
        || data[STATUS_INIT_PENDING] || data[23:20] != 4'h0) begin
      fail($sformatf("STATUS %h after the last slice: busy engines or queued slices left", data));
    end

    done_mask = 8'h0;
    error_mask = 8'h0;
    for (int engine = 0; engine < num_engines; engine++) begin
      if (dma_head[engine] != dma_tail[engine]) begin
        fail($sformatf("engine %0d: %0d slices of bitstream not taken", engine, dma_tail[engine] - dma_head[engine]));
      end
      read_ok(REG_ENG_BINS + 12'(16 * engine), data);
      if ($isunknown(data) || data - expect_bins[engine] > 32'(expect_level_faults[engine])) begin
        fail($sformatf("engine %0d: ENG_BINS %0d, expected %0d to %0d", engine, data, expect_bins[engine],
                       expect_bins[engine] + 32'(expect_level_faults[engine])));
      end
      read_ok(REG_ENG_SLICES + 12'(16 * engine), data);
      if (data !== 32'(expect_slices[engine])) begin
        fail($sformatf("engine %0d: ENG_SLICES %0d, expected %0d", engine, data, expect_slices[engine]));
      end
      read_ok(REG_ENG_ERRORS + 12'(16 * engine), data);
      if (data !== 32'(expect_errors[engine])) begin
        fail($sformatf("engine %0d: ENG_ERRORS %0d, expected %0d", engine, data, expect_errors[engine]));
      end
      if (expect_errors[engine] > 0) begin
        read_ok(REG_ENG_LAST_ERROR + 12'(16 * engine), data);
        if (data[9:0] !== expect_last_error[engine]) begin
          fail($sformatf("engine %0d: ENG_LAST_ERROR %h, expected stream %0d code %0d", engine, data[9:0],
                         expect_last_error[engine][9:4], expect_last_error[engine][3:0]));
        end
        error_mask[engine] = 1'b1;
      end
      if (expect_slices[engine] > 0) begin
        done_mask[engine] = 1'b1;
      end
    end

    // interrupts count only when the handler saw them through irq
    irq_handler_stop();
    read_ok(REG_IRQ_STATUS, data);
    if ((data & irq_enable_value & ~(32'h1 << IRQ_INIT_DONE)) != 32'h0) begin
      fail($sformatf("IRQ_STATUS %h still pending at the end, irq %b", data, irq));
    end
    write_ok(REG_IRQ_STATUS, data);
    if (irq_seen[7:0] !== done_mask) begin
      fail($sformatf("slice done interrupts %b, expected %b", irq_seen[7:0], done_mask));
    end
    if (irq_seen[15:8] !== error_mask) begin
      fail($sformatf("slice error interrupts %b, expected %b", irq_seen[15:8], error_mask));
    end
    if (irq_seen[IRQ_OVERFLOW] !== expect_overflow) begin
      fail($sformatf("queue overflow interrupt %b, expected %b", irq_seen[IRQ_OVERFLOW], expect_overflow));
    end
    if (irq_seen[IRQ_BAD_TAG] !== expect_bad_tag) begin
      fail($sformatf("bad tag interrupt %b, expected %b", irq_seen[IRQ_BAD_TAG], expect_bad_tag));
    end
    repeat (8) @(posedge axil_clk);
    if (irq !== 1'b0) begin
      fail("irq still high with IRQ_STATUS cleared");
    end
  endtask

  // test data
  task automatic load_set(input string name);
    string path;
    logic [31:0] desc0;
    logic [31:0] desc2;
    logic [31:0] record;
    int first_beat;
    int beat_count;
    int first_record;
    int record_count;
    longint engine_bins [8];
    set_name = name;
    path = {"tests/cases/", name, "/"};
    for (int index = 0; index < 3; index++) begin
      meta_mem[index] = 'x;
    end
    $readmemh({path, "meta.hex"}, meta_mem);
    if ($isunknown(meta_mem[0]) || $isunknown(meta_mem[1]) || $isunknown(meta_mem[2])) begin
      fail($sformatf("cannot read %smeta.hex", path));
    end
    set_slices = meta_mem[0];
    if (set_slices == 0) begin
      fail($sformatf("no slices in %smeta.hex", path));
    end
    set_beats = meta_mem[1];
    set_records = meta_mem[2];
    if (set_slices < 1 || set_slices > MAX_SLICES || set_beats < 1 || set_beats > MAX_BEATS || set_records < 2
        || set_records > MAX_RECORDS) begin
      fail($sformatf("test data %s: %0d slices, %0d beats, %0d records exceed the bench's storage", name,
                     set_slices, set_beats, set_records));
    end
    $readmemh({path, "psets.hex"}, pset_mem);
    $readmemh({path, "slices.hex"}, slice_mem, 0, set_slices - 1);
    $readmemh({path, "beats.hex"}, beat_mem, 0, set_beats - 1);
    $readmemh({path, "records.hex"}, record_mem, 0, set_records - 1);

    for (int slice = 0; slice < set_slices; slice++) begin
      if ($isunknown(slice_mem[slice])) begin
        fail($sformatf("test data %s: slice %0d unreadable", name, slice));
      end
      desc0 = slice_field(slice, F_DESC0);
      desc2 = slice_field(slice, F_DESC2);
      first_beat = slice_field(slice, F_FIRST_BEAT);
      beat_count = slice_field(slice, F_BEAT_COUNT);
      first_record = slice_field(slice, F_FIRST_RECORD);
      record_count = slice_field(slice, F_RECORD_COUNT);
      if (beat_count < 1 || first_beat < 0 || first_beat + beat_count > set_beats) begin
        fail($sformatf("test data %s: slice %0d beats %0d+%0d outside %0d", name, slice, first_beat, beat_count,
                       set_beats));
      end
      if (record_count < 2 || first_record < 0 || first_record + record_count > set_records) begin
        fail($sformatf("test data %s: slice %0d records %0d+%0d outside %0d", name, slice, first_record,
                       record_count, set_records));
      end
      if ($isunknown(beat_mem[first_beat + beat_count - 1]) || $isunknown(record_mem[first_record + record_count - 1])) begin
        fail($sformatf("test data %s: slice %0d beats or records unreadable", name, slice));
      end
      record = record_mem[first_record];
      if (record !== {REC_SLICE_START, desc2[23:0]}) begin
        fail($sformatf("test data %s: slice %0d begins with %h, not SLICE_START of its tag", name, slice, record));
      end
      record = record_mem[first_record + record_count - 1];
      if (record[31:24] !== REC_SLICE_END || record[19:0] !== 20'h0) begin
        fail($sformatf("test data %s: slice %0d ends with %h, not SLICE_END", name, slice, record));
      end
      if (slice_open_end(slice) && record[23:20] !== ERR_TRUNCATED) begin
        fail($sformatf("test data %s: slice %0d is cut short but ends with code %0d", name, slice, record[23:20]));
      end
    end
    // waits allow a fifth of a bin per cycle on the busiest engine
    for (int engine = 0; engine < 8; engine++) begin
      engine_bins[engine] = 0;
    end
    for (int slice = 0; slice < set_slices; slice++) begin
      desc0 = slice_field(slice, F_DESC0);
      engine_bins[desc0[2:0]] += slice_bins(slice);
    end
    work_limit = 0;
    for (int engine = 0; engine < 8; engine++) begin
      work_limit = (engine_bins[engine] > work_limit) ? engine_bins[engine] : work_limit;
    end
    work_limit = 5 * work_limit + 20000;
    watchdog_cycles = 100000 + 8 * work_limit;
    note($sformatf("set %s: %0d slices, %0d beats, %0d records", name, set_slices, set_beats, set_records));
  endtask

  task automatic load_init_table();
    logic [31:0] status;
    logic [31:0] word;
    for (int address = 0; address < 256; address++) begin
      init_mem[address] = 'x;
    end
    $readmemh("tests/cases/init_table.hex", init_mem);
    for (int address = 0; address < 256; address++) begin
      if ($isunknown(init_mem[address])) begin
        fail($sformatf("tests/cases/init_table.hex: word %0d unreadable", address));
      end
    end
    for (int address = 0; address < 256; address++) begin
      write_ok(REG_INIT_ADDR, 32'(address));
      for (int part = 0; part < 4; part++) begin
        word = init_mem[address][32*part +: 32];
        if (address == 0 || word !== init_mem[address - 1][32*part +: 32]) begin
          write_ok(REG_INIT_DATA0 + 12'(4 * part), word);
        end
      end
      wait_init_idle();
      write_ok(REG_INIT_WRITE, 32'h1);
    end
    wait_init_idle();
  endtask

  task automatic wait_init_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_ok(REG_STATUS, status);
      if (!status[STATUS_INIT_PENDING]) begin
        break;
      end
      polls++;
      if (polls > 2000) begin
        fail("STATUS.init_pending stays high");
      end
    end
  endtask

  task automatic load_psets();
    for (int index = 0; index < 32; index++) begin
      write_ok(REG_PSET + 12'(4 * index), pset_mem[index]);
    end
  endtask

  task automatic set_irq_enable(input logic [31:0] value);
    write_ok(REG_IRQ_ENABLE, value);
    irq_enable_value = value;
  endtask

  task automatic leave_drop_state();
    logic [31:0] data;
    drop_leaving = 1'b1;
    write_ok(REG_CTRL, 32'h3);
    expect_register(REG_STATUS, 32'h1 << STATUS_DROP, 32'h0, "drop state after CTRL.restart");
    expect_register(REG_CTRL, 32'h3, 32'h1, "CTRL after restart");
    repeat (4) @(posedge axil_clk);
    drop_expected = 1'b0;
    drop_leaving = 1'b0;
    ready_rule_from = cycle + 8;
    first_wake = 1'b1;
  endtask

  task automatic bring_up();
    logic [31:0] data;
    repeat (16) @(posedge axil_clk);
    rst_n_drive = 1'b1;
    axil_rst_n_drive = 1'b1;
    repeat (8) @(posedge axil_clk);
    checks_on = 1'b1;

    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    read_ok(REG_CONFIG, data);
    num_engines = data[3:0];
    if (num_engines < 6 || num_engines > 8) begin
      fail($sformatf("CONFIG.NUM_ENGINES = %0d", num_engines));
    end
    if (data[9:4] != 6'(QUEUE_DEPTH)) begin
      fail($sformatf("CONFIG queue depth %0d, expected %0d", data[9:4], QUEUE_DEPTH));
    end
    expect_register(REG_STATUS, 32'h1 << STATUS_DROP, 32'h1 << STATUS_DROP, "drop state after rst_n");

    load_init_table();
    load_psets();
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_INIT_DONE, 32'h1 << IRQ_INIT_DONE, "init done interrupt");
    write_ok(REG_IRQ_STATUS, IRQ_ALL);
    set_irq_enable(IRQ_ALL);
    irq_seen = 32'h0;
    irq_handler_on = 1'b1;
    leave_drop_state();
    note($sformatf("bring-up done at cycle %0d, %0d engines", cycle, num_engines));
  endtask

  function automatic void set_all_ready(input int mode, input int percent);
    for (int key = 0; key < 32; key++) begin
      ready_mode[key] = mode;
      ready_percent[key] = percent;
      ready_period[key] = 32;
      ready_state[key] = 1'b1;
    end
  endfunction

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // runs
  task automatic run_plain();
    add_set_jobs();
    dma_mode = DMA_JOBS;
    push_jobs(0, job_total);
    wait_for_jobs(work_limit);
  endtask

  // each replay goes to an engine whose clock has stopped, with its beats offered before the push
  task automatic run_wake();
    int job;
    int woken;
    woken = 0;
    dma_before_push = 1'b1;
    for (int slice = 0; slice < set_slices && woken < 3; slice++) begin
      if (!slice_replayable(slice)) begin
        continue;
      end
      wait_clk(300);
      job = add_job(slice, set_engine(slice), set_pipe(slice));
      arm_wake(set_engine(slice), WAKE_CYCLES);
      push_jobs(job, job + 1);
      wait_for_jobs(work_limit);
      woken++;
    end
    dma_before_push = 1'b0;
    wake_engine = -1;
    if (woken == 0) begin
      fail("no slice to replay on an idle engine");
    end
  endtask

  task automatic run_mixed();
    logic [31:0] data;
    longint bins_total;
    longint window;
    real figure;
    add_set_jobs();
    dma_mode = DMA_JOBS;
    push_jobs(0, job_total);
    wait_for_jobs(work_limit);
    idle_axil(32);
    window = last_done_irq_cycle - first_push_cycle;
    bins_total = 0;
    for (int engine = 0; engine < num_engines; engine++) begin
      read_ok(REG_ENG_BINS + 12'(16 * engine), data);
      bins_total += data;
    end
    if (window <= 0) begin
      fail("no slice done interrupt seen in the mixed run");
    end
    figure = real'(bins_total) / real'(num_engines) / real'(window);
    $display("FIGURE mixed_bins_per_engine_cycle %0.4f", figure);
    $display("FIGURE cycles %0d", window);
  endtask

  task automatic run_idle();
    logic [31:0] data;
    dma_mode = DMA_JUNK;
    wait_clk(200);
    dma_mode = DMA_OFF;
    wait_clk(3000);
    read_ok(REG_STATUS, data);
    if (data[7:0] != 8'h0 || data[13:8] != 6'h0 || data[STATUS_INIT_PENDING]) begin
      fail($sformatf("idle: STATUS %h", data));
    end
    for (int engine = 0; engine < num_engines; engine++) begin
      expect_register(REG_ENG_BINS + 12'(16 * engine), 32'hFFFF_FFFF, 32'h0, "idle bins");
      expect_register(REG_ENG_SLICES + 12'(16 * engine), 32'hFFFF_FFFF, 32'h0, "idle slices");
    end
    if (outputs_moved != 0 || beats_moved != 0) begin
      fail("idle: beats moved");
    end
  endtask

  // a moment with output moving and slices still open, preferably with bitstream moving as well
  task automatic wait_for_traffic();
    longint start;
    start = cycle;
    forever begin
      @(posedge clk);
      if (jobs_done >= 1 && job_total - jobs_done >= 2 && cycle - last_se_move_cycle < 4
          && (cycle - last_bs_move_cycle < 4 || cycle - start > work_limit / 8)) begin
        break;
      end
      if (cycle - start > work_limit) begin
        fail("no moment with output moving and slices open");
      end
    end
    if (cycle - last_bs_move_cycle >= 4) begin
      note("no bitstream beat moving at the reset");
    end
  endtask

  task automatic run_reset_clk();
    logic [31:0] data;
    logic [1:0] response;
    int drop_beats;
    int first_job;
    // a slow dma keeps the bitstream moving while the first slices end
    add_set_jobs();
    dma_random = 1'b1;
    dma_idle_percent = 95;
    dma_mode = DMA_JOBS;
    push_jobs(0, job_total);
    wait_for_traffic();
    irq_handler_stop();
    axil_drain();
    wait_for_traffic();
    note($sformatf("rst_n asserted at cycle %0d with %0d of %0d slices done", cycle, jobs_done, job_total));

    // one read meets the reset as it arrives, a second is presented while the reset holds
    rst_n_drive = 1'b0;
    fork
      begin
        axil_read(REG_ID, data, response);
        if (response === RESP_SLVERR) begin
          note("read met by rst_n answered SLVERR");
        end else if (response !== RESP_OKAY || data !== ID_VALUE) begin
          fail($sformatf("read met by rst_n answered %b with %h", response, data));
        end else begin
          note("read met by rst_n completed before the reset");
        end
        while (!clk_reset_window) begin
          @(posedge axil_clk);
        end
        repeat (4) @(posedge axil_clk);
        axil_read(REG_ID, data, response);
        if (last_accept_in_clk_reset) begin
          fail("read accepted while the clk logic was in reset");
        end
        if (response !== RESP_OKAY || data !== ID_VALUE) begin
          fail($sformatf("read held over rst_n answered %b with %h", response, data));
        end
      end
      begin
        while (!clk_reset_window) begin
          @(posedge clk);
        end
        dma_mode = DMA_JUNK;
        clear_scoreboard();
        irq_enable_value = 32'h0;
        repeat (24) @(posedge axil_clk);
        rst_n_drive = 1'b1;
      end
    join

    while (clk_reset_window) begin
      @(posedge clk);
    end
    @(posedge axil_clk);
    read_ok(REG_STATUS, data);
    if (!data[STATUS_DROP] || data[7:0] != 8'h0 || data[13:8] != 6'h0) begin
      fail($sformatf("STATUS %h in the first access after rst_n, expected drop state and no slices", data));
    end
    if (!reset_end_beat_moved) begin
      fail("the beat presented in the first cycle after rst_n did not move");
    end

    drop_beats = junk_moved;
    wait_clk(200);
    expect_register(REG_STATUS, 32'h1 << STATUS_DROP, 32'h1 << STATUS_DROP, "drop state before restart");
    note($sformatf("%0d beats dropped after rst_n", junk_moved - drop_beats));
    dma_mode = DMA_OFF;
    wait_clk(16);

    leave_drop_state();
    load_psets();
    write_ok(REG_IRQ_STATUS, IRQ_ALL);
    set_irq_enable(IRQ_ALL);
    irq_seen = 32'h0;
    irq_handler_on = 1'b1;
    dma_random = 1'b0;
    run_first_choice();
    first_job = job_total;
    add_set_jobs();
    dma_mode = DMA_JOBS;
    push_jobs(first_job, job_total);
    wait_for_jobs(work_limit);
    run_test_mode_pause();
  endtask

  // test_mode is raised in the middle of a CTB whose whole bitstream already sits in engine 0's
  // prefetch window, the only memory in use there. With its enables held low the slice must not
  // decode cleanly through the pause. rst_n and the init tables follow, as after a scan test.
  task automatic run_test_mode_pause();
    int job;
    int unit_record;
    int unit_length;
    int trigger;
    int key;
    int first_job;
    int base;
    int count;
    int start;
    int paused_at;
    logic [31:0] record;
    load_set("test_mode");
    watchdog_cycles = cycle + watchdog_cycles;
    load_psets();

    // longest unit
    base = slice_field(0, F_FIRST_RECORD);
    count = slice_field(0, F_RECORD_COUNT);
    unit_record = -1;
    unit_length = 0;
    start = -1;
    for (int index = 0; index < count; index++) begin
      record = record_mem[base + index];
      if (record[31:24] == REC_UNIT_START || record[31:24] == REC_SLICE_END) begin
        if (start >= 0 && index - start > unit_length) begin
          unit_record = start;
          unit_length = index - start;
        end
        start = index;
      end
    end
    trigger = unit_record + 32;
    if (unit_record < 0 || unit_length < 32 + 3 * TEST_MODE_CYCLES) begin
      fail($sformatf("test_mode set: the longest unit holds %0d records, too few for the pause", unit_length));
    end
    if (slice_field(0, F_BEAT_COUNT) > 24) begin
      fail("test_mode set: slice 0 does not fit the prefetch window");
    end

    job = add_job(0, 0, 0);
    key = 8 * job_pipe[job] + job_engine[job];
    push_jobs(job, job + 1);
    while (dma_head[0] < dma_tail[0] || pipe_index[key] < trigger || !pipe_active[key]) begin
      @(posedge clk);
      if (job_done[job] != 0) begin
        fail("test_mode slice ended before the pause");
      end
    end

    irq_handler_stop();
    axil_drain();
    checks_on = 1'b0;
    pause_job = job;
    pause_index = pipe_index[key];
    paused_at = pause_index;
    pause_records = slice_field(0, F_RECORD_COUNT);
    pause_disturbed = 1'b0;
    pause_watch = 1'b1;
    test_mode_drive = 1'b1;
    wait_clk(TEST_MODE_CYCLES);
    test_mode_drive = 1'b0;
    wait_clk(3 * TEST_MODE_CYCLES);

    // the bits fetched before the pause still give clean records for a while, so only a long
    // clean run shows a read during it
    if (!pause_disturbed && pause_index - paused_at >= 2 * TEST_MODE_CYCLES) begin
      fail($sformatf("slice decoded cleanly through %0d cycles of test_mode (records %0d to %0d of %0d), so a memory was read while test_mode was high",
                     TEST_MODE_CYCLES, paused_at, pause_index, pause_records));
    end
    note($sformatf("test_mode pause from record %0d: %s at record %0d", paused_at,
                   pause_disturbed ? "records departed" : "output stopped", pause_index));

    // rst_n, then the init tables and parameter sets before the restart
    rst_n_drive = 1'b0;
    while (!clk_reset_window) begin
      @(posedge clk);
    end
    pause_watch = 1'b0;
    clear_scoreboard();
    repeat (16) @(posedge axil_clk);
    rst_n_drive = 1'b1;
    while (clk_reset_window) begin
      @(posedge clk);
    end
    checks_on = 1'b1;
    load_init_table();
    load_psets();
    write_ok(REG_IRQ_STATUS, IRQ_ALL);
    set_irq_enable(IRQ_ALL);
    irq_seen = 32'h0;
    irq_handler_on = 1'b1;
    leave_drop_state();
    first_job = job_total;
    job = add_job(0, 0, 0);
    push_jobs(first_job, job_total);
    wait_for_jobs(work_limit);
  endtask

  // engines 0 and 1 wait together on pipe 0, which has presented nothing since the reset. The
  // round robin starts with no engine granted, so engine 0 must be presented first.
  task automatic run_first_choice();
    int shortest;
    int job_a;
    int job_b;
    longint start;
    shortest = -1;
    for (int slice = 0; slice < set_slices; slice++) begin
      if (slice_replayable(slice) && (shortest < 0 || slice_bins(slice) < slice_bins(shortest))) begin
        shortest = slice;
      end
    end
    if (shortest < 0) begin
      fail("no slice to replay for the first choice after rst_n");
    end
    if (first_present[0] >= 0) begin
      fail("bench: pipe 0 presented a beat before the first choice");
    end

    ready_mode[0] = READY_HOLD;
    ready_mode[1] = READY_HOLD;
    job_a = add_job(shortest, 0, 0);
    job_b = add_job(shortest, 1, 0);
    dma_mode = DMA_JOBS;
    push_jobs(job_a, job_b + 1);
    start = cycle;
    while (beats_taken[0] == 0 || beats_taken[1] == 0) begin
      @(posedge clk);
      if (cycle - start > work_limit) begin
        fail("engines 0 and 1 took no bitstream with pipe 0 held");
      end
    end
    wait_clk(300);
    if (first_present[0] >= 0) begin
      fail($sformatf("pipe 0 presented engine %0d with both ready bits low", first_present[0]));
    end

    // both ready bits rise in the same cycle
    ready_mode[0] = READY_ALWAYS;
    ready_mode[1] = READY_ALWAYS;
    wait_for_jobs(work_limit);
    if (first_present[0] != 0) begin
      fail($sformatf("first beat on pipe 0 after rst_n came from engine %0d, expected engine 0", first_present[0]));
    end
  endtask

  task automatic run_reset_axil();
    logic [31:0] data;
    logic [1:0] response;
    longint outputs_before;
    longint done_cycle;
    // a slow dma keeps the bitstream moving while the first slices end
    add_set_jobs();
    dma_random = 1'b1;
    dma_idle_percent = 95;
    dma_mode = DMA_JOBS;
    push_jobs(0, job_total);
    wait_for_traffic();
    irq_handler_stop();
    axil_drain();
    wait_for_traffic();
    note($sformatf("axil_rst_n asserted at cycle %0d with %0d of %0d slices done", cycle, jobs_done, job_total));

    axil_rst_n_drive = 1'b0;
    while (!axil_reset_window) begin
      @(posedge axil_clk);
    end
    outputs_before = outputs_moved;
    fork
      begin
        repeat (12) @(posedge axil_clk);
        axil_rst_n_drive = 1'b1;
      end
      begin
        repeat (2) @(posedge axil_clk);
        axil_read(REG_ID, data, response);
        done_cycle = axil_cycle;
      end
    join
    if (last_accept_in_axil_reset) begin
      fail("read accepted while the axil_clk logic was in reset");
    end
    if (response !== RESP_OKAY || data !== ID_VALUE) begin
      fail($sformatf("read presented over axil_rst_n answered %b with %h", response, data));
    end
    if (done_cycle - axil_release_cycle > 12) begin
      fail($sformatf("read presented over axil_rst_n took %0d axil_clk cycles after release",
                     done_cycle - axil_release_cycle));
    end
    if (outputs_moved == outputs_before && jobs_done < job_total) begin
      fail("no output beat moved while only axil_rst_n was asserted");
    end
    note($sformatf("%0d output beats moved during axil_rst_n", outputs_moved - outputs_before));
    dma_random = 1'b0;
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, IRQ_ALL, "IRQ_ENABLE kept over axil_rst_n");
    irq_handler_on = 1'b1;
    wait_for_jobs(work_limit);
  endtask

  task automatic run_errors();
    logic [31:0] data;
    logic [1:0] response;
    int replay [$];
    int first_job;
    int job;
    int cut_jobs;
    bit bad_tag_tested;
    longint start;
    add_set_jobs();

    // a slice cut short needs a later slice on its engine to end its input
    cut_jobs = 0;
    for (int cut = 0; cut < job_total; cut++) begin
      if (!slice_open_end(job_slice[cut])) begin
        continue;
      end
      cut_jobs++;
      job = cut + 1;
      while (job < job_total && job_engine[job] != job_engine[cut]) begin
        job++;
      end
      if (job >= job_total) begin
        fail($sformatf("errors set: %s is cut short and has no later slice on its engine", job_name(cut)));
      end
      note($sformatf("%s sends %0d beats without bs_in_last, %s follows", job_name(cut),
                     slice_field(job_slice[cut], F_BEAT_COUNT), job_name(job)));
    end
    if (cut_jobs == 0) begin
      fail("errors set has no slice cut short");
    end

    dma_mode = DMA_JOBS;
    push_jobs(0, job_total);

    // beats tagged with a missing engine, among the slices' beats
    bad_tag_tested = 1'b0;
    if (num_engines < 8) begin
      bad_tag_moved = 0;
      bad_tag_left = 5;
    end else begin
      note("bad tag check skipped: NUM_ENGINES is 8");
    end
    wait_for_jobs(work_limit);
    if (num_engines < 8) begin
      start = cycle;
      while (bad_tag_left > 0 && cycle - start < 400) begin
        @(posedge clk);
      end
      if (bad_tag_moved != 5) begin
        fail($sformatf("%0d of 5 beats with a tag at or above NUM_ENGINES moved", bad_tag_moved));
      end
      idle_axil(8);
      expect_register(REG_BAD_TAG_COUNT, 32'hFFFF_FFFF, 32'd5, "BAD_TAG_COUNT");
      bad_tag_tested = 1'b1;
    end

    // pushes naming missing engines, with dispatch held off so that a kept one stays in the queue
    if (num_engines < 8) begin
      write_ok(REG_CTRL, 32'h0);
      for (int engine = num_engines; engine < 8; engine++) begin
        write_ok(REG_DESC0, {job_desc0[0][31:3], 3'(engine)});
        axil_write(REG_DESC_PUSH, 32'h1, response);
        if (response !== RESP_SLVERR) begin
          fail($sformatf("DESC_PUSH naming engine %0d answered %b, expected SLVERR", engine, response));
        end
      end
      expect_register(REG_STATUS, 32'h3F << 8, 32'h0, "queue count after pushes to missing engines");
      write_ok(REG_CTRL, 32'h1);
    end else begin
      note("push to a missing engine skipped: NUM_ENGINES is 8");
    end

    // queue overflow with dispatch held off
    for (int slice = 0; slice < set_slices; slice++) begin
      if (slice_replayable(slice)) begin
        replay.push_back(slice);
      end
    end
    if (replay.size() == 0) begin
      fail("errors set has no slice without error to replay");
    end
    // no two queued slices share engine, pipe and slice, so a push written over a queued entry loses
    // a slice that the scoreboard waits for
    if (QUEUE_DEPTH > 4 * num_engines && replay.size() < 2) begin
      fail("errors set has too few slices to fill the queue with distinct descriptors");
    end
    write_ok(REG_CTRL, 32'h0);
    first_job = job_total;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      job = add_job(replay[(index / (4 * num_engines)) % replay.size()], index % num_engines,
                    (index / num_engines) % 4);
    end
    for (int index = first_job; index < job_total; index++) begin
      push_job(index);
    end
    read_ok(REG_STATUS, data);
    if (data[13:8] != 6'(QUEUE_DEPTH) || !data[STATUS_QUEUE_FULL]) begin
      fail($sformatf("STATUS %h after %0d pushes with dispatch off", data, QUEUE_DEPTH));
    end
    axil_write(REG_DESC_PUSH, 32'h1, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("push to a full queue answered %b", response));
    end
    repeat (4) @(posedge axil_clk);
    irq_handler_stop();
    read_ok(REG_IRQ_STATUS, data);
    irq_seen = irq_seen | data;
    if (!irq_seen[IRQ_OVERFLOW]) begin
      fail($sformatf("IRQ_STATUS %h after a push to a full queue", data));
    end
    irq_handler_on = 1'b1;
    expect_register(REG_STATUS, 32'h3F << 8, 32'(QUEUE_DEPTH) << 8, "queue count after overflow");
    write_ok(REG_CTRL, 32'h1);
    wait_for_jobs(work_limit);
    expect_overflow = 1'b1;
    expect_bad_tag = bad_tag_tested;
    run_refused_wake();
    run_late_error_input();
    run_second_set("limits");
  endtask

  // a dependent segment of another stream than engine 0's last slice, pushed once the engine's
  // clock has stopped. it ends after the CTB address setup, so its only beat times the slice start.
  task automatic run_refused_wake();
    int last;
    int refused;
    int job;
    logic [31:0] desc0;
    last = -1;
    for (int index = 0; index < job_total; index++) begin
      if (job_engine[index] == 0) begin
        last = index;
      end
    end
    refused = -1;
    for (int slice = 0; slice < set_slices && refused < 0; slice++) begin
      desc0 = slice_field(slice, F_DESC0);
      if (desc0[15] && slice_error_code(slice) == ERR_DEPENDENT_ORDER
          && (last < 0 || desc0[12:7] != job_desc0[last][12:7])) begin
        refused = slice;
      end
    end
    if (refused < 0) begin
      fail("errors set has no dependent segment to refuse on engine 0");
    end
    wait_clk(300);
    job = add_job(refused, 0, 0);
    arm_wake(0, WAKE_CYCLES);
    push_jobs(job, job + 1);
    wait_for_jobs(work_limit);
    if (job_end_cycle[job] - wake_ready_cycle != REFUSED_BEAT_CYCLES) begin
      fail($sformatf("%s: its beat left %0d cycles after bs_in_ready[0] rose, expected exactly %0d", job_name(job),
                     job_end_cycle[job] - wake_ready_cycle, REFUSED_BEAT_CYCLES));
    end
  endtask

  // an unsupported slice is refused before its first bit but ends only once its beats are discarded.
  // each one is pushed with a replay behind it on its engine and that engine's bitstream held back,
  // so the replay decodes only if the late beats of the refused slice are discarded.
  task automatic run_late_error_input();
    int replay;
    int first_job;
    int job;
    int engine;
    int count;
    replay = -1;
    for (int slice = 0; slice < set_slices && replay < 0; slice++) begin
      if (slice_replayable(slice)) begin
        replay = slice;
      end
    end
    if (replay < 0) begin
      fail("errors set has no slice to replay behind an unsupported one");
    end
    count = 0;
    for (int slice = 0; slice < set_slices; slice++) begin
      if (slice_error_code(slice) != ERR_UNSUPPORTED) begin
        continue;
      end
      engine = set_engine(slice);
      first_job = job_total;
      job = add_job(slice, engine, set_pipe(slice));
      job = add_job(replay, engine, set_pipe(replay));
      dma_held[engine] = 1'b1;
      push_jobs(first_job, job_total);
      wait_clk(600);
      dma_held[engine] = 1'b0;
      wait_for_jobs(work_limit);
      count++;
    end
    if (count == 0) begin
      fail("errors set has no unsupported slice to hold back");
    end
  endtask

  // every engine starts a slice while its bitstream is held back
  task automatic run_late_input();
    int replay [$];
    int first_job;
    int job;
    for (int slice = 0; slice < set_slices; slice++) begin
      if (slice_replayable(slice)) begin
        replay.push_back(slice);
      end
    end
    if (replay.size() == 0) begin
      fail("no slice to replay with its bitstream held back");
    end
    first_job = job_total;
    for (int engine = 0; engine < num_engines; engine++) begin
      job = add_job(replay[engine % replay.size()], engine, engine % 4);
      dma_held[engine] = 1'b1;
    end
    push_jobs(first_job, job_total);
    wait_clk(600);
    if (jobs_done != first_job) begin
      fail("a slice ended while its bitstream was held back");
    end
    for (int engine = 0; engine < num_engines; engine++) begin
      dma_held[engine] = 1'b0;
    end
    wait_for_jobs(work_limit);
  endtask

  // every engine decodes an H.264 slice with its beats far apart, so that decoding waits for input
  // inside the slice
  task automatic run_slow_input();
    int first_job;
    int job;
    int count;
    int slice;
    logic [31:0] desc0;
    first_job = job_total;
    count = 0;
    for (int engine = 0; engine < num_engines; engine++) begin
      for (int step = 0; step < set_slices; step++) begin
        slice = (engine + step) % set_slices;
        desc0 = slice_field(slice, F_DESC0);
        if (slice_replayable(slice) && pset_mem[8 * desc0[6:5]][0] == 1'b0) begin
          job = add_job(slice, engine, engine % 4);
          count++;
          break;
        end
      end
    end
    if (count != num_engines) begin
      fail("no H.264 slice to replay with its beats far apart");
    end
    dma_gap = 200;
    push_jobs(first_job, job_total);
    wait_for_jobs(work_limit);
    dma_gap = 0;
  endtask

  // each engine holds a slice of each parameter set in turn, its pipes held, while STATUS is read
  task automatic check_sets_in_use();
    int by_set [4];
    logic [31:0] desc0;
    logic [31:0] data;
    logic [3:0] expected;
    int first_job;
    int job;
    int set;
    int polls;
    for (int index = 0; index < 4; index++) begin
      by_set[index] = -1;
    end
    for (int slice = 0; slice < set_slices; slice++) begin
      desc0 = slice_field(slice, F_DESC0);
      set = desc0[6:5];
      if (slice_replayable(slice) && (by_set[set] < 0 || slice_bins(slice) < slice_bins(by_set[set]))) begin
        by_set[set] = slice;
      end
    end
    for (int index = 0; index < 4; index++) begin
      if (by_set[index] < 0) begin
        fail($sformatf("no slice of parameter set %0d to replay", index));
      end
    end

    for (int group = 0; group < num_engines; group += 4) begin
      for (int turn = 0; turn < 4; turn++) begin
        expected = 4'h0;
        first_job = job_total;
        set_all_ready(READY_HOLD, 0);
        for (int engine = group; engine < group + 4 && engine < num_engines; engine++) begin
          set = (engine + turn) % 4;
          job = add_job(by_set[set], engine, engine % 4);
          expected[set] = 1'b1;
        end
        push_jobs(first_job, job_total);
        polls = 0;
        forever begin
          read_ok(REG_STATUS, data);
          if (data[13:8] == 6'h0) begin
            break;
          end
          polls++;
          if (polls > 200) begin
            fail($sformatf("STATUS %h: slices stay queued with their engines idle", data));
          end
        end
        idle_axil(8);
        read_ok(REG_STATUS, data);
        if (data[23:20] !== expected) begin
          fail($sformatf("STATUS %h with engines %0d and up holding slices of sets %b", data, group, expected));
        end
        set_all_ready(READY_BURST, 8);
        wait_for_jobs(work_limit);
      end
    end
  endtask

  // slices of another set once this set's slices have ended
  task automatic switch_set(input string name);
    load_set(name);
    watchdog_cycles = cycle + watchdog_cycles;
    load_psets();
  endtask

  task automatic run_second_set(input string name);
    int first_job;
    switch_set(name);
    first_job = job_total;
    add_set_jobs();
    push_jobs(first_job, job_total);
    wait_for_jobs(work_limit);
  endtask

  // ENG_BINS of every engine past the carry into its upper half
  task automatic run_bins_carry();
    int big;
    int first_job;
    int job;
    big = -1;
    for (int slice = 0; slice < set_slices; slice++) begin
      if (slice_replayable(slice) && (big < 0 || slice_bins(slice) > slice_bins(big))) begin
        big = slice;
      end
    end
    if (big < 0) begin
      fail("no slice to replay for the counter carry");
    end
    forever begin
      first_job = job_total;
      for (int engine = 0; engine < num_engines; engine++) begin
        if (expect_bins[engine] < 32'd70000) begin
          job = add_job(big, engine, engine % 4);
        end
      end
      if (job_total == first_job) begin
        break;
      end
      push_jobs(first_job, job_total);
      wait_for_jobs(work_limit);
    end
  endtask

  task automatic run_backpressure();
    int replay [$];
    int big;
    int job_a;
    int job_b;
    int job;
    int first_job;
    longint start;
    longint reference [8];
    longint slowed [8];
    int stalled;
    for (int slice = 0; slice < set_slices; slice++) begin
      if (slice_replayable(slice)) begin
        replay.push_back(slice);
      end
    end
    if (replay.size() < 2) begin
      fail("basic set has fewer than two slices to replay");
    end
    big = replay[0];
    foreach (replay[index]) begin
      if (slice_field(replay[index], F_RECORD_COUNT) > slice_field(big, F_RECORD_COUNT)) begin
        big = replay[index];
      end
    end
    dma_mode = DMA_JOBS;

    // pipe 0 holds engine 0 until engine 1's slice on the same pipe has ended
    ready_mode[0] = READY_HOLD;
    job_a = add_job(big, 0, 0);
    job_b = add_job(replay[0] == big ? replay[1] : replay[0], 1, 0);
    push_jobs(job_a, job_a + 1);
    start = cycle;
    stalled = 0;
    while (dma_head[0] < dma_tail[0] && stalled < 500) begin
      @(posedge clk);
      stalled = (bs_in_ready[0] === 1'b1) ? 0 : stalled + 1;
      if (cycle - start > work_limit) begin
        fail("engine 0 neither took its bitstream nor stalled");
      end
    end
    wait_clk(200);
    push_jobs(job_b, job_b + 1);
    start = cycle;
    while (job_done[job_b] == 0) begin
      @(posedge axil_clk);
      if (cycle - start > work_limit) begin
        fail("engine 1's slice on pipe 0 did not end while the pipe held off engine 0");
      end
    end
    if (job_done[job_a] != 0) begin
      fail("bench: held slice completed");
    end
    note($sformatf("engine 1's slice ended %0d cycles after its push with engine 0 held", cycle - start));
    ready_mode[0] = READY_ALWAYS;
    wait_for_jobs(work_limit);

    // reference run without engine 0
    first_job = job_total;
    for (int engine = 1; engine < num_engines; engine++) begin
      job = add_job(replay[engine % replay.size()], engine, engine % 4);
    end
    push_jobs(first_job, job_total);
    wait_for_jobs(work_limit);
    for (int engine = 1; engine < num_engines; engine++) begin
      job = first_job + engine - 1;
      reference[engine] = job_end_cycle[job] - job_push_cycle[job];
    end

    // the same with a slow pipe for engine 0
    ready_mode[0] = READY_SLOW;
    ready_period[0] = 64;
    job_a = add_job(big, 0, 0);
    push_jobs(job_a, job_a + 1);
    wait_clk(300);
    first_job = job_total;
    for (int engine = 1; engine < num_engines; engine++) begin
      job = add_job(replay[engine % replay.size()], engine, engine % 4);
    end
    push_jobs(first_job, job_total);
    start = cycle;
    for (int engine = 1; engine < num_engines; engine++) begin
      job = first_job + engine - 1;
      while (job_done[job] == 0) begin
        @(posedge axil_clk);
        if (cycle - start > work_limit) begin
          fail($sformatf("engine %0d did not finish beside the slow engine", engine));
        end
      end
      slowed[engine] = job_end_cycle[job] - job_push_cycle[job];
      if (slowed[engine] > reference[engine] + reference[engine] / 10 + 64) begin
        fail($sformatf("engine %0d took %0d cycles beside a slow engine 0, %0d alone", engine, slowed[engine],
                       reference[engine]));
      end
    end
    if (job_done[job_a] != 0) begin
      note("engine 0 finished before the others, so its slow pipe did not hold it back");
    end
    ready_mode[0] = READY_ALWAYS;
    wait_for_jobs(work_limit);
    run_late_input();
    run_slow_input();
  endtask

  task automatic same_cycle_write_read(input logic [11:0] address, input logic [31:0] value,
                                       output logic [31:0] data);
    int ticket;
    post_access(1'b1, 1'b1, 1'b0, address, value, address, ticket);
    wait (reply_ticket >= ticket);
    data = reply_read_data;
    if (reply_write_response !== RESP_OKAY || reply_read_response !== RESP_OKAY) begin
      fail("write and read in the same cycle were not both answered OKAY");
    end
  endtask

  task automatic run_stress();
    logic [31:0] data;
    logic [1:0] response;
    int first_copy;
    int job;
    dma_random = 1'b1;
    dma_idle_percent = 20;
    set_all_ready(READY_BURST, 8);
    add_set_jobs();
    first_copy = job_total;
    for (int slice = 0; slice < set_slices; slice++) begin
      if (slice_replayable(slice)) begin
        job = add_job(slice, set_engine(slice), (set_pipe(slice) + 1) % 4);
      end
    end
    if (job_total - first_copy < 2) begin
      fail("basic set has fewer than two slices to replay");
    end
    dma_mode = DMA_JOBS;
    push_jobs(0, first_copy);

    // pipes held, so that the engines keep their slices through the register checks
    set_all_ready(READY_HOLD, 0);

    // same-cycle write and read, write first
    same_cycle_write_read(REG_IRQ_ENABLE, 32'h0, data);
    if (data !== 32'h0) begin
      fail($sformatf("read beside a write of 0 to IRQ_ENABLE returned %h", data));
    end
    same_cycle_write_read(REG_IRQ_ENABLE, IRQ_ALL, data);
    if (data !== IRQ_ALL) begin
      fail($sformatf("read beside a write of %h to IRQ_ENABLE returned %h", IRQ_ALL, data));
    end

    // partial strobes change only their own bytes
    write_ok(REG_DESC2, 32'h1122_3344);
    write_strobe = 4'b0101;
    write_ok(REG_DESC2, 32'hAABB_CCDD);
    write_strobe = 4'b1110;
    write_ok(REG_CTRL, 32'h0);
    write_strobe = 4'b0001;
    write_ok(REG_IRQ_ENABLE, 32'h0);
    write_strobe = 4'hF;
    expect_register(REG_DESC2, 32'hFFFF_FFFF, 32'h11BB_33DD, "DESC2 after a write with strobe 0101");
    expect_register(REG_CTRL, 32'h3, 32'h1, "CTRL after a write of 0 with strobe 1110");
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, IRQ_ALL & 32'hFFFF_FF00,
                    "IRQ_ENABLE after a write of 0 with strobe 0001");
    set_irq_enable(IRQ_ALL);

    // a parameter set named by a queued or running slice cannot be written
    read_ok(REG_STATUS, data);
    if (data[23:20] == 4'h0) begin
      note("no parameter set in use after the pushes, so the in-use write was not tried");
    end else begin
      for (int set = 0; set < 4; set++) begin
        if (data[20 + set]) begin
          axil_write(REG_PSET + 12'(32 * set + 28), pset_mem[8 * set + 7], response);
          if (response !== RESP_SLVERR) begin
            fail($sformatf("write to parameter set %0d while in use answered %b, expected SLVERR", set, response));
          end
          break;
        end
      end
    end

    // rewrite init word 0 with its own contents while slices run, with no strobe set
    write_ok(REG_INIT_ADDR, 32'd0);
    for (int part = 0; part < 4; part++) begin
      write_ok(REG_INIT_DATA0 + 12'(4 * part), init_mem[0][32*part +: 32]);
    end
    write_strobe = 4'b0000;
    write_ok(REG_INIT_WRITE, 32'h0);
    write_strobe = 4'hF;
    read_ok(REG_STATUS, data);
    if (data[7:0] == 8'h0) begin
      note("no engine busy at the init write, so the pending word was not tried");
    end else if (!data[STATUS_INIT_PENDING]) begin
      fail($sformatf("STATUS %h after INIT_WRITE with engines busy, expected init pending", data));
    end else begin
      axil_write(REG_INIT_WRITE, 32'h1, response);
      if (response !== RESP_SLVERR) begin
        fail($sformatf("INIT_WRITE while STATUS.init_pending answered %b, expected SLVERR", response));
      end

      // a word sent from the live registers would spoil word 0 or word 160, which the H.264 and HEVC
      // I slices pushed next read
      write_ok(REG_INIT_ADDR, 32'd160);
      for (int part = 0; part < 4; part++) begin
        write_ok(REG_INIT_DATA0 + 12'(4 * part), ~init_mem[0][32*part +: 32]);
      end
      read_ok(REG_STATUS, data);
      if (!data[STATUS_INIT_PENDING]) begin
        note("init word sent before INIT_ADDR and INIT_DATA were rewritten");
      end
    end
    set_all_ready(READY_BURST, 8);

    push_strobe = 4'b0000;
    push_jobs(first_copy, first_copy + 1);
    push_strobe = 4'b0010;
    push_jobs(first_copy + 1, first_copy + 2);
    push_strobe = 4'hF;
    push_jobs(first_copy + 2, job_total);
    wait_for_jobs(work_limit);
    wait_init_idle();
    check_sets_in_use();
  endtask

  function automatic bit slice_h264(input int slice, input int slice_type);
    logic [31:0] desc0;
    desc0 = slice_field(slice, F_DESC0);
    return pset_mem[8 * desc0[6:5]][0] == 1'b0 && int'(desc0[14:13]) == slice_type;
  endfunction

  // each error slice longer than the prefetch window goes alone to an idle engine, with its beats
  // offered in about 40% of the cycles. the engine must take every beat before its done bit is set.
  task automatic run_discard();
    logic [31:0] status;
    logic [3:0] code;
    bit [4:0] codes;
    int job;
    int engine;
    int count;
    longint start;
    codes = 5'b0;
    count = 0;
    dma_mode = DMA_JOBS;
    for (int slice = 0; slice < set_slices; slice++) begin
      code = slice_error_code(slice);
      if (code == ERR_NONE || code == ERR_TRUNCATED || slice_field(slice, F_BEAT_COUNT) <= WINDOW_BEATS) begin
        continue;
      end
      codes[code] = 1'b1;
      engine = count % num_engines;
      count++;
      wait_clk(300);
      irq_handler_stop();
      job = add_job(slice, engine, set_pipe(slice));
      dma_random = 1'b1;
      dma_idle_percent = 60;
      push_jobs(job, job + 1);
      start = cycle;
      while (dma_head[engine] < dma_tail[engine] || job_done[job] == 0) begin
        read_ok(REG_IRQ_STATUS, status);
        if (status[engine] && dma_head[engine] < dma_tail[engine]) begin
          fail($sformatf("%s: slice done interrupt with %s", job_name(job), input_left(job)));
        end
        if (status != 32'h0) begin
          irq_seen = irq_seen | status;
          write_ok(REG_IRQ_STATUS, status);
        end
        if (cycle - start > DISCARD_CYCLES) begin
          fail($sformatf("%s: %s and %0d records out %0d cycles after the push, ready %b", job_name(job),
                         input_left(job), pipe_index[8 * job_pipe[job] + engine], cycle - start,
                         bs_in_ready[engine]));
        end
      end
      dma_random = 1'b0;
      irq_handler_on = 1'b1;
      note($sformatf("%s: code %0d, %0d beats discarded, SLICE_END %0d cycles after the push", job_name(job), code,
                     slice_field(slice, F_BEAT_COUNT), job_end_cycle[job] - start));
    end
    if (codes[4:2] != 3'b111) begin
      fail($sformatf("discard set lacks an error slice of code 2, 3 or 4 longer than %0d beats", WINDOW_BEATS));
    end
  endtask

  task automatic run_held_slices(input int slices [$], input int engine, input int hold);
    int first_job;
    int job;
    first_job = job_total;
    foreach (slices[index]) begin
      job = add_job(slices[index], engine, set_pipe(slices[index]));
    end
    dma_held[engine] = 1'b1;
    push_jobs(first_job, job_total);
    wait_clk(hold);
    dma_held[engine] = 1'b0;
    wait_for_jobs(work_limit);
  endtask

  // error slices in a row, then a good H.264 P slice, on one engine whose bitstream arrives in order
  // only after all of them have been issued
  task automatic run_late_errors();
    int dependent [$];
    int malformed [$];
    int unsupported [$];
    int good [$];
    logic [31:0] desc0;
    for (int slice = 0; slice < set_slices; slice++) begin
      desc0 = slice_field(slice, F_DESC0);
      case (slice_error_code(slice))
        ERR_DEPENDENT_ORDER: dependent.push_back(slice);
        ERR_MALFORMED: malformed.push_back(slice);
        ERR_UNSUPPORTED: unsupported.push_back(slice);
        ERR_NONE: begin
          if (slice_replayable(slice) && slice_h264(slice, 1)) begin
            good.push_back(slice);
          end
        end
        default: ;
      endcase
    end
    if (dependent.size() < 2 || malformed.size() < 2 || unsupported.size() < 2 || good.size() < 2) begin
      fail("discard set lacks the error slices or H.264 P slices to run in a row");
    end
    dma_mode = DMA_JOBS;

    run_held_slices('{dependent[0], dependent[1], good[0]}, 1, 450);
    run_held_slices('{unsupported[0], malformed[0], dependent[0], malformed[1], good[1]}, 2, 300);
    run_held_slices('{malformed[1], unsupported[1], dependent[1], good[0]}, 0, 600);
    run_held_slices('{dependent[1], dependent[0], unsupported[0], unsupported[1], good[1]}, num_engines - 1, 500);
  endtask

  task automatic write_init_word(input int address, input logic [127:0] value);
    write_ok(REG_INIT_ADDR, 32'(address));
    for (int part = 0; part < 4; part++) begin
      write_ok(REG_INIT_DATA0 + 12'(4 * part), value[32*part +: 32]);
    end
  endtask

  task automatic run_on_every_engine(input int slices [$]);
    int first_job;
    int job;
    first_job = job_total;
    for (int engine = 0; engine < num_engines; engine++) begin
      foreach (slices[index]) begin
        job = add_job(slices[index], engine, (engine + index) % 4);
      end
    end
    push_jobs(first_job, job_total);
    wait_for_jobs(work_limit);
  endtask

  // word A is taken while a slice runs and word B is staged behind it. the INIT_WRITE of word B goes
  // 0 to INIT_ROUNDS - 1 axil_clk cycles after the done interrupt of that slice, one offset a round,
  // and is retried on SLVERR, so over the rounds it is taken in each of the first cycles after word
  // A's broadcast. both words are spoiled first, so a word sent with mixed data or not sent at all
  // changes the I slices decoded afterwards.
  task automatic run_init_retry();
    int checks [$];
    int blocker;
    int job;
    int key;
    int refused;
    int waited;
    logic [31:0] status;
    logic [1:0] response;
    blocker = -1;
    for (int slice = 0; slice < set_slices; slice++) begin
      if (slice_replayable(slice) && slice_h264(slice, 0)) begin
        checks.push_back(slice);
      end else if (slice_replayable(slice) && slice_h264(slice, 1) && blocker < 0) begin
        blocker = slice;
      end
    end
    if (checks.size() == 0 || blocker < 0) begin
      fail("discard set lacks H.264 I slices or an H.264 P slice for the init retry");
    end
    dma_mode = DMA_JOBS;
    run_on_every_engine(checks);

    for (int round = 0; round < INIT_ROUNDS; round++) begin
      wait_init_idle();
      write_init_word(INIT_WORD_A, ~init_mem[INIT_WORD_A]);
      write_done(REG_INIT_WRITE, 32'h1);
      wait_init_idle();
      write_init_word(INIT_WORD_B, ~init_mem[INIT_WORD_B]);
      write_done(REG_INIT_WRITE, 32'h1);
      wait_init_idle();

      // the blocker's contexts come from words 40 and up, and its pipe holds it running
      job = add_job(blocker, round % num_engines, set_pipe(blocker));
      key = 8 * job_pipe[job] + job_engine[job];
      ready_mode[key] = READY_HOLD;
      push_jobs(job, job + 1);
      do begin
        read_ok(REG_STATUS, status);
      end while (!status[job_engine[job]]);

      write_init_word(INIT_WORD_A, init_mem[INIT_WORD_A]);
      write_done(REG_INIT_WRITE, 32'h1);
      expect_register(REG_STATUS, 32'h1 << STATUS_INIT_PENDING, 32'h1 << STATUS_INIT_PENDING,
                      "init pending after INIT_WRITE with a slice running");
      write_init_word(INIT_WORD_B, init_mem[INIT_WORD_B]);
      if (job_done[job] != 0) begin
        fail("bench: the blocking slice ended with its pipe held");
      end

      // the init done interrupt comes too late to time word B, because word A's broadcast is
      // already over when software sees it. the done interrupt of the blocker comes ahead of the
      // broadcast, so it alone drives irq until word B is taken.
      irq_handler_stop();
      set_irq_enable(32'h1 << job_engine[job]);
      axil_drain();
      if (irq !== 1'b0) begin
        fail($sformatf("%s: irq high before its pipe was opened", job_name(job)));
      end
      ready_mode[key] = READY_ALWAYS;
      waited = 0;
      while (irq !== 1'b1) begin
        @(posedge axil_clk);
        waited++;
        if (waited > DISCARD_CYCLES) begin
          fail($sformatf("%s: no done interrupt after its pipe was opened", job_name(job)));
        end
      end
      idle_axil(round);

      refused = 0;
      forever begin
        axil_write(REG_INIT_WRITE, 32'h1, response);
        if (response === RESP_OKAY) begin
          break;
        end
        if (response !== RESP_SLVERR) begin
          fail($sformatf("INIT_WRITE answered %b", response));
        end
        refused++;
        if (refused > 2000) begin
          fail("INIT_WRITE refused with SLVERR 2000 times");
        end
      end
      set_irq_enable(IRQ_ALL);
      irq_handler_on = 1'b1;
      wait_for_jobs(work_limit);
      wait_init_idle();
      note($sformatf("round %0d: INIT_WRITE of word %0d %0d axil_clk cycles after the done interrupt, refused %0d times",
                     round, INIT_WORD_B, round, refused));
      run_on_every_engine(checks);
    end
  endtask

  // main sequence
  initial begin
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    rst_n_drive = 1'b0;
    axil_rst_n_drive = 1'b0;
    master_busy = 1'b0;
    bs_in_valid = 1'b0;
    bs_in_data = 128'h0;
    bs_in_engine = 3'h0;
    bs_in_first = 1'b0;
    bs_in_last = 1'b0;
    se_out_ready = 32'h0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 12'h0;
    s_axil_awprot = 3'h0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'h0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'h0;
    s_axil_arprot = 3'h0;
    s_axil_rready = 1'b1;
    queue_head = 0;
    queue_tail = 0;
    reply_ticket = 0;
    write_strobe = 4'hF;
    push_strobe = 4'hF;
    dma_before_push = 1'b0;
    for (int engine = 0; engine < 8; engine++) begin
      dma_held[engine] = 1'b0;
      last_job_beat[engine] = -1000;
    end
    dma_gap = 0;
    rdata_armed = 1'b0;
    wake_engine = -1;
    wake_expected = 0;
    wake_accept_cycle = -1;
    wake_ready_cycle = -1;
    first_wake = 1'b0;
    test_mode_drive = 1'b0;
    pause_watch = 1'b0;
    pause_disturbed = 1'b0;
    pause_job = -1;
    pause_index = 0;
    pause_records = 0;
    expect_overflow = 1'b0;
    expect_bad_tag = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 9'h0;

    cycle = 0;
    axil_cycle = 0;
    num_engines = 8;
    checks_on = 1'b0;
    rng_state = 32'h1234_5678;
    if ($value$plusargs("seed=%d", rng_state)) begin
      rng_state = rng_state ^ 32'h9E37_79B9;
    end
    if (rng_state == 0) begin
      rng_state = 1;
    end
    dma_mode = DMA_OFF;
    dma_random = 1'b0;
    dma_idle_percent = 0;
    dma_next = 0;
    present_kind = PRESENT_NONE;
    present_job = 0;
    bad_tag_left = 0;
    bad_tag_moved = 0;
    junk_moved = 0;
    beats_moved = 0;
    outputs_moved = 0;
    last_bs_move_cycle = -100;
    last_se_move_cycle = -100;
    rst_low_count = 0;
    rst_high_count = 0;
    clk_reset_window = 1'b0;
    reset_seen = 1'b0;
    drop_expected = 1'b0;
    drop_leaving = 1'b0;
    reset_end_beat_moved = 1'b0;
    for (int pipe = 0; pipe < 4; pipe++) begin
      first_present[pipe] = -1;
    end
    ready_rule_from = 0;
    axil_low_count = 0;
    axil_reset_window = 1'b0;
    axil_release_cycle = 0;
    axil_writes_open = 0;
    axil_reads_open = 0;
    irq_prev = 1'b0;
    last_irq_rise = -1;
    last_service_cycle = -1;
    last_done_irq_cycle = -1;
    irq_quiet_until = 0;
    irq_enable_value = 32'h0;
    for (int engine = 0; engine < 8; engine++) begin
      last_busy_cycle[engine] = -1000;
    end
    set_all_ready(READY_ALWAYS, 100);
    clear_scoreboard();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    watchdog_cycles = 200000;
    note($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));

    case (test_name)
      "idle", "reset_clk", "reset_axil", "backpressure", "stress": set_name = "basic";
      default: set_name = test_name;
    endcase
    load_set(set_name);
    bring_up();
    // the run proper, after the init tables are loaded, is the window that power is measured over
    $display("FIGURE window_start_ns %0.3f", $realtime);

    case (test_name)
      "workload": run_plain();
      "mixed": run_mixed();
      "idle": run_idle();
      "two_busy": run_plain();
      "reset_clk": run_reset_clk();
      "reset_axil": run_reset_axil();
      "errors": begin
        run_errors();
        switch_set("discard");
        run_discard();
        run_late_errors();
      end
      "backpressure": run_backpressure();
      "wavefront": run_plain();
      "tiles_pcm": begin
        run_plain();
        run_bins_carry();
        run_second_set("tiles_rows");
      end
      "basic": begin
        set_all_ready(READY_RANDOM, 70);
        run_plain();
        run_wake();
        run_second_set("corners");
      end
      "stress": begin
        run_stress();
        switch_set("discard");
        run_init_retry();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE window_end_ns %0.3f", $realtime);
    check_end_state();

    $display("BENCH PASS");
    $finish;
  end

endmodule
