module se_packer
  import cabac_pkg::*;
(
  input  logic         gclk,
  input  logic         rst_n_q,

  input  logic         rec_valid,
  input  logic [31:0]  rec_data,
  output logic         rec_room,
  input  logic [1:0]   pipe,
  input  logic         end_wait,

  output logic         se_out_valid,
  input  logic         se_out_ready,
  output logic [127:0] se_out_data,
  output logic         se_out_first,
  output logic         se_out_last,
  output logic [1:0]   se_out_pipe,

  output logic         status_done,
  output logic         status_error,
  output logic [3:0]   status_error_code,

  output logic         holding
);

  localparam int DEPTH = 8;

  // beat assembly
  logic [95:0] partial_q;
  logic [1:0]  partial_count_q;
  logic        partial_first_q;
  logic [1:0]  partial_pipe_q;
  logic        is_start;
  logic        is_end;
  logic        push;
  logic [127:0] push_data;
  logic        push_first;
  logic [1:0]  push_pipe;
  logic [127:0] merged;

  assign is_start = rec_data[31:24] == REC_SLICE_START;
  assign is_end = rec_data[31:24] == REC_SLICE_END;
  assign merged = {32'd0, partial_q} | ({96'd0, rec_data} << {partial_count_q, 5'd0});
  assign push = rec_valid & (is_end | partial_count_q == 2'd3);
  assign push_data = merged;
  assign push_first = (partial_count_q == 2'd0) ? is_start : partial_first_q;
  assign push_pipe = (partial_count_q == 2'd0) ? pipe : partial_pipe_q;

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      partial_q <= 96'd0;
      partial_count_q <= 2'd0;
      partial_first_q <= 1'b0;
      partial_pipe_q <= 2'd0;
    end
    else if (rec_valid) begin
      if (push) begin
        partial_q <= 96'd0;
        partial_count_q <= 2'd0;
        partial_first_q <= 1'b0;
      end
      else begin
        partial_q <= merged[95:0];
        partial_count_q <= partial_count_q + 2'd1;
        if (partial_count_q == 2'd0) begin
          partial_first_q <= is_start;
          partial_pipe_q <= pipe;
        end
      end
    end
  end

  // beat buffer
  logic [127:0] buffer_data [DEPTH];
  logic         buffer_first [DEPTH];
  logic         buffer_last [DEPTH];
  logic [1:0]   buffer_pipe [DEPTH];
  logic [3:0]   buffer_code [DEPTH];
  logic [3:0]   write_q;
  logic [3:0]   read_q;
  logic [3:0]   count;
  logic         pop;
  logic         load_output;
  logic         end_held_q;
  logic         write_step;

  // A beat pushed while end_wait is high is written but not counted, so it cannot be popped before
  // the wait ends. Only a failed slice's SLICE_END beat can arrive then.
  assign write_step = (push | end_held_q) & ~end_wait;
  assign count = write_q - read_q;
  assign load_output = ~se_out_valid | se_out_ready;
  assign pop = load_output & (count != 4'd0);

  always_ff @(posedge gclk) begin
    if (push) begin
      buffer_data[write_q[2:0]] <= push_data;
      buffer_first[write_q[2:0]] <= push_first;
      buffer_last[write_q[2:0]] <= is_end;
      buffer_pipe[write_q[2:0]] <= push_pipe;
      buffer_code[write_q[2:0]] <= rec_data[23:20];
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      write_q <= 4'd0;
      read_q <= 4'd0;
      end_held_q <= 1'b0;
    end
    else begin
      end_held_q <= (push | end_held_q) & end_wait;
      if (write_step) begin
        write_q <= write_q + 4'd1;
      end
      if (pop) begin
        read_q <= read_q + 4'd1;
      end
    end
  end

  // output register
  logic [3:0] out_code_q;

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      se_out_valid <= 1'b0;
      se_out_data <= 128'd0;
      se_out_first <= 1'b0;
      se_out_last <= 1'b0;
      se_out_pipe <= 2'd0;
      out_code_q <= 4'd0;
    end
    else if (load_output) begin
      se_out_valid <= count != 4'd0;
      if (count != 4'd0) begin
        se_out_data <= buffer_data[read_q[2:0]];
        se_out_first <= buffer_first[read_q[2:0]];
        se_out_last <= buffer_last[read_q[2:0]];
        se_out_pipe <= buffer_pipe[read_q[2:0]];
        out_code_q <= buffer_code[read_q[2:0]];
      end
    end
  end

  // slice completion, when the last beat is taken
  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      status_done <= 1'b0;
      status_error <= 1'b0;
      status_error_code <= 4'd0;
    end
    else begin
      status_done <= se_out_valid & se_out_ready & se_out_last;
      status_error <= se_out_valid & se_out_ready & se_out_last & (out_code_q != 4'd0);
      status_error_code <= out_code_q;
    end
  end

  // Room falls with five beats held. The HEVC unit can still deliver six records after that (its
  // queue, staged records and the bin in flight) and a SLICE_END can close a short beat, which
  // takes at most the three beats left.
  logic [3:0] count_next;

  assign count_next = count + {3'd0, write_step} - {3'd0, pop};

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      rec_room <= 1'b0;
    end
    else begin
      rec_room <= count_next <= 4'(DEPTH - 4);
    end
  end

  // the checks start at the first reset, since registers hold power-up values before it
  logic checks_on = 1'b0;

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      checks_on <= 1'b1;
    end
  end

  no_overflow: assert property (@(posedge gclk) disable iff (!rst_n_q || !checks_on)
    push |-> count < 4'(DEPTH));

  assign holding = se_out_valid | (count != 4'd0) | (partial_count_q != 2'd0);

endmodule
