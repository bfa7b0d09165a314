module inbound_dist #(
  parameter int NUM_ENGINES = 8
) (
  input  logic         clk,
  input  logic         rst_n_ports,
  input  logic         rst_n,

  input  logic         bs_in_valid,
  output logic [7:0]   bs_in_ready,
  input  logic [127:0] bs_in_data,
  input  logic [2:0]   bs_in_engine,
  input  logic         bs_in_first,
  input  logic         bs_in_last,

  input  logic         restart,
  output logic         drop_state,
  output logic         bad_tag,

  input  logic [NUM_ENGINES-1:0] slice_present,
  input  logic [NUM_ENGINES-1:0] engine_clk_running,
  input  logic [NUM_ENGINES-1:0] engine_room,
  output logic [NUM_ENGINES-1:0] engine_active,

  output logic [NUM_ENGINES-1:0]        engine_valid,
  output logic [NUM_ENGINES-1:0][127:0] engine_data,
  output logic [NUM_ENGINES-1:0]        engine_first,
  output logic [NUM_ENGINES-1:0]        engine_last
);

  // the room flag reflects a beat about five cycles after the port took it
  localparam int ROOM_WINDOW = 7;

  logic [7:0]   ready_q;
  logic         drop_q;
  logic         beat_valid_q;
  logic [2:0]   beat_engine_q;
  logic [127:0] beat_data_q;
  logic         beat_first_q;
  logic         beat_last_q;
  logic         bad_tag_q;

  assign bs_in_ready = ready_q & {8{rst_n_ports}};

  // port register
  logic port_take;

  assign port_take = bs_in_valid & bs_in_ready[bs_in_engine];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= port_take;
    end
  end

  always_ff @(posedge clk) begin
    if (bs_in_valid) begin
      beat_engine_q <= bs_in_engine;
      beat_data_q <= bs_in_data;
      beat_first_q <= bs_in_first;
      beat_last_q <= bs_in_last;
    end
  end

  // drop state and bad tags
  logic beat_known;

  assign beat_known = (32'(beat_engine_q) < NUM_ENGINES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 1'b1;
      bad_tag_q <= 1'b0;
    end else begin
      if (restart) begin
        drop_q <= 1'b0;
      end
      bad_tag_q <= beat_valid_q & ~drop_q & ~beat_known;
    end
  end

  assign drop_state = drop_q;
  assign bad_tag = bad_tag_q;

  // engine registers, placed beside each engine
  logic [NUM_ENGINES-1:0] beat_for;
  logic [NUM_ENGINES-1:0] engine_valid_q;
  logic [NUM_ENGINES-1:0][127:0] engine_data_q;
  logic [NUM_ENGINES-1:0] engine_first_q;
  logic [NUM_ENGINES-1:0] engine_last_q;

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      beat_for[engine] = beat_valid_q & (beat_engine_q == 3'(engine));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_valid_q <= '0;
    end else begin
      engine_valid_q <= beat_for & {NUM_ENGINES{~drop_q}};
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (beat_for[engine]) begin
        engine_data_q[engine] <= beat_data_q;
        engine_first_q[engine] <= beat_first_q;
        engine_last_q[engine] <= beat_last_q;
      end
    end
  end

  assign engine_valid = engine_valid_q;
  assign engine_data = engine_data_q;
  assign engine_first = engine_first_q;
  assign engine_last = engine_last_q;

  // ready bits. the engine's room flag means eight free beats but lags a taken beat, so no more
  // than eight beats are let through in any nine cycles (the last seven taken, this one and the
  // next), which keeps every beat in flight inside that room.
  logic [NUM_ENGINES-1:0][ROOM_WINDOW-2:0] recent_q;
  logic [NUM_ENGINES-1:0] room_used;
  logic [7:0] ready_next;

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      room_used[engine] = (&recent_q[engine]) & beat_for[engine] & ready_q[engine];
    end
  end

  always_comb begin
    ready_next = '1;
    if (!drop_q) begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        ready_next[engine] = slice_present[engine] & engine_clk_running[engine] & engine_room[engine] & ~room_used[engine];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      recent_q <= '0;
    end else begin
      ready_q <= ready_next;
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        recent_q[engine] <= {recent_q[engine][ROOM_WINDOW-3:0], beat_for[engine]};
      end
    end
  end

  // activity that keeps an engine clock running. a queued slice counts too, because a clock
  // still seen running from an earlier slice can raise the ready bit just before it stops.
  assign engine_active = ((slice_present | ready_q[NUM_ENGINES-1:0] | beat_for) & {NUM_ENGINES{~drop_q}}) | engine_valid_q;

endmodule
