module output_xbar #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                          clk,
  input  logic                          rst_n_ports,
  input  logic                          rst_n,

  input  logic [NUM_ENGINES-1:0]        engine_valid,
  output logic [NUM_ENGINES-1:0]        engine_ready,
  input  logic [NUM_ENGINES-1:0][127:0] engine_data,
  input  logic [NUM_ENGINES-1:0]        engine_first,
  input  logic [NUM_ENGINES-1:0]        engine_last,
  input  logic [NUM_ENGINES-1:0][1:0]   engine_pipe,

  output logic [3:0]                    se_out_valid,
  input  logic [31:0]                   se_out_ready,
  output logic [511:0]                  se_out_data,
  output logic [11:0]                   se_out_engine,
  output logic [3:0]                    se_out_first,
  output logic [3:0]                    se_out_last
);

  localparam int PIPES = 4;
  localparam int COLUMNS = (NUM_ENGINES + 1) / 2;
  localparam int BEAT_BITS = 133;

  // places in an engine's buffer at the east end. a credit goes round in COLUMNS - column + 5
  // cycles (intake, the stages east of the column, buffer write, presentation, the credit
  // register there and its copy here), and a packer makes at most a beat in four cycles.
  function automatic logic [1:0] places(input int engine);
    return 2'((COLUMNS - (engine % COLUMNS) + 8) / 4);
  endfunction

  function automatic logic [2*NUM_ENGINES-1:0] all_places();
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      all_places[2 * engine +: 2] = places(engine);
    end
  endfunction

  localparam logic [2*NUM_ENGINES-1:0] PLACES = all_places();

  // intake register and credits beside each engine. a credit is a place in the engine's own
  // buffer at the east end, whichever pipe the beat names.
  logic [NUM_ENGINES-1:0]                intake_valid_q;
  logic [NUM_ENGINES-1:0][BEAT_BITS-1:0] intake_beat_q;
  logic [NUM_ENGINES-1:0][1:0]           intake_pipe_q;
  logic [NUM_ENGINES-1:0]                intake_ready_q;
  logic [NUM_ENGINES-1:0][1:0]           credit_q;
  logic [NUM_ENGINES-1:0]                credit_back_q;
  logic [NUM_ENGINES-1:0]                candidate;
  logic [NUM_ENGINES-1:0]                drain;
  logic [NUM_ENGINES-1:0]                accept;
  logic [NUM_ENGINES-1:0]                credit_return;

  assign engine_ready = intake_ready_q;
  assign accept = engine_valid & intake_ready_q;

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      candidate[engine] = intake_valid_q[engine] & (credit_q[engine] != 2'd0);
    end
  end

  // the ready toward the engine comes from a register, so the intake takes a beat at most every
  // second cycle. that is twice what the packer can produce.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid_q <= '0;
      intake_ready_q <= '0;
      credit_back_q <= '0;
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        credit_q[engine] <= PLACES[2 * engine +: 2];
      end
    end else begin
      credit_back_q <= credit_return;
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        intake_valid_q[engine] <= (intake_valid_q[engine] & ~drain[engine]) | accept[engine];
        intake_ready_q[engine] <= ~((intake_valid_q[engine] & ~drain[engine]) | accept[engine]);
        credit_q[engine] <= credit_q[engine] + 2'(credit_back_q[engine]) - 2'(drain[engine]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (accept[engine]) begin
        intake_beat_q[engine] <= {3'(engine), engine_last[engine], engine_first[engine], engine_data[engine]};
        intake_pipe_q[engine] <= engine_pipe[engine];
      end
    end
  end

  // merge chains, one stage per column from west to east
  logic [PIPES-1:0][COLUMNS-1:0]                chain_valid;
  logic [PIPES-1:0][COLUMNS-1:0][BEAT_BITS-1:0] chain_beat;
  logic [PIPES-1:0][COLUMNS-1:0]                chain_yield;
  logic [PIPES-1:0][COLUMNS-1:0][1:0]           chain_take;

  for (genvar pipe = 0; pipe < PIPES; pipe++) begin : g_pipe
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      localparam int TOP_ENGINE = column;
      localparam int BOTTOM_ENGINE = column + COLUMNS;

      logic [1:0]                local_valid;
      logic [1:0][BEAT_BITS-1:0] local_beat;
      logic                      up_valid;
      logic [BEAT_BITS-1:0]      up_beat;
      logic                      yield_in;

      assign local_valid[0] = candidate[TOP_ENGINE] & (intake_pipe_q[TOP_ENGINE] == 2'(pipe));
      assign local_beat[0] = intake_beat_q[TOP_ENGINE];

      if (BOTTOM_ENGINE < NUM_ENGINES) begin : g_bottom
        assign local_valid[1] = candidate[BOTTOM_ENGINE] & (intake_pipe_q[BOTTOM_ENGINE] == 2'(pipe));
        assign local_beat[1] = intake_beat_q[BOTTOM_ENGINE];
      end else begin : g_no_bottom
        assign local_valid[1] = 1'b0;
        assign local_beat[1] = '0;
      end

      if (column == 0) begin : g_first
        assign up_valid = 1'b0;
        assign up_beat = '0;
      end else begin : g_chained
        assign up_valid = chain_valid[pipe][column - 1];
        assign up_beat = chain_beat[pipe][column - 1];
      end

      if (column == COLUMNS - 1) begin : g_last
        assign yield_in = 1'b0;
      end else begin : g_yield
        assign yield_in = chain_yield[pipe][column + 1];
      end

      xbar_merge_stage #(
        .BEAT_BITS(BEAT_BITS)
      ) u_stage (
        .clk(clk),
        .rst_n(rst_n),
        .up_valid(up_valid),
        .up_beat(up_beat),
        .local_valid(local_valid),
        .local_beat(local_beat),
        .local_take(chain_take[pipe][column]),
        .yield_in(yield_in),
        .yield_out(chain_yield[pipe][column]),
        .out_valid(chain_valid[pipe][column]),
        .out_beat(chain_beat[pipe][column])
      );
    end
  end

  // east end, one buffer per engine
  logic [PIPES-1:0]                end_valid;
  logic [PIPES-1:0][BEAT_BITS-1:0] end_beat;

  always_comb begin
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      end_valid[pipe] = chain_valid[pipe][COLUMNS - 1];
      end_beat[pipe] = chain_beat[pipe][COLUMNS - 1];
    end
  end

  pipe_end_buffer #(
    .NUM_ENGINES(NUM_ENGINES),
    .PLACES(PLACES),
    .BEAT_BITS(BEAT_BITS)
  ) u_pipe_end (
    .clk(clk),
    .rst_n_ports(rst_n_ports),
    .rst_n(rst_n),
    .in_valid(end_valid),
    .in_beat(end_beat),
    .port_ready(se_out_ready),
    .out_valid(se_out_valid),
    .out_data(se_out_data),
    .out_engine(se_out_engine),
    .out_first(se_out_first),
    .out_last(se_out_last),
    .credit_return(credit_return)
  );

  // an intake leaves on the one chain its pipe names
  always_comb begin
    drain = '0;
    for (int pipe = 0; pipe < PIPES; pipe++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        drain[column] = drain[column] | chain_take[pipe][column][0];
        if (column + COLUMNS < NUM_ENGINES) begin
          drain[column + COLUMNS] = drain[column + COLUMNS] | chain_take[pipe][column][1];
        end
      end
    end
  end

endmodule
