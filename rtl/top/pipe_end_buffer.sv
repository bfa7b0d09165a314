module pipe_end_buffer #(
  parameter int NUM_ENGINES = 8,
  parameter logic [2*NUM_ENGINES-1:0] PLACES = '1,
  parameter int BEAT_BITS = 133
) (
  input  logic                                clk,
  input  logic                                rst_n_ports,
  input  logic                                rst_n,

  input  logic [3:0]                          in_valid,
  input  logic [3:0][BEAT_BITS-1:0]           in_beat,

  input  logic [31:0]                         port_ready,
  output logic [3:0]                          out_valid,
  output logic [511:0]                        out_data,
  output logic [11:0]                         out_engine,
  output logic [3:0]                          out_first,
  output logic [3:0]                          out_last,

  output logic [NUM_ENGINES-1:0]              credit_return
);

  localparam int PIPES = 4;
  localparam int DATA_BITS = BEAT_BITS - 3;

  // presented beats, one register set per pipe
  logic [PIPES-1:0]                present_valid;
  logic [PIPES-1:0][2:0]           present_engine;
  logic [PIPES-1:0][DATA_BITS-1:0] present_beat;

  // a presented beat stays in its engine's buffer until the pipe takes it
  logic [PIPES-1:0]       taken;
  logic [NUM_ENGINES-1:0] pop;

  always_comb begin
    pop = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      out_valid[pipe] = present_valid[pipe] & rst_n_ports;
      taken[pipe] = out_valid[pipe] & port_ready[8 * pipe + int'(present_engine[pipe])];
      out_data[128 * pipe +: 128] = present_beat[pipe][127:0];
      out_first[pipe] = present_beat[pipe][128] & out_valid[pipe];
      out_last[pipe] = present_beat[pipe][129] & out_valid[pipe];
      out_engine[3 * pipe +: 3] = present_engine[pipe];
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        pop[engine] = pop[engine] | (taken[pipe] & (present_engine[pipe] == 3'(engine)));
      end
    end
  end

  // the checks start at the first reset, since registers hold power-up values before it
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // one buffer per engine, in the engine's own order whatever pipe a beat names
  logic [NUM_ENGINES-1:0]                 head_valid;
  logic [NUM_ENGINES-1:0][1:0]            head_pipe;
  logic [NUM_ENGINES-1:0][DATA_BITS-1:0]  head_beat;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    localparam int DEPTH = int'(PLACES[2 * engine +: 2]);

    logic [DEPTH-1:0][DATA_BITS+1:0] slot_q;
    logic [1:0]                      write_pointer_q;
    logic [1:0]                      read_pointer_q;
    logic [1:0]                      fill_q;
    logic [PIPES-1:0]                write_from;
    logic [DATA_BITS+1:0]            write_entry;
    logic [DATA_BITS+1:0]            read_entry;

    // at most one chain carries a beat of this engine in any cycle, because an engine's beats
    // reach the east end in the order its intake released them
    always_comb begin
      write_entry = '0;
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        write_from[pipe] = in_valid[pipe] & (in_beat[pipe][BEAT_BITS-1:DATA_BITS] == 3'(engine));
        write_entry = write_entry | ({2'(pipe), in_beat[pipe][DATA_BITS-1:0]} & {(DATA_BITS + 2){write_from[pipe]}});
      end
    end

    always_ff @(posedge clk) begin
      for (int place = 0; place < DEPTH; place++) begin
        if ((|write_from) & (write_pointer_q == 2'(place))) begin
          slot_q[place] <= write_entry;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer_q <= '0;
        read_pointer_q <= '0;
        fill_q <= '0;
      end else begin
        if (|write_from) begin
          write_pointer_q <= (write_pointer_q == 2'(DEPTH - 1)) ? 2'd0 : write_pointer_q + 2'd1;
        end
        if (pop[engine]) begin
          read_pointer_q <= (read_pointer_q == 2'(DEPTH - 1)) ? 2'd0 : read_pointer_q + 2'd1;
        end
        fill_q <= fill_q + 2'(|write_from) - 2'(pop[engine]);
      end
    end

    always_comb begin
      read_entry = slot_q[0];
      for (int place = 1; place < DEPTH; place++) begin
        if (read_pointer_q == 2'(place)) begin
          read_entry = slot_q[place];
        end
      end
    end

    assign head_valid[engine] = (fill_q != 2'd0);
    assign head_pipe[engine] = read_entry[DATA_BITS+1:DATA_BITS];
    assign head_beat[engine] = read_entry[DATA_BITS-1:0];

    // the chain delivers only against a credit, so the buffer never overflows
    no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      (|write_from) |-> ((fill_q != 2'(DEPTH)) | pop[engine]));
  end

  // credits go back one cycle after the pipe took the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= pop;
    end
  end

  // round robin per pipe among engines whose head names the pipe and whose ready bit was high in
  // the previous cycle. the presented engine sits out one choice, which keeps the choice off the
  // late se_out_ready inputs and leaves the pipe free to present another engine's beat.
  function automatic logic [NUM_ENGINES-1:0] any_below(input logic [NUM_ENGINES-1:0] bits);
    logic running;
    running = 1'b0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      any_below[engine] = running;
      running = running | bits[engine];
    end
  endfunction

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    logic                   valid_q;
    logic [2:0]             engine_q;
    logic [DATA_BITS-1:0]   beat_q;
    logic [NUM_ENGINES-1:0] last_grant_q;
    logic [NUM_ENGINES-1:0] ready_q;
    logic [NUM_ENGINES-1:0] request;
    logic [NUM_ENGINES-1:0] request_upper;
    logic [NUM_ENGINES-1:0] choice;
    logic [NUM_ENGINES-1:0] grant;
    logic [DATA_BITS-1:0]   grant_beat;
    logic [2:0]             grant_engine;

    always_comb begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        request[engine] = head_valid[engine] & (head_pipe[engine] == 2'(pipe)) & ready_q[engine] & ~(valid_q & (engine_q == 3'(engine)));
      end
    end

    // engines above the last grant come first
    assign request_upper = request & any_below(last_grant_q);
    assign choice = (|request_upper) ? request_upper : request;
    assign grant = choice & ~any_below(choice);

    always_comb begin
      grant_beat = '0;
      grant_engine = '0;
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        grant_beat = grant_beat | (head_beat[engine] & {DATA_BITS{grant[engine]}});
        grant_engine = grant_engine | (3'(engine) & {3{grant[engine]}});
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        engine_q <= '0;
        last_grant_q <= '0;
        ready_q <= '0;
      end else begin
        valid_q <= |request;
        ready_q <= port_ready[8 * pipe +: NUM_ENGINES];
        if (|request) begin
          engine_q <= grant_engine;
          last_grant_q <= grant;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (|request) begin
        beat_q <= grant_beat;
      end
    end

    assign present_valid[pipe] = valid_q;
    assign present_engine[pipe] = engine_q;
    assign present_beat[pipe] = beat_q;
  end

endmodule
