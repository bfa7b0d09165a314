module slice_queue #(
  parameter int NUM_ENGINES = 8,
  parameter int DEPTH = 32,
  parameter int WIDTH = 85
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  output logic                   push_dropped,

  input  logic [NUM_ENGINES-1:0] eligible,
  input  logic                   take_enable,
  output logic                   take,
  output logic [WIDTH-1:0]       take_data,
  output logic [2:0]             take_engine,

  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                   full,
  output logic [NUM_ENGINES-1:0] present,
  output logic [3:0]             sets
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // entries are kept oldest first. a removal anywhere closes the gap by shifting the younger
  // entries down one place, so the first matching entry is always the oldest for its engine.
  logic [DEPTH-1:0][WIDTH-1:0]       entry_q;
  logic [DEPTH-1:0][NUM_ENGINES-1:0] owner;
  logic [DEPTH-1:0]                  valid_q;
  logic [COUNT_BITS-1:0]             count_q;
  logic [NUM_ENGINES-1:0]            present_q;
  logic [3:0]                        sets_q;
  logic                              dropped_q;

  // the owner is decoded from the engine field of the descriptor
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        owner[index][engine] = (entry_q[index][2:0] == 3'(engine));
      end
    end
  end

  // oldest entry of an eligible engine
  logic [DEPTH-1:0] candidate_q;
  logic [DEPTH-1:0] below;
  logic [DEPTH-1:0] pick;
  logic [DEPTH-1:0] pick_q;
  logic [DEPTH-1:0] shift_q;
  logic             take_q;
  logic             settle_q;

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      candidate_q[index] <= valid_q[index] & (|(owner[index] & eligible));
    end
  end

  always_comb begin
    logic running;
    running = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      below[index] = running;
      running = running | candidate_q[index];
    end
  end

  assign pick = candidate_q & ~below;

  // the search runs on registered candidate bits and its choice leaves the queue in the next
  // cycle. no search is made in the two cycles after a removal, because the candidate bits still
  // describe the entries before the shift.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_q <= 1'b0;
      settle_q <= 1'b0;
      pick_q <= '0;
      shift_q <= '0;
    end else begin
      take_q <= take_enable & ~take_q & ~settle_q & (|candidate_q);
      settle_q <= take_q;
      pick_q <= pick;
      shift_q <= below | pick;
    end
  end

  assign take = take_q;

  always_comb begin
    take_data = '0;
    for (int index = 0; index < DEPTH; index++) begin
      take_data = take_data | (entry_q[index] & {WIDTH{pick_q[index]}});
    end
    take_engine = take_data[2:0];
  end

  // shift above the removed entry
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] valid_after;
  logic [DEPTH-1:0] write_here;
  logic [NUM_ENGINES-1:0] push_owner;
  logic             push_ok;

  assign shift = {DEPTH{take_q}} & shift_q;

  always_comb begin
    for (int index = 0; index < DEPTH - 1; index++) begin
      valid_after[index] = shift[index] ? valid_q[index + 1] : valid_q[index];
    end
    valid_after[DEPTH - 1] = valid_q[DEPTH - 1] & ~shift[DEPTH - 1];
  end

  // a descriptor for a missing engine is not queued
  always_comb begin
    push_owner = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      push_owner[engine] = (push_data[2:0] == 3'(engine));
    end
  end

  assign full = (count_q == COUNT_BITS'(DEPTH));
  assign push_ok = push & ~full & (|push_owner);

  always_comb begin
    write_here[0] = push_ok & ~valid_after[0];
    for (int index = 1; index < DEPTH; index++) begin
      write_here[index] = push_ok & ~valid_after[index] & valid_after[index - 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (write_here[index]) begin
        entry_q[index] <= push_data;
      end else if (shift[index]) begin
        if (index < DEPTH - 1) begin
          entry_q[index] <= entry_q[(index + 1) % DEPTH];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      count_q <= '0;
      present_q <= '0;
      sets_q <= '0;
      dropped_q <= 1'b0;
    end else begin
      valid_q <= valid_after | write_here;
      count_q <= count_q + COUNT_BITS'(push_ok) - COUNT_BITS'(take_q);
      dropped_q <= push & full;
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        present_q[engine] <= 1'b0;
        for (int index = 0; index < DEPTH; index++) begin
          if (valid_q[index] & owner[index][engine]) begin
            present_q[engine] <= 1'b1;
          end
        end
      end
      for (int set = 0; set < 4; set++) begin
        sets_q[set] <= 1'b0;
        for (int index = 0; index < DEPTH; index++) begin
          if (valid_q[index] & (entry_q[index][6:5] == 2'(set))) begin
            sets_q[set] <= 1'b1;
          end
        end
      end
    end
  end

  assign count = count_q;
  assign present = present_q;
  assign sets = sets_q;
  assign push_dropped = dropped_q;

endmodule
