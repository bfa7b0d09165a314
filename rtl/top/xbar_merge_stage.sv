module xbar_merge_stage #(
  parameter int BEAT_BITS = 133
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    up_valid,
  input  logic [BEAT_BITS-1:0]    up_beat,
  input  logic [1:0]              local_valid,
  input  logic [1:0][BEAT_BITS-1:0] local_beat,
  output logic [1:0]              local_take,

  input  logic                    yield_in,
  output logic                    yield_out,

  output logic                    out_valid,
  output logic [BEAT_BITS-1:0]    out_beat
);

  // beats already in the chain always move on, because each one holds a reserved place at the
  // pipe end. a local beat takes an empty slot. a local beat that finds the slot taken asks the
  // stages upstream to stop inserting until a gap reaches it, so no column starves.
  logic                 out_valid_q;
  logic [BEAT_BITS-1:0] out_beat_q;
  logic                 yield_q;
  logic                 last_q;
  logic                 slot_free;
  logic                 pick_second;

  assign slot_free = ~up_valid & ~yield_in;
  assign pick_second = local_valid[1] & (~local_valid[0] | ~last_q);
  assign local_take[0] = slot_free & local_valid[0] & ~pick_second;
  assign local_take[1] = slot_free & pick_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      yield_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      out_valid_q <= up_valid | (|local_take);
      yield_q <= yield_in | ((|local_valid) & up_valid);
      if (|local_take) begin
        last_q <= local_take[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (up_valid) begin
      out_beat_q <= up_beat;
    end else if (|local_take) begin
      out_beat_q <= local_take[1] ? local_beat[1] : local_beat[0];
    end
  end

  assign out_valid = out_valid_q;
  assign out_beat = out_beat_q;
  assign yield_out = yield_q;

endmodule
