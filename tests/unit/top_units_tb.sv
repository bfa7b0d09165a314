module top_units_tb;

  import cabac_pkg::*;

  localparam int ENGINES = 8;

  logic clk;
  logic axil_clk;
  logic rst_n;
  logic axil_rst_n;
  int   errors;
  int   cycle;

  // clk and axil_clk = clk / 2, rising edges together
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    axil_clk = 1'b0;
    #5 axil_clk = 1'b1;
    forever #10 axil_clk = ~axil_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // clk domain reset shared by the units
  logic rst_n_ports;
  logic rst_n_logic;

  reset_sync u_clk_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_ports(rst_n_ports),
    .rst_n_logic(rst_n_logic)
  );

  logic axil_rst_n_ports;
  logic axil_rst_n_logic;

  reset_sync u_axil_reset (
    .clk(axil_clk),
    .rst_n_in(axil_rst_n),
    .rst_n_ports(axil_rst_n_ports),
    .rst_n_logic(axil_rst_n_logic)
  );

  // crossbar with engine models
  logic [ENGINES-1:0]        xbar_start;
  logic [ENGINES-1:0][1:0]   xbar_start_pipe;
  logic [ENGINES-1:0]        xbar_spread;
  logic [15:0]               xbar_start_beats;
  logic [ENGINES-1:0]        se_valid;
  logic [ENGINES-1:0]        se_ready;
  logic [ENGINES-1:0][127:0] se_data;
  logic [ENGINES-1:0]        se_first;
  logic [ENGINES-1:0]        se_last;
  logic [ENGINES-1:0][1:0]   se_pipe;
  logic [ENGINES-1:0]        se_sending;
  logic [3:0]                se_out_valid;
  logic [31:0]               se_out_ready;
  logic [511:0]              se_out_data;
  logic [11:0]               se_out_engine;
  logic [3:0]                se_out_first;
  logic [3:0]                se_out_last;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_xbar_engine
    logic unused_running;
    logic unused_desc_ready;

    top_engine_model #(
      .ENGINE(engine)
    ) u_model (
      .clk(clk),
      .rst_n(rst_n_logic),
      .clk_en(1'b0),
      .clock_stop(1'b0),
      .status_clk_running(unused_running),
      .desc_valid(1'b0),
      .desc_ready(unused_desc_ready),
      .desc_data(32'b0),
      .desc_last(1'b0),
      .desc_stall(1'b0),
      .start(xbar_start[engine]),
      .start_pipe(xbar_start_pipe[engine]),
      .start_spread(xbar_spread[engine]),
      .start_beats(xbar_start_beats),
      .se_out_valid(se_valid[engine]),
      .se_out_ready(se_ready[engine]),
      .se_out_data(se_data[engine]),
      .se_out_first(se_first[engine]),
      .se_out_last(se_last[engine]),
      .se_out_pipe(se_pipe[engine]),
      .sending(se_sending[engine])
    );
  end

  output_xbar #(
    .NUM_ENGINES(ENGINES)
  ) u_xbar (
    .clk(clk),
    .rst_n_ports(rst_n_ports),
    .rst_n(rst_n_logic),
    .engine_valid(se_valid),
    .engine_ready(se_ready),
    .engine_data(se_data),
    .engine_first(se_first),
    .engine_last(se_last),
    .engine_pipe(se_pipe),
    .se_out_valid(se_out_valid),
    .se_out_ready(se_out_ready),
    .se_out_data(se_out_data),
    .se_out_engine(se_out_engine),
    .se_out_first(se_out_first),
    .se_out_last(se_out_last)
  );

  // pipe sinks: every beat checked for its tag, pipe, order and markers
  int received [ENGINES];
  int first_beat_cycle [ENGINES];
  int last_beat_cycle [ENGINES];
  int longest_gap [ENGINES];
  int expected_beats;

  always @(posedge clk) begin
    for (int pipe = 0; pipe < 4; pipe++) begin
      if (se_out_valid[pipe] && se_out_ready[8 * pipe + int'(se_out_engine[3 * pipe +: 3])]) begin
        automatic int engine = int'(se_out_engine[3 * pipe +: 3]);
        automatic logic [127:0] beat = se_out_data[128 * pipe +: 128];
        if (int'(beat[31:24]) != engine) fail($sformatf("pipe %0d: beat of engine %0d tagged %0d", pipe, beat[31:24], engine));
        if (int'(beat[17:16]) != pipe) fail($sformatf("engine %0d: beat for pipe %0d left on pipe %0d", engine, beat[17:16], pipe));
        if (int'(beat[15:0]) != received[engine]) fail($sformatf("engine %0d: beat %0d arrived as number %0d", engine, beat[15:0], received[engine]));
        if (se_out_first[pipe] != (beat[15:0] == 16'd0)) fail($sformatf("engine %0d: first marker wrong", engine));
        if (se_out_last[pipe] != (int'(beat[15:0]) == expected_beats - 1)) fail($sformatf("engine %0d: last marker wrong", engine));
        received[engine] <= received[engine] + 1;
        if (received[engine] == 0) first_beat_cycle[engine] <= cycle;
        last_beat_cycle[engine] <= cycle;
      end
    end
  end

  task automatic xbar_start_engines(input logic [ENGINES-1:0] engines, input int beats);
    for (int engine = 0; engine < ENGINES; engine++) begin
      received[engine] = 0;
      last_beat_cycle[engine] = cycle;
      longest_gap[engine] = 0;
    end
    expected_beats = beats;
    xbar_start_beats = 16'(beats);
    xbar_start = engines;
    wait_clk(1);
    xbar_start = '0;
  endtask

  task automatic xbar_hold_off;
    int waited;
    $display("crossbar: engine 0 held off on pipe 0, engine 1 on the same pipe goes on");
    se_out_ready = '1;
    xbar_start_pipe = '0;
    xbar_start_engines(8'b0000_0011, 12);
    waited = 0;
    while (!(se_valid[0] && se_ready[0]) && waited < 100) begin
      wait_clk(1);
      waited++;
    end
    // engine 0's first beat is now inside the crossbar
    se_out_ready[0] = 1'b0;
    waited = 0;
    while (received[1] < 12 && waited < 400) begin
      wait_clk(1);
      waited++;
    end
    if (received[1] != 12) fail($sformatf("engine 1 delivered %0d of 12 beats while engine 0 was held off", received[1]));
    if (received[0] != 0) fail($sformatf("engine 0 delivered %0d beats while held off", received[0]));
    se_out_ready[0] = 1'b1;
    waited = 0;
    while (received[0] < 12 && waited < 400) begin
      wait_clk(1);
      waited++;
    end
    if (received[0] != 12) fail($sformatf("engine 0 delivered %0d of 12 beats after release", received[0]));
  endtask

  task automatic xbar_all_engines(input int beats, input bit random_ready, input bit one_pipe, input bit spread);
    int waited;
    logic [31:0] lfsr;
    bit done;
    $display("crossbar: %0d engines, %0d beats each, %s, %s%s", ENGINES, beats, random_ready ? "random ready bits" : "pipes ready", one_pipe ? "all on pipe 0" : "pipe = engine mod 4", spread ? ", beats spread over the pipes" : "");
    xbar_spread = spread ? '1 : '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      xbar_start_pipe[engine] = one_pipe ? 2'd0 : 2'(engine % 4);
    end
    se_out_ready = '1;
    lfsr = 32'hACE1_2468;
    xbar_start_engines('1, beats);
    waited = 0;
    done = 1'b0;
    while (!done && waited < 100 * beats) begin
      if (random_ready) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        se_out_ready = lfsr | {lfsr[15:0], lfsr[31:16]};
      end
      wait_clk(1);
      waited++;
      done = 1'b1;
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (received[engine] != beats) begin
          done = 1'b0;
          if (cycle - last_beat_cycle[engine] > longest_gap[engine]) longest_gap[engine] = cycle - last_beat_cycle[engine];
        end
      end
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (received[engine] != beats) fail($sformatf("engine %0d delivered %0d of %0d beats", engine, received[engine], beats));
      // with every pipe ready each engine gets a turn at least once in 32 cycles
      if (!random_ready && longest_gap[engine] > 32) fail($sformatf("engine %0d waited %0d cycles for a beat", engine, longest_gap[engine]));
    end
    $display("crossbar: done after %0d cycles", waited);
    se_out_ready = '1;
    xbar_spread = '0;
  endtask

  task automatic xbar_spread_hold_off;
    int waited;
    bit done;
    $display("crossbar: engine 0 spreads its beats over the pipes and is held off on pipe 1");
    se_out_ready = '1;
    se_out_ready[8] = 1'b0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      xbar_start_pipe[engine] = 2'(engine % 4);
    end
    xbar_spread = 8'b0000_0001;
    xbar_start_engines('1, 16);
    waited = 0;
    done = 1'b0;
    while (!done && waited < 1000) begin
      wait_clk(1);
      waited++;
      done = 1'b1;
      for (int engine = 1; engine < ENGINES; engine++) begin
        if (received[engine] != 16) done = 1'b0;
      end
    end
    for (int engine = 1; engine < ENGINES; engine++) begin
      if (received[engine] != 16) fail($sformatf("engine %0d delivered %0d of 16 beats while engine 0 was held off on pipe 1", engine, received[engine]));
    end
    if (received[0] != 1) fail($sformatf("engine 0 delivered %0d beats, expected only its first beat ahead of the held one", received[0]));
    se_out_ready[8] = 1'b1;
    waited = 0;
    while (received[0] < 16 && waited < 400) begin
      wait_clk(1);
      waited++;
    end
    if (received[0] != 16) fail($sformatf("engine 0 delivered %0d of 16 beats after release", received[0]));
    xbar_spread = '0;
  endtask

  // a packer makes at most a beat in four cycles, and every engine alone must keep that rate
  // through its credit round trip
  task automatic xbar_round_trip;
    int waited;
    int span;
    $display("crossbar: each engine alone, one beat in four cycles or better");
    se_out_ready = '1;
    for (int engine = 0; engine < ENGINES; engine++) begin
      xbar_start_pipe[engine] = 2'(engine % 4);
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      xbar_start_engines(ENGINES'(1) << engine, 25);
      waited = 0;
      while (received[engine] < 25 && waited < 400) begin
        wait_clk(1);
        waited++;
      end
      wait_clk(2);
      span = last_beat_cycle[engine] - first_beat_cycle[engine];
      $display("crossbar: engine %0d alone, 24 beat intervals in %0d cycles", engine, span);
      if (received[engine] != 25) fail($sformatf("engine %0d delivered %0d of 25 beats alone", engine, received[engine]));
      if (span > 4 * 24) fail($sformatf("engine %0d alone took %0d cycles for 24 beat intervals", engine, span));
    end
  endtask

  // dispatcher and queue with engine models on the descriptor bus
  logic         ctrl_enable;
  logic         dispatch_drop;
  logic         desc_push;
  logic [84:0]  desc_push_data;
  logic         queue_overflow;
  logic [5:0]   queue_count;
  logic         queue_full;
  logic         init_pending;
  logic [7:0]   init_addr;
  logic [127:0] init_data;
  logic         init_done;
  logic [4:0]   pset_index;
  logic [31:0]  pset_word;
  logic [3:0]   sets_in_use;
  logic [ENGINES-1:0] engine_busy;
  logic [ENGINES-1:0] engine_done;
  logic [ENGINES-1:0] engine_running;
  logic [ENGINES-1:0][5:0] engine_stream;
  logic [ENGINES-1:0] slice_present;
  logic [ENGINES-1:0] grant;
  logic [ENGINES-1:0] clock_request;
  logic [31:0]  desc_data;
  logic         desc_last;
  logic [ENGINES-1:0] desc_valid;
  logic [ENGINES-1:0] desc_ready;
  logic [ENGINES-1:0] desc_stall;
  logic [ENGINES-1:0] desc_clock_stop;
  int           overflow_count;

  assign pset_word = {8'hC5, 19'b0, pset_index};

  slice_dispatcher #(
    .NUM_ENGINES(ENGINES)
  ) u_dispatcher (
    .clk(clk),
    .rst_n(rst_n_logic),
    .ctrl_enable(ctrl_enable),
    .drop_state(dispatch_drop),
    .desc_push(desc_push),
    .desc_push_data(desc_push_data),
    .queue_overflow(queue_overflow),
    .queue_count(queue_count),
    .queue_full(queue_full),
    .init_pending(init_pending),
    .init_addr(init_addr),
    .init_data(init_data),
    .init_done(init_done),
    .pset_index(pset_index),
    .pset_word(pset_word),
    .sets_in_use(sets_in_use),
    .engine_busy(engine_busy),
    .engine_done(engine_done),
    .engine_clk_running(engine_running),
    .engine_stream(engine_stream),
    .slice_present(slice_present),
    .grant(grant),
    .clock_request(clock_request),
    .desc_data(desc_data),
    .desc_last(desc_last),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready)
  );

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_desc_engine
    logic         unused_valid;
    logic [127:0] unused_data;
    logic         unused_first;
    logic         unused_last;
    logic [1:0]   unused_pipe;
    logic         unused_sending;

    top_engine_model #(
      .ENGINE(engine)
    ) u_model (
      .clk(clk),
      .rst_n(rst_n_logic),
      .clk_en(clock_request[engine]),
      .clock_stop(desc_clock_stop[engine]),
      .status_clk_running(engine_running[engine]),
      .desc_valid(desc_valid[engine]),
      .desc_ready(desc_ready[engine]),
      .desc_data(desc_data),
      .desc_last(desc_last),
      .desc_stall(desc_stall[engine]),
      .start(1'b0),
      .start_pipe(2'b0),
      .start_spread(1'b0),
      .start_beats(16'b0),
      .se_out_valid(unused_valid),
      .se_out_ready(1'b0),
      .se_out_data(unused_data),
      .se_out_first(unused_first),
      .se_out_last(unused_last),
      .se_out_pipe(unused_pipe),
      .sending(unused_sending)
    );

    // the gated clock must be seen running within four cycles of a grant
    int since_grant;

    always @(posedge clk) begin
      if (!rst_n_logic || !grant[engine] || desc_clock_stop[engine]) begin
        since_grant <= 0;
      end else if (!engine_running[engine]) begin
        since_grant <= since_grant + 1;
        if (since_grant == 4) fail($sformatf("engine %0d: clock not running four cycles after its grant", engine));
      end
    end
  end

  always @(posedge clk) begin
    if (queue_overflow) overflow_count <= overflow_count + 1;
  end

  function automatic logic [95:0] make_descriptor(input int number);
    logic [31:0] desc0;
    desc0 = '0;
    desc0[2:0] = 3'(number % ENGINES);
    desc0[4:3] = 2'(number % 4);
    desc0[6:5] = 2'((number / ENGINES) % 4);
    desc0[12:7] = 6'(number);
    return {32'(number) | 32'h00AB_0000, 32'(number) | 32'h0CD0_0000, desc0};
  endfunction

  task automatic push_descriptor(input logic [95:0] value);
    desc_push_data = {value[87:64], value[60:32], value[31:0]};
    desc_push = 1'b1;
    wait_clk(1);
    desc_push = 1'b0;
    wait_clk(1);
  endtask

  // each loaded slice ends a while after its last word
  int slices_done [ENGINES];

  // a clock stopped inside a command leaves a stale descriptor ready, which must not count:
  // engine 3 in its second slice command, engine 5 in the init broadcast
  int stop_left;
  int stops_done;

  always @(posedge clk) begin
    if (!rst_n_logic) begin
      desc_clock_stop <= '0;
      stop_left <= 0;
      stops_done <= 0;
    end else if (stop_left > 0) begin
      stop_left <= stop_left - 1;
      if (stop_left == 1) desc_clock_stop <= '0;
    end else if (stops_done == 0 && g_desc_engine[3].u_model.word_count == 14) begin
      desc_clock_stop[3] <= 1'b1;
      stop_left <= 8;
      stops_done <= 1;
    end else if (stops_done == 1 && g_desc_engine[5].u_model.word_count == 50) begin
      desc_clock_stop[5] <= 1'b1;
      stop_left <= 8;
      stops_done <= 2;
    end
  end

  task automatic dispatcher_queue;
    int waited;
    int total;
    $display("queue: 33 pushes with dispatch off, none issued in the drop state, then every slice in queue order");
    overflow_count = 0;
    dispatch_drop = 1'b1;
    for (int number = 0; number < 33; number++) begin
      push_descriptor(make_descriptor(number));
    end
    wait_clk(2);
    if (queue_count != 6'd32) fail($sformatf("queue holds %0d, expected 32", queue_count));
    if (!queue_full) fail("queue full flag low with 32 entries");
    if (overflow_count != 1) fail($sformatf("%0d overflow pulses, expected 1", overflow_count));
    if (sets_in_use != 4'hF) fail($sformatf("sets in use %b with all four sets queued", sets_in_use));
    ctrl_enable = 1'b1;
    wait_clk(60);
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (g_desc_engine_command_count(engine) != 0) fail($sformatf("engine %0d took a slice in the drop state", engine));
    end
    if (queue_count != 6'd32) fail($sformatf("queue holds %0d in the drop state", queue_count));
    dispatch_drop = 1'b0;
    waited = 0;
    total = 0;
    while (total < 32 && waited < 3000) begin
      wait_clk(1);
      waited++;
      total = 0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        total += g_desc_engine_command_count(engine);
      end
    end
    // the last slices have left the queue but are still loaded
    if (!sets_in_use[3]) fail("set 3 not in use while its slices are loaded");
    // then each engine holds only its last slice, all of set 3
    waited = 0;
    while (waited < 1000 && !(slices_done[0] >= 3 && slices_done[1] >= 3 && slices_done[2] >= 3 && slices_done[3] >= 3 && slices_done[4] >= 3 && slices_done[5] >= 3 && slices_done[6] >= 3 && slices_done[7] >= 3)) begin
      wait_clk(1);
      waited++;
    end
    wait_clk(2);
    if (sets_in_use != 4'b1000) fail($sformatf("sets in use %b while only slices of set 3 are running", sets_in_use));
    if (queue_count != 6'd0) fail($sformatf("queue holds %0d after dispatch", queue_count));
    for (int engine = 0; engine < ENGINES; engine++) begin
      check_engine_words(engine);
    end
    if (stops_done != 1) fail("engine 3's clock was not stopped inside a command");
    wait_clk(200);
    if (sets_in_use != 4'h0) fail($sformatf("sets in use %b after every slice ended", sets_in_use));
    ctrl_enable = 1'b0;
  endtask

  function automatic int g_desc_engine_command_count(input int engine);
    case (engine)
      0: return g_desc_engine[0].u_model.command_count;
      1: return g_desc_engine[1].u_model.command_count;
      2: return g_desc_engine[2].u_model.command_count;
      3: return g_desc_engine[3].u_model.command_count;
      4: return g_desc_engine[4].u_model.command_count;
      5: return g_desc_engine[5].u_model.command_count;
      6: return g_desc_engine[6].u_model.command_count;
      default: return g_desc_engine[7].u_model.command_count;
    endcase
  endfunction

  function automatic logic [31:0] model_word(input int engine, input int index);
    case (engine)
      0: return g_desc_engine[0].u_model.words[index];
      1: return g_desc_engine[1].u_model.words[index];
      2: return g_desc_engine[2].u_model.words[index];
      3: return g_desc_engine[3].u_model.words[index];
      4: return g_desc_engine[4].u_model.words[index];
      5: return g_desc_engine[5].u_model.words[index];
      6: return g_desc_engine[6].u_model.words[index];
      default: return g_desc_engine[7].u_model.words[index];
    endcase
  endfunction

  task automatic check_engine_words(input int engine);
    int commands;
    commands = g_desc_engine_command_count(engine);
    if (commands != 4) fail($sformatf("engine %0d took %0d slice commands, expected 4", engine, commands));
    for (int slice = 0; slice < commands && slice < 4; slice++) begin
      automatic int number = slice * ENGINES + engine;
      automatic logic [95:0] descriptor = make_descriptor(number);
      automatic int base = slice * 12;
      if (model_word(engine, base) != {OP_SLICE, 28'b0}) fail($sformatf("engine %0d slice %0d: header %h", engine, slice, model_word(engine, base)));
      for (int word = 0; word < 3; word++) begin
        if (model_word(engine, base + 1 + word) != descriptor[32 * word +: 32]) fail($sformatf("engine %0d slice %0d: DESC%0d %h, expected %h", engine, slice, word, model_word(engine, base + 1 + word), descriptor[32 * word +: 32]));
      end
      for (int word = 0; word < 8; word++) begin
        automatic logic [31:0] expected = {8'hC5, 19'b0, descriptor[6:5], 3'(word)};
        if (model_word(engine, base + 4 + word) != expected) fail($sformatf("engine %0d slice %0d: PS%0d %h, expected %h", engine, slice, word, model_word(engine, base + 4 + word), expected));
      end
    end
  endtask

  task automatic dispatcher_init;
    int waited;
    int commands_before [ENGINES];
    $display("init: one broadcast write, every engine takes all five words");
    for (int engine = 0; engine < ENGINES; engine++) begin
      commands_before[engine] = g_desc_engine_command_count(engine);
    end
    init_addr = 8'h5C;
    init_data = 128'h0F0E0D0C_0B0A0908_07060504_03020100;
    desc_stall = 8'b0000_0100;
    init_pending = 1'b1;
    waited = 0;
    while (!init_done && waited < 200) begin
      if (waited == 30) desc_stall = '0;
      wait_clk(1);
      waited++;
    end
    if (!init_done) fail("init broadcast never finished");
    if (stops_done != 2) fail("engine 5's clock was not stopped inside the init broadcast");
    init_pending = 1'b0;
    wait_clk(2);
    for (int engine = 0; engine < ENGINES; engine++) begin
      automatic int base = 48;
      if (g_desc_engine_command_count(engine) != commands_before[engine] + 1) fail($sformatf("engine %0d did not take the init command", engine));
      if (model_word(engine, base) != {OP_INIT_WRITE, 20'b0, 8'h5C}) fail($sformatf("engine %0d: init header %h", engine, model_word(engine, base)));
      for (int word = 0; word < 4; word++) begin
        if (model_word(engine, base + 1 + word) != init_data[32 * word +: 32]) fail($sformatf("engine %0d: init word %0d %h", engine, word, model_word(engine, base + 1 + word)));
      end
    end
  endtask

  // slice done pulses: a slice ends some cycles after its command finished
  int done_timer [ENGINES];

  always @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      engine_done[engine] <= 1'b0;
      if (!rst_n_logic) begin
        done_timer[engine] <= 0;
        slices_done[engine] <= 0;
      end else if (done_timer[engine] > 0) begin
        done_timer[engine] <= done_timer[engine] - 1;
        if (done_timer[engine] == 1) begin
          engine_done[engine] <= 1'b1;
          slices_done[engine] <= slices_done[engine] + 1;
        end
      end else if (g_desc_engine_command_count(engine) > slices_done[engine] && g_desc_engine_command_count(engine) <= 4) begin
        done_timer[engine] <= 20 + 7 * engine;
      end
    end
  end

  assign engine_busy = '0;

  // slave and register file
  logic        awvalid;
  logic        awready;
  logic [11:0] awaddr;
  logic        wvalid;
  logic        wready;
  logic [31:0] wdata;
  logic        bvalid;
  logic        bready;
  logic [1:0]  bresp;
  logic        arvalid;
  logic        arready;
  logic [11:0] araddr;
  logic        rvalid;
  logic        rready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;
  logic        req_toggle;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        regs_up;
  logic        irq_level;
  logic        regs_overflow;
  logic        regs_init_pending;
  logic        regs_enable;
  logic        regs_restart;
  logic        regs_push;
  logic [84:0] regs_push_data;
  logic [3:0]  regs_sets_in_use;
  logic [7:0]  regs_init_addr;
  logic [127:0] regs_init_data;
  logic [4:0]  regs_pset_index;
  logic [31:0] regs_pset_word;

  axil_slave u_slave (
    .axil_clk(axil_clk),
    .rst_n_ports(axil_rst_n_ports),
    .rst_n(axil_rst_n_logic),
    .s_axil_awvalid(awvalid),
    .s_axil_awready(awready),
    .s_axil_awaddr(awaddr),
    .s_axil_awprot(3'b0),
    .s_axil_wvalid(wvalid),
    .s_axil_wready(wready),
    .s_axil_wdata(wdata),
    .s_axil_wstrb(4'hF),
    .s_axil_bvalid(bvalid),
    .s_axil_bready(bready),
    .s_axil_bresp(bresp),
    .s_axil_arvalid(arvalid),
    .s_axil_arready(arready),
    .s_axil_araddr(araddr),
    .s_axil_arprot(3'b0),
    .s_axil_rvalid(rvalid),
    .s_axil_rready(rready),
    .s_axil_rdata(rdata),
    .s_axil_rresp(rresp),
    .irq(irq),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .regs_up(regs_up),
    .irq_level(irq_level)
  );

  assign regs_pset_index = 5'd0;

  // six engines, so that a descriptor can name a missing engine
  localparam int REGS_ENGINES = 6;

  cabac_regs #(
    .NUM_ENGINES(REGS_ENGINES)
  ) u_regs (
    .clk(clk),
    .rst_n_ports(rst_n_ports),
    .rst_n(rst_n_logic),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .regs_up(regs_up),
    .irq_level(irq_level),
    .ctrl_enable(regs_enable),
    .restart(regs_restart),
    .desc_push(regs_push),
    .desc_push_data(regs_push_data),
    .queue_overflow(regs_overflow),
    .queue_count(6'd3),
    .queue_full(1'b0),
    .init_pending(regs_init_pending),
    .init_addr(regs_init_addr),
    .init_data(regs_init_data),
    .init_done(1'b0),
    .pset_index(regs_pset_index),
    .pset_word(regs_pset_word),
    .sets_in_use(regs_sets_in_use),
    .drop_state(1'b1),
    .bad_tag(1'b0),
    .engine_busy('0),
    .engine_done('0),
    .engine_error('0),
    .engine_error_code('0),
    .engine_stream('0),
    .engine_bins('0)
  );

  int          pushes;
  logic [31:0] pushed_desc2;

  always @(posedge clk) begin
    if (regs_push) begin
      pushes <= pushes + 1;
      pushed_desc2 <= {8'b0, regs_push_data[84:61]};
    end
  end

  // no transfer may happen on a port while its own reset is asserted
  always @(posedge axil_clk) begin
    if (!axil_rst_n_ports && (awready || wready || arready || bvalid || rvalid)) fail("AXI4-Lite handshake signal high in reset");
  end

  task automatic axil_step;
    @(posedge axil_clk);
    #1;
  endtask

  task automatic axil_wait_response(output logic [31:0] data, output logic [1:0] resp, input bit is_write);
    int waited;
    waited = 0;
    bready = is_write;
    rready = !is_write;
    while (!(is_write ? bvalid : rvalid) && waited < 100) begin
      axil_step();
      waited++;
    end
    if (waited == 100) fail("no AXI4-Lite response");
    data = rdata;
    resp = is_write ? bresp : rresp;
    axil_step();
    bready = 1'b0;
    rready = 1'b0;
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] value, output logic [1:0] resp);
    logic [31:0] unused;
    int waited;
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = value;
    waited = 0;
    while ((awvalid || wvalid) && waited < 100) begin
      automatic bit aw_moved;
      automatic bit w_moved;
      @(posedge axil_clk);
      aw_moved = awready;
      w_moved = wready;
      #1;
      if (aw_moved) awvalid = 1'b0;
      if (w_moved) wvalid = 1'b0;
      waited++;
    end
    axil_wait_response(unused, resp, 1'b1);
  endtask

  // handshakes are taken at the edge, so valid drops only after a cycle with ready high
  task automatic axil_read(input logic [11:0] address, output logic [31:0] value, output logic [1:0] resp);
    int waited;
    arvalid = 1'b1;
    araddr = address;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (!arready && waited < 100);
    #1;
    arvalid = 1'b0;
    axil_wait_response(value, resp, 1'b0);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic [1:0] resp_expected, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    axil_read(address, data, resp);
    if (resp != resp_expected) fail($sformatf("%s: read of %h answered %0d", what, address, resp));
    if (data != value) fail($sformatf("%s: read of %h gave %h, expected %h", what, address, data, value));
  endtask

  task automatic axil_tests;
    logic [1:0]  resp;
    logic [31:0] data;
    bit          wrote;
    bit          read;
    int          waited;

    $display("axi: ID, write and read");
    expect_read(12'h000, 32'h43424143, 2'b00, "ID");
    expect_read(12'h004, {22'b0, 6'd32, 4'd6}, 2'b00, "CONFIG");
    axil_write(12'h020, 32'h1111_2222, resp);
    if (resp != 2'b00) fail("DESC0 write not OKAY");
    expect_read(12'h020, 32'h1111_2222, 2'b00, "DESC0");

    $display("axi: write and read presented together, the write goes first");
    awvalid = 1'b1;
    awaddr = 12'h024;
    wvalid = 1'b1;
    wdata = 32'hCAFE_F00D;
    arvalid = 1'b1;
    araddr = 12'h024;
    bready = 1'b1;
    rready = 1'b1;
    wrote = 1'b0;
    read = 1'b0;
    waited = 0;
    while (!(wrote && read) && waited < 100) begin
      automatic bit aw_moved;
      automatic bit w_moved;
      automatic bit ar_moved;
      @(posedge axil_clk);
      aw_moved = awready;
      w_moved = wready;
      ar_moved = arready;
      if (bvalid) begin
        wrote = 1'b1;
        if (read) fail("read answered ahead of the write");
        if (bresp != 2'b00) fail("write of the pair not OKAY");
      end
      if (rvalid) begin
        read = 1'b1;
        if (!wrote) fail("read answered ahead of the write");
        if (rdata != 32'hCAFE_F00D) fail($sformatf("read of the pair gave %h", rdata));
      end
      #1;
      if (aw_moved) awvalid = 1'b0;
      if (w_moved) wvalid = 1'b0;
      if (ar_moved) arvalid = 1'b0;
      waited++;
    end
    #1;
    bready = 1'b0;
    rready = 1'b0;
    if (!(wrote && read)) fail("pair of accesses not answered");

    $display("axi: axil reset alone after a push reached the register file");
    axil_write(12'h028, 32'h00AD_BEEF, resp);
    // the push must flip the hand-over toggle to 1, the value a reset would not keep
    if (req_toggle) expect_read(12'h000, 32'h43424143, 2'b00, "ID");
    pushes = 0;
    awvalid = 1'b1;
    awaddr = 12'h02C;
    wvalid = 1'b1;
    wdata = 32'h0;
    begin
      automatic logic toggle_before = req_toggle;
      waited = 0;
      while (req_toggle == toggle_before && waited < 100) begin
        automatic bit aw_moved;
        automatic bit w_moved;
        @(posedge axil_clk);
        aw_moved = awready;
        w_moved = wready;
        #1;
        if (aw_moved) awvalid = 1'b0;
        if (w_moved) wvalid = 1'b0;
        waited++;
      end
    end
    axil_rst_n = 1'b0;
    repeat (4) axil_step();
    axil_rst_n = 1'b1;
    // the first cycle in which the slave is out of reset
    while (!axil_rst_n_logic) axil_step();
    expect_read(12'h028, 32'h00AD_BEEF, 2'b00, "DESC2 after axil reset");
    if (pushes != 1) fail($sformatf("%0d pushes from one DESC_PUSH write across an axil reset", pushes));
    if (pushed_desc2 != 32'h00AD_BEEF) fail("pushed descriptor lost DESC2");

    $display("axi: clk reset alone, an accepted access answers SLVERR");
    // the read is taken while the reset is still on its way through the synchronizer
    axil_step();
    rst_n = 1'b0;
    arvalid = 1'b1;
    araddr = 12'h020;
    do @(posedge axil_clk); while (!arready);
    #1;
    arvalid = 1'b0;
    axil_wait_response(data, resp, 1'b0);
    if (resp != 2'b10) fail($sformatf("access during clk reset answered %0d", resp));
    arvalid = 1'b1;
    araddr = 12'h000;
    repeat (6) begin
      axil_step();
      if (arready) fail("new access accepted while clk logic is in reset");
    end
    rst_n = 1'b1;
    waited = 0;
    while (!arready && waited < 20) begin
      axil_step();
      waited++;
    end
    if (!rst_n_logic) fail("access accepted before clk logic left reset");
    axil_step();
    arvalid = 1'b0;
    axil_wait_response(data, resp, 1'b0);
    if (resp != 2'b00 || data != 32'h43424143) fail($sformatf("first access after clk reset: %h, %0d", data, resp));
    expect_read(12'h020, 32'h0, 2'b00, "DESC0 after clk reset");

    $display("axi: a push naming a missing engine answers SLVERR and is dropped");
    pushes = 0;
    axil_write(12'h020, 32'h0000_0007, resp);
    axil_write(12'h02C, 32'h0, resp);
    if (resp != 2'b10) fail("DESC_PUSH for engine 7 of 6 not SLVERR");
    axil_write(12'h020, 32'h0000_0006, resp);
    axil_write(12'h02C, 32'h0, resp);
    if (resp != 2'b10) fail("DESC_PUSH for engine 6 of 6 not SLVERR");
    axil_write(12'h020, 32'h0000_0005, resp);
    axil_write(12'h02C, 32'h0, resp);
    if (resp != 2'b00) fail("DESC_PUSH for engine 5 of 6 not OKAY");
    wait_clk(2);
    if (pushes != 1) fail($sformatf("%0d pushes from three DESC_PUSH writes, one for an engine present", pushes));

    $display("axi: a write to a parameter set in use answers SLVERR and is dropped");
    axil_write(12'h24C, 32'h1234_5678, resp);
    axil_write(12'h22C, 32'h0000_1111, resp);
    regs_sets_in_use = 4'b0100;
    axil_write(12'h24C, 32'h8765_4321, resp);
    if (resp != 2'b10) fail("write to set 2 in use not SLVERR");
    expect_read(12'h24C, 32'h1234_5678, 2'b00, "set 2 word 3 after a refused write");
    axil_write(12'h22C, 32'h0000_2222, resp);
    if (resp != 2'b00) fail("write to set 1, not in use, not OKAY");
    expect_read(12'h22C, 32'h0000_2222, 2'b00, "set 1 word 3");
    expect_read(12'h00C, {8'b0, 4'b0100, 1'b0, 1'b0, 1'b0, 1'b1, 2'b0, 6'd3, 8'b0}, 2'b00, "STATUS with set 2 in use");
    regs_sets_in_use = 4'b0000;
    axil_write(12'h24C, 32'h8765_4321, resp);
    if (resp != 2'b00) fail("write to set 2 after its use ended not OKAY");

    $display("axi: init write copies its word, a second one while pending answers SLVERR");
    axil_write(12'h040, 32'h0000_0012, resp);
    axil_write(12'h044, 32'hAAAA_0001, resp);
    axil_write(12'h050, 32'hAAAA_0004, resp);
    axil_write(12'h054, 32'h1, resp);
    if (resp != 2'b00) fail("first INIT_WRITE not OKAY");
    axil_write(12'h040, 32'h0000_0034, resp);
    axil_write(12'h044, 32'h5555_0001, resp);
    axil_write(12'h054, 32'h1, resp);
    if (resp != 2'b10) fail("INIT_WRITE while pending not SLVERR");
    if (regs_init_addr != 8'h12) fail($sformatf("pending init address %h changed by a later INIT_ADDR write", regs_init_addr));
    if (regs_init_data[31:0] != 32'hAAAA_0001 || regs_init_data[127:96] != 32'hAAAA_0004) fail("pending init word changed by a later INIT_DATA write");
    expect_read(12'h040, 32'h0000_0034, 2'b00, "INIT_ADDR while pending");
    expect_read(12'h00C, {13'b0, 1'b1, 1'b0, 1'b1, 2'b0, 6'd3, 8'b0}, 2'b00, "STATUS");
    axil_write(12'h014, 32'h0001_0000, resp);
    if (irq) fail("irq high before the event");
    regs_overflow = 1'b1;
    wait_clk(1);
    regs_overflow = 1'b0;
    repeat (3) axil_step();
    if (!irq) fail("irq low after queue overflow");
    axil_write(12'h010, 32'h0001_0000, resp);
    repeat (3) axil_step();
    if (irq) fail("irq still high after the clear");

    $display("axi: clk reset discards the pending init word");
    rst_n = 1'b0;
    repeat (4) axil_step();
    rst_n = 1'b1;
    waited = 0;
    while (!regs_up && waited < 20) begin
      axil_step();
      waited++;
    end
    if (regs_init_pending) fail("init word still pending after clk reset");
    expect_read(12'h00C, {13'b0, 1'b0, 1'b0, 1'b1, 2'b0, 6'd3, 8'b0}, 2'b00, "STATUS after clk reset");
  endtask

  // inbound distribution, six engines so that tags 6 and 7 are bad
  localparam int INBOUND_ENGINES = 6;

  logic         bs_in_valid;
  logic [7:0]   bs_in_ready;
  logic [127:0] bs_in_data;
  logic [2:0]   bs_in_engine;
  logic         restart;
  logic         drop_state;
  logic         bad_tag;
  logic [INBOUND_ENGINES-1:0] in_present;
  logic [INBOUND_ENGINES-1:0] in_running;
  logic [INBOUND_ENGINES-1:0] in_room;
  logic [INBOUND_ENGINES-1:0] in_active;
  logic [INBOUND_ENGINES-1:0] in_valid;
  logic [INBOUND_ENGINES-1:0][127:0] in_data;
  logic [INBOUND_ENGINES-1:0] in_first;
  logic [INBOUND_ENGINES-1:0] in_last;
  int           delivered [INBOUND_ENGINES];
  int           bad_tags;

  inbound_dist #(
    .NUM_ENGINES(INBOUND_ENGINES)
  ) u_inbound (
    .clk(clk),
    .rst_n_ports(rst_n_ports),
    .rst_n(rst_n_logic),
    .bs_in_valid(bs_in_valid),
    .bs_in_ready(bs_in_ready),
    .bs_in_data(bs_in_data),
    .bs_in_engine(bs_in_engine),
    .bs_in_first(1'b0),
    .bs_in_last(1'b0),
    .restart(restart),
    .drop_state(drop_state),
    .bad_tag(bad_tag),
    .slice_present(in_present),
    .engine_clk_running(in_running),
    .engine_room(in_room),
    .engine_active(in_active),
    .engine_valid(in_valid),
    .engine_data(in_data),
    .engine_first(in_first),
    .engine_last(in_last)
  );

  always @(posedge clk) begin
    if (!rst_n_logic) begin
      bad_tags <= 0;
      for (int engine = 0; engine < INBOUND_ENGINES; engine++) delivered[engine] <= 0;
    end else begin
      if (bad_tag) bad_tags <= bad_tags + 1;
      for (int engine = 0; engine < INBOUND_ENGINES; engine++) begin
        if (in_valid[engine]) begin
          delivered[engine] <= delivered[engine] + 1;
          if (in_data[engine][15:0] != 16'(delivered[engine])) fail($sformatf("engine %0d got beat %0d as number %0d", engine, in_data[engine][15:0], delivered[engine]));
          if (int'(in_data[engine][23:16]) != engine) fail($sformatf("engine %0d got a beat tagged %0d", engine, in_data[engine][23:16]));
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n_ports && bs_in_ready != 8'b0) fail("bitstream ready high in reset");
    if (!rst_n_ports && se_out_valid != 4'b0) fail("pipe valid high in reset");
  end

  task automatic inbound_tests;
    int sent [8];
    int longest_run;
    int run;
    $display("inbound: drop state, bad tags, ready rules");
    if (!drop_state || bs_in_ready != 8'hFF) fail($sformatf("not in the drop state after reset: %b %h", drop_state, bs_in_ready));
    for (int beat = 0; beat < 4; beat++) begin
      bs_in_valid = 1'b1;
      bs_in_engine = 3'(beat);
      bs_in_data = '0;
      wait_clk(1);
    end
    bs_in_valid = 1'b0;
    wait_clk(4);
    for (int engine = 0; engine < INBOUND_ENGINES; engine++) begin
      if (delivered[engine] != 0) fail("beat delivered in the drop state");
    end
    if (bad_tags != 0) fail("bad tag counted in the drop state");
    restart = 1'b1;
    wait_clk(1);
    restart = 1'b0;
    wait_clk(2);
    if (drop_state) fail("drop state not left on restart");
    if (bs_in_ready != 8'b1100_0000) fail($sformatf("ready bits %b with no slice, expected only the missing engines", bs_in_ready));

    // engine 2 ready, engine 4 without room, engine 5 without a running clock
    in_present = 6'b110100;
    in_running = 6'b010100;
    in_room = 6'b100100;
    wait_clk(2);
    if (bs_in_ready != 8'b1100_0100) fail($sformatf("ready bits %b, expected 11000100", bs_in_ready));
    if (in_active != 6'b110100) fail($sformatf("clock requests %b, expected one for every engine with a slice", in_active));

    // the DMA picks from the previous cycle's ready bits, so the beat waits on a low bit
    for (int engine = 0; engine < 8; engine++) sent[engine] = 0;
    longest_run = 0;
    run = 0;
    for (int step = 0; step < 40; step++) begin
      automatic int engine = (step % 5 == 4) ? 7 : 2;
      bs_in_valid = 1'b1;
      bs_in_engine = 3'(engine);
      bs_in_data = {104'b0, 8'(engine), 16'(sent[engine])};
      @(posedge clk);
      if (bs_in_ready[engine]) begin
        sent[engine]++;
        if (engine == 2) run++;
      end else begin
        run = 0;
      end
      if (run > longest_run) longest_run = run;
      #1;
    end
    bs_in_valid = 1'b0;
    wait_clk(4);
    if (delivered[2] != sent[2]) fail($sformatf("engine 2 got %0d of %0d beats", delivered[2], sent[2]));
    if (bad_tags != sent[7]) fail($sformatf("%0d bad tags counted, %0d sent", bad_tags, sent[7]));
    if (!in_active[2]) fail("engine 2 not kept active while its ready bit is high");

    // a steady stream for one engine is paused after eight beats in nine cycles
    run = 0;
    longest_run = 0;
    for (int step = 0; step < 30; step++) begin
      bs_in_valid = 1'b1;
      bs_in_engine = 3'd2;
      bs_in_data = {104'b0, 8'd2, 16'(sent[2])};
      @(posedge clk);
      if (bs_in_ready[2]) begin
        sent[2]++;
        run++;
      end else begin
        run = 0;
      end
      if (run > longest_run) longest_run = run;
      #1;
    end
    bs_in_valid = 1'b0;
    wait_clk(4);
    if (longest_run > 8) fail($sformatf("%0d beats in a row for one engine", longest_run));
    if (longest_run < 8) fail($sformatf("only %0d beats in a row for one engine", longest_run));
    if (delivered[2] != sent[2]) fail($sformatf("engine 2 got %0d of %0d beats", delivered[2], sent[2]));
    in_room = '0;
    wait_clk(2);
    if (bs_in_ready[2]) fail("ready high without room");
  endtask

  // sequence
  initial begin
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    xbar_start = '0;
    xbar_start_pipe = '0;
    xbar_spread = '0;
    xbar_start_beats = '0;
    se_out_ready = '1;
    ctrl_enable = 1'b0;
    dispatch_drop = 1'b0;
    desc_push = 1'b0;
    desc_push_data = '0;
    init_pending = 1'b0;
    init_addr = '0;
    init_data = '0;
    desc_stall = '0;
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
    regs_overflow = 1'b0;
    regs_sets_in_use = '0;
    bs_in_valid = 1'b0;
    bs_in_data = '0;
    bs_in_engine = '0;
    restart = 1'b0;
    in_present = '0;
    in_running = '0;
    in_room = '0;
    wait_clk(10);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    wait_clk(10);

    inbound_tests();
    xbar_hold_off();
    xbar_all_engines(40, 1'b0, 1'b0, 1'b0);
    xbar_all_engines(40, 1'b1, 1'b0, 1'b0);
    xbar_all_engines(30, 1'b0, 1'b1, 1'b0);
    xbar_all_engines(30, 1'b1, 1'b1, 1'b0);
    xbar_all_engines(40, 1'b1, 1'b0, 1'b1);
    xbar_spread_hold_off();
    xbar_round_trip();
    dispatcher_queue();
    dispatcher_init();
    axil_tests();

    wait_clk(10);
    if (errors == 0) begin
      $display("PASS top_units_tb");
    end else begin
      $display("FAIL top_units_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL top_units_tb: timeout");
    $finish;
  end

endmodule
