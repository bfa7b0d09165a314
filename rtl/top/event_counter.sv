module event_counter #(
  parameter int STEP_BITS = 1,
  parameter bit SATURATE = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          value
);

  // the upper half is incremented beside the lower half and taken on its carry, so no path
  // holds a carry through all 32 bits
  logic [15:0] low_q;
  logic [15:0] high_q;
  logic [16:0] low_sum;
  logic [15:0] high_next;
  logic        stop;
  logic        count_clk;

  // the count changes only on a step, so its clock runs only then and in reset; idle counters
  // draw no clock power
  clock_gate u_gate (
    .clk(clk),
    .enable(~rst_n | (|step)),
    .test_enable(test_mode),
    .gated_clk(count_clk)
  );

  assign low_sum = {1'b0, low_q} + 17'(step);
  assign high_next = high_q + 16'd1;
  assign stop = SATURATE & (&high_q) & low_sum[16];

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      low_q <= '0;
      high_q <= '0;
    end else if (stop) begin
      low_q <= '1;
    end else begin
      low_q <= low_sum[15:0];
      if (low_sum[16]) begin
        high_q <= high_next;
      end
    end
  end

  assign value = {high_q, low_q};

endmodule
