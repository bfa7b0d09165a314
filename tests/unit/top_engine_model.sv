module top_engine_model #(
  parameter int ENGINE = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         clk_en,
  input  logic         clock_stop,
  output logic         status_clk_running,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [31:0]  desc_data,
  input  logic         desc_last,
  input  logic         desc_stall,

  input  logic         start,
  input  logic [1:0]   start_pipe,
  input  logic         start_spread,
  input  logic [15:0]  start_beats,
  output logic         se_out_valid,
  input  logic         se_out_ready,
  output logic [127:0] se_out_data,
  output logic         se_out_first,
  output logic         se_out_last,
  output logic [1:0]   se_out_pipe,
  output logic         sending
);

  // clock start as in the engine: enable flop, then the first gated edge. clock_stop stops the
  // clock whatever clk_en says, and the descriptor ready then keeps its last value.
  logic enable_q;
  logic running_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      running_q <= 1'b0;
    end else begin
      enable_q <= clk_en & ~clock_stop;
      running_q <= enable_q;
    end
  end

  assign status_clk_running = running_q & enable_q;

  // descriptor words, kept for the checks of the testbench
  logic [31:0] words [0:255];
  int          word_count;
  int          command_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
      word_count <= 0;
      command_count <= 0;
    end else if (status_clk_running) begin
      desc_ready <= ~desc_stall;
      if (desc_valid & desc_ready) begin
        words[word_count[7:0]] <= desc_data;
        word_count <= word_count + 1;
        if (desc_last) begin
          command_count <= command_count + 1;
        end
      end
    end
  end

  // output beats: word 0 of each beat holds engine, pipe and sequence number
  logic [15:0] beats_left;
  logic [15:0] sequence_number;
  logic [1:0]  first_pipe;
  logic        spread;
  logic [1:0]  beat_pipe;

  assign beat_pipe = spread ? first_pipe + sequence_number[1:0] : first_pipe;

  assign sending = se_out_valid | (beats_left != 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      se_out_valid <= 1'b0;
      beats_left <= '0;
      sequence_number <= '0;
      se_out_pipe <= '0;
      first_pipe <= '0;
      spread <= 1'b0;
      se_out_data <= '0;
      se_out_first <= 1'b0;
      se_out_last <= 1'b0;
    end else begin
      if (start) begin
        beats_left <= start_beats;
        first_pipe <= start_pipe;
        spread <= start_spread;
        sequence_number <= '0;
      end else if ((~se_out_valid | se_out_ready) & (beats_left != 16'd0)) begin
        se_out_valid <= 1'b1;
        se_out_pipe <= beat_pipe;
        se_out_data <= {96'(sequence_number) ^ 96'h5a5a_0000_1234, 8'(ENGINE), 6'b0, beat_pipe, sequence_number};
        se_out_first <= (sequence_number == 16'd0);
        se_out_last <= (beats_left == 16'd1);
        sequence_number <= sequence_number + 16'd1;
        beats_left <= beats_left - 16'd1;
      end else if (se_out_ready) begin
        se_out_valid <= 1'b0;
      end
    end
  end

endmodule
