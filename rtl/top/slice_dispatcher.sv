module slice_dispatcher #(
  parameter int NUM_ENGINES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctrl_enable,
  input  logic        drop_state,
  input  logic        desc_push,
  input  logic [84:0] desc_push_data,
  output logic        queue_overflow,
  output logic [5:0]  queue_count,
  output logic        queue_full,

  input  logic        init_pending,
  input  logic [7:0]  init_addr,
  input  logic [127:0] init_data,
  output logic        init_done,

  output logic [4:0]  pset_index,
  input  logic [31:0] pset_word,
  output logic [3:0]  sets_in_use,

  input  logic [NUM_ENGINES-1:0]      engine_busy,
  input  logic [NUM_ENGINES-1:0]      engine_done,
  input  logic [NUM_ENGINES-1:0]      engine_clk_running,
  output logic [NUM_ENGINES-1:0][5:0] engine_stream,
  output logic [NUM_ENGINES-1:0]      slice_present,
  output logic [NUM_ENGINES-1:0]      grant,
  output logic [NUM_ENGINES-1:0]      clock_request,

  output logic [31:0] desc_data,
  output logic        desc_last,
  output logic [NUM_ENGINES-1:0] desc_valid,
  input  logic [NUM_ENGINES-1:0] desc_ready
);

  import cabac_pkg::*;

  localparam int SLICE_WORDS = 12;
  localparam int INIT_WORDS = 5;
  localparam logic [NUM_ENGINES-1:0] ALL_ENGINES = '1;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SLICE_WAIT,
    STATE_SLICE_SEND,
    STATE_INIT_WAIT,
    STATE_INIT_SEND
  } state_t;

  state_t state_q;

  // slices loaded in each engine, with their streams and parameter sets
  logic [NUM_ENGINES-1:0][1:0] loaded_q;
  logic [NUM_ENGINES-1:0][7:0] tag_head_q;
  logic [NUM_ENGINES-1:0][7:0] tag_next_q;
  logic [NUM_ENGINES-1:0]      eligible_q;
  logic                        all_idle_q;

  // command being sent
  logic [NUM_ENGINES-1:0] cmd_owner_q;
  logic [84:0] cmd_desc_q;
  logic [3:0]  word_q;
  logic [31:0] desc_data_q;
  logic        desc_last_q;
  logic [NUM_ENGINES-1:0] desc_valid_q;
  logic [NUM_ENGINES-1:0] grant_q;
  logic        init_done_q;

  // queue
  logic        take;
  logic [84:0] take_data;
  logic [2:0]  take_engine;
  logic        take_enable;
  logic [NUM_ENGINES-1:0] slice_present_queued;
  logic [3:0]             sets_queued;

  assign take_enable = (state_q == STATE_IDLE) & ~init_pending;

  slice_queue #(
    .NUM_ENGINES(NUM_ENGINES),
    .DEPTH(QUEUE_DEPTH),
    .WIDTH(85)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(desc_push),
    .push_data(desc_push_data),
    .push_dropped(queue_overflow),
    .eligible(eligible_q),
    .take_enable(take_enable),
    .take(take),
    .take_data(take_data),
    .take_engine(take_engine),
    .count(queue_count),
    .full(queue_full),
    .present(slice_present_queued),
    .sets(sets_queued)
  );

  logic [NUM_ENGINES-1:0] take_owner;
  logic [NUM_ENGINES-1:0] loaded_any;

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      take_owner[engine] = take & (take_engine == 3'(engine));
      loaded_any[engine] = (loaded_q[engine] != 2'd0);
    end
  end

  // an engine counts a slice from its removal from the queue until its done pulse. it holds a
  // running and a loaded slice, so a third is never taken for it. the count follows the removal by
  // a cycle to keep it off the queue search.
  logic                   took_q;
  logic [NUM_ENGINES-1:0] took_owner;
  logic [7:0]             took_tag;

  assign took_owner = cmd_owner_q & {NUM_ENGINES{took_q}};
  assign took_tag = cmd_desc_q[12:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      took_q <= 1'b0;
      loaded_q <= '0;
      eligible_q <= '0;
      all_idle_q <= 1'b0;
    end else begin
      took_q <= take;
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (took_owner[engine] & ~engine_done[engine]) begin
          loaded_q[engine] <= loaded_q[engine] + 2'd1;
        end else if (~took_owner[engine] & engine_done[engine] & loaded_any[engine]) begin
          loaded_q[engine] <= loaded_q[engine] - 2'd1;
        end
        eligible_q[engine] <= ctrl_enable & ~drop_state & ~init_pending & (loaded_q[engine] != 2'd2) & ~took_owner[engine];
      end
      all_idle_q <= ~(|loaded_any) & ~(|engine_busy) & ~took_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (engine_done[engine] & loaded_any[engine]) begin
        tag_head_q[engine] <= tag_next_q[engine];
        if (took_owner[engine] & (loaded_q[engine] == 2'd1)) begin
          tag_head_q[engine] <= took_tag;
        end
      end else if (took_owner[engine] & ~loaded_any[engine]) begin
        tag_head_q[engine] <= took_tag;
      end
      if (took_owner[engine]) begin
        tag_next_q[engine] <= took_tag;
      end
    end
  end

  // next word on the descriptor bus
  logic [3:0]  word_next;
  logic [31:0] word_value;

  assign word_next = word_q + 4'd1;
  assign pset_index = {cmd_desc_q[6:5], 3'(word_next - 4'd4)};

  always_comb begin
    word_value = pset_word;
    if (state_q == STATE_INIT_SEND) begin
      case (word_next)
        4'd1: word_value = init_data[31:0];
        4'd2: word_value = init_data[63:32];
        4'd3: word_value = init_data[95:64];
        default: word_value = init_data[127:96];
      endcase
    end else begin
      case (word_next)
        4'd1: word_value = cmd_desc_q[31:0];
        4'd2: word_value = {3'b0, cmd_desc_q[60:32]};
        4'd3: word_value = {8'b0, cmd_desc_q[84:61]};
        default: word_value = pset_word;
      endcase
    end
  end

  logic                   slice_moved;
  logic [NUM_ENGINES-1:0] init_waiting;
  logic                   all_running;

  // a word counts as taken only while the engine's clock runs, because the ready of a stopped
  // engine is a stale register
  assign slice_moved = |(desc_valid_q & desc_ready & engine_clk_running);
  assign init_waiting = desc_valid_q & ~(desc_ready & engine_clk_running);
  assign all_running = &engine_clk_running;

  // command sequencing, one command on the bus at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      grant_q <= '0;
      desc_valid_q <= '0;
      desc_last_q <= 1'b0;
      init_done_q <= 1'b0;
      word_q <= '0;
    end else begin
      init_done_q <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          // a slice chosen in the previous cycle has already left the queue. the pending bit of a
          // word just sent falls one edge after its done pulse, so it is not read in that cycle.
          if (take) begin
            grant_q <= take_owner;
            state_q <= STATE_SLICE_WAIT;
          end else if (init_pending & all_idle_q & ~init_done_q) begin
            grant_q <= ALL_ENGINES;
            state_q <= STATE_INIT_WAIT;
          end
        end
        STATE_SLICE_WAIT: begin
          if (|(cmd_owner_q & engine_clk_running)) begin
            desc_valid_q <= cmd_owner_q;
            desc_last_q <= 1'b0;
            word_q <= '0;
            state_q <= STATE_SLICE_SEND;
          end
        end
        STATE_SLICE_SEND: begin
          if (slice_moved) begin
            if (word_q == 4'(SLICE_WORDS - 1)) begin
              desc_valid_q <= '0;
              desc_last_q <= 1'b0;
              grant_q <= '0;
              state_q <= STATE_IDLE;
            end else begin
              word_q <= word_next;
              desc_last_q <= (word_next == 4'(SLICE_WORDS - 1));
            end
          end
        end
        STATE_INIT_WAIT: begin
          if (all_running) begin
            desc_valid_q <= ALL_ENGINES;
            desc_last_q <= 1'b0;
            word_q <= '0;
            state_q <= STATE_INIT_SEND;
          end
        end
        default: begin
          // every engine takes each word before the next one is offered
          if (init_waiting == '0) begin
            if (word_q == 4'(INIT_WORDS - 1)) begin
              desc_valid_q <= '0;
              desc_last_q <= 1'b0;
              grant_q <= '0;
              init_done_q <= 1'b1;
              state_q <= STATE_IDLE;
            end else begin
              desc_valid_q <= ALL_ENGINES;
              word_q <= word_next;
              desc_last_q <= (word_next == 4'(INIT_WORDS - 1));
            end
          end else begin
            desc_valid_q <= init_waiting;
          end
        end
      endcase
    end
  end

  // bus data, loaded with the first word and on every move
  always_ff @(posedge clk) begin
    if ((state_q == STATE_IDLE) & take) begin
      cmd_desc_q <= take_data;
      cmd_owner_q <= take_owner;
    end
    if ((state_q == STATE_SLICE_WAIT) & (|(cmd_owner_q & engine_clk_running))) begin
      desc_data_q <= {OP_SLICE, 28'b0};
    end else if ((state_q == STATE_INIT_WAIT) & all_running) begin
      desc_data_q <= {OP_INIT_WRITE, 20'b0, init_addr};
    end else if (((state_q == STATE_SLICE_SEND) & slice_moved) | ((state_q == STATE_INIT_SEND) & (init_waiting == '0))) begin
      desc_data_q <= word_value;
    end
  end

  // clock requests: from the grant until the engine is empty again
  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      clock_request[engine] = grant_q[engine] | loaded_any[engine] | engine_busy[engine];
      slice_present[engine] = loaded_any[engine] | slice_present_queued[engine];
      engine_stream[engine] = tag_head_q[engine][7:2];
    end
  end

  // parameter sets named by a queued, sent, loaded or running slice
  logic [3:0] sets_q;
  logic       sending_slice;

  assign sending_slice = (state_q == STATE_SLICE_WAIT) | (state_q == STATE_SLICE_SEND);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sets_q <= '0;
    end else begin
      for (int set = 0; set < 4; set++) begin
        sets_q[set] <= sets_queued[set] | (sending_slice & (cmd_desc_q[6:5] == 2'(set)));
        for (int engine = 0; engine < NUM_ENGINES; engine++) begin
          if (loaded_any[engine] & (tag_head_q[engine][1:0] == 2'(set))) begin
            sets_q[set] <= 1'b1;
          end
          if ((loaded_q[engine] == 2'd2) & (tag_next_q[engine][1:0] == 2'(set))) begin
            sets_q[set] <= 1'b1;
          end
        end
      end
    end
  end

  assign sets_in_use = sets_q;

  assign grant = grant_q;
  assign init_done = init_done_q;
  assign desc_data = desc_data_q;
  assign desc_last = desc_last_q;
  assign desc_valid = desc_valid_q;

endmodule
