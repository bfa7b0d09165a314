module bitstream_reader (
  input  logic         gclk,
  input  logic         rst_n_q,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         bs_in_valid,
  input  logic [127:0] bs_in_data,
  input  logic         bs_in_first,
  input  logic         bs_in_last,
  output logic         bs_in_room,

  input  logic         start,
  input  logic [3:0]   start_offset,
  input  logic         flush,

  output logic [31:0]  bits,
  output logic [5:0]   bits_avail,
  output logic         bits_end,
  input  logic [4:0]   bits_used,

  output logic         input_open,
  output logic         active
);

  localparam int STAGE_DEPTH = 8;

  // beat intake
  logic         in_slice_q;
  logic         accept;
  logic [127:0] stage_data [STAGE_DEPTH];
  logic         stage_first [STAGE_DEPTH];
  logic         stage_last [STAGE_DEPTH];
  logic [3:0]   stage_wp_q;
  logic [3:0]   stage_rp_q;
  logic         stage_half_q;
  logic [3:0]   stage_count;
  logic         stage_empty;

  assign accept = bs_in_valid & (bs_in_first | in_slice_q);
  assign stage_count = stage_wp_q - stage_rp_q;
  assign stage_empty = stage_count == 4'd0;

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      in_slice_q <= 1'b0;
    end
    else if (accept) begin
      in_slice_q <= ~bs_in_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      stage_data[stage_wp_q[2:0]] <= bs_in_data;
      stage_first[stage_wp_q[2:0]] <= bs_in_first;
      stage_last[stage_wp_q[2:0]] <= bs_in_last;
    end
  end

  // window write, one half beat per cycle
  logic [6:0]  win_wp_q;
  logic [6:0]  win_rp_q;
  logic [6:0]  win_count;
  logic        win_full;
  logic        win_write;
  logic [63:0] win_wdata;
  logic        win_wfirst;
  logic        win_wlast;
  logic [63:0] word_first_q;
  logic [63:0] word_last_q;
  logic [2:0]  stage_head;

  assign win_count = win_wp_q - win_rp_q;
  assign win_full = win_count[6];
  assign win_write = ~stage_empty & ~win_full;
  assign stage_head = stage_rp_q[2:0];
  assign win_wdata = stage_half_q ? stage_data[stage_head][127:64] : stage_data[stage_head][63:0];
  assign win_wfirst = ~stage_half_q & stage_first[stage_head];
  assign win_wlast = stage_half_q & stage_last[stage_head];

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      stage_wp_q <= 4'd0;
      stage_rp_q <= 4'd0;
      stage_half_q <= 1'b0;
      win_wp_q <= 7'd0;
    end
    else begin
      if (accept) begin
        stage_wp_q <= stage_wp_q + 4'd1;
      end
      if (win_write) begin
        stage_half_q <= ~stage_half_q;
        win_wp_q <= win_wp_q + 7'd1;
        if (stage_half_q) begin
          stage_rp_q <= stage_rp_q + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      word_first_q <= 64'd0;
      word_last_q <= 64'd0;
    end
    else if (win_write) begin
      word_first_q[win_wp_q[5:0]] <= win_wfirst;
      word_last_q[win_wp_q[5:0]] <= win_wlast;
    end
  end

  // reader state
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_SEEK,
    READ_RUN,
    READ_DONE,
    READ_FLUSH
  } read_state_t;

  read_state_t read_state_q;
  logic        at_first_q;
  logic [3:0]  skip_left_q;
  logic        word_ready;
  logic        head_first;
  logic        head_last;

  assign word_ready = win_count != 7'd0;
  assign head_first = word_first_q[win_rp_q[5:0]];
  assign head_last = word_last_q[win_rp_q[5:0]];

  // read pipeline: window read, then byte clean-up into the group register
  logic        pend_q;
  logic [3:0]  pend_skip_q;
  logic        pend_last_q;
  logic        group_valid_q;
  logic [63:0] group_bytes_q;
  logic [3:0]  group_count_q;
  logic        group_last_q;
  logic        group_take;
  logic        can_issue;
  logic        issue;
  logic        skip_word;
  logic [3:0]  skip_this;
  logic        in_input;
  logic [5:0]  lasts_q;
  logic        flush_end;

  assign can_issue = ~pend_q & (~group_valid_q | group_take);
  assign issue = (read_state_q == READ_RUN) & word_ready & can_issue & (at_first_q | ~head_first);
  assign skip_this = (skip_left_q > 4'd8) ? 4'd8 : skip_left_q;
  assign in_input = (read_state_q == READ_SEEK) | (read_state_q == READ_RUN) | (read_state_q == READ_FLUSH);

  // The input stays open until its own first word has gone and a last word stands in the window
  // ahead of the read pointer. A first word still ahead could be taken by the next slice's seek, and
  // the words left after the last word are skipped by that seek.
  assign input_open = (read_state_q == READ_SEEK) | (in_input & (at_first_q | (lasts_q == 6'd0)));

  // A discard ends at its own last word or before the next input's first word. Words left from an
  // earlier input lie before its own first word and are skipped.
  assign flush_end = word_ready & ~at_first_q & (head_last | head_first);

  always_comb begin
    skip_word = 1'b0;
    case (read_state_q)
      READ_SEEK: begin
        skip_word = word_ready & ~head_first;
      end
      READ_FLUSH: begin
        skip_word = word_ready & (at_first_q | ~head_first);
      end
      default: begin
        skip_word = 1'b0;
      end
    endcase
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      read_state_q <= READ_IDLE;
      at_first_q <= 1'b0;
      skip_left_q <= 4'd0;
      win_rp_q <= 7'd0;
    end
    else begin
      if (issue || skip_word) begin
        win_rp_q <= win_rp_q + 7'd1;
      end
      if (issue || (skip_word && head_first)) begin
        at_first_q <= 1'b0;
      end
      if (issue) begin
        skip_left_q <= skip_left_q - skip_this;
      end

      if (flush) begin
        if (in_input) begin
          read_state_q <= READ_FLUSH;
        end
        else begin
          read_state_q <= READ_IDLE;
        end
        if (read_state_q == READ_SEEK) begin
          at_first_q <= 1'b1;
        end
      end
      else if (start) begin
        read_state_q <= READ_SEEK;
        skip_left_q <= start_offset;
      end
      else begin
        case (read_state_q)
          READ_SEEK: begin
            if (word_ready && head_first) begin
              read_state_q <= READ_RUN;
              at_first_q <= 1'b1;
            end
          end
          READ_RUN: begin
            if (issue && head_last) begin
              read_state_q <= READ_DONE;
            end
            else if (word_ready && head_first && !at_first_q) begin
              read_state_q <= READ_DONE;
            end
          end
          READ_FLUSH: begin
            if (flush_end) begin
              read_state_q <= READ_IDLE;
            end
          end
          default: begin
            read_state_q <= read_state_q;
          end
        endcase
      end
    end
  end

  // last words in the window
  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      lasts_q <= 6'd0;
    end
    else begin
      lasts_q <= lasts_q + {5'd0, win_write & win_wlast} - {5'd0, (issue | skip_word) & head_last};
    end
  end

  logic [63:0] window_rdata;

  window_ram u_window (
    .clk(gclk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .rd_en(issue),
    .rd_addr(win_rp_q[5:0]),
    .rd_data(window_rdata),
    .wr_en(win_write),
    .wr_addr(win_wp_q[5:0]),
    .wr_data(win_wdata)
  );

  always_ff @(posedge gclk) begin
    if (!rst_n_q || start || flush) begin
      pend_q <= 1'b0;
      pend_skip_q <= 4'd0;
      pend_last_q <= 1'b0;
    end
    else begin
      pend_q <= issue;
      pend_skip_q <= skip_this;
      pend_last_q <= head_last;
    end
  end

  // emulation prevention: a 03 after two slice-data zero bytes is dropped
  logic [1:0]  zero_history_q;
  logic [7:0]  byte_value [8];
  logic [7:0]  in_slice_byte;
  logic [7:0]  is_zero;
  logic [7:0]  is_three;
  logic [7:0]  zero_before1;
  logic [7:0]  zero_before2;
  logic [7:0]  keep;
  logic [3:0]  dropped_before [8];
  logic [63:0] packed_bytes;
  logic [3:0]  packed_count;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      byte_value[i] = window_rdata[8*i +: 8];
      in_slice_byte[i] = 4'(i) >= pend_skip_q;
      is_zero[i] = in_slice_byte[i] & (byte_value[i] == 8'h00);
      is_three[i] = in_slice_byte[i] & (byte_value[i] == 8'h03);
    end
    zero_before1[0] = zero_history_q[0];
    zero_before2[0] = zero_history_q[1];
    zero_before1[1] = is_zero[0];
    zero_before2[1] = zero_history_q[0];
    for (int i = 2; i < 8; i++) begin
      zero_before1[i] = is_zero[i-1];
      zero_before2[i] = is_zero[i-2];
    end
    for (int i = 0; i < 8; i++) begin
      keep[i] = in_slice_byte[i] & ~(is_three[i] & zero_before1[i] & zero_before2[i]);
    end
  end

  // compaction of the kept bytes, first byte in the top bits
  always_comb begin
    dropped_before[0] = 4'd0;
    for (int i = 1; i < 8; i++) begin
      dropped_before[i] = dropped_before[i-1] + {3'd0, ~keep[i-1]};
    end
    packed_bytes = 64'd0;
    for (int j = 0; j < 8; j++) begin
      for (int i = j; i < 8; i++) begin
        if (keep[i] && (4'(i) - dropped_before[i]) == 4'(j)) begin
          packed_bytes[63-8*j -: 8] = packed_bytes[63-8*j -: 8] | byte_value[i];
        end
      end
    end
    packed_count = 4'd8 - dropped_before[7] - {3'd0, ~keep[7]};
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_q || start) begin
      zero_history_q <= 2'b00;
    end
    else if (pend_q) begin
      zero_history_q <= {is_zero[6], is_zero[7]};
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_q || start || flush) begin
      group_valid_q <= 1'b0;
      group_bytes_q <= 64'd0;
      group_count_q <= 4'd0;
      group_last_q <= 1'b0;
    end
    else if (pend_q) begin
      group_valid_q <= 1'b1;
      group_bytes_q <= packed_bytes;
      group_count_q <= packed_count;
      group_last_q <= pend_last_q;
    end
    else if (group_take) begin
      group_valid_q <= 1'b0;
    end
  end

  // bit buffer; consumption is applied one cycle late so that no late shift is needed
  logic [111:0] buffer_q;
  logic [6:0]   fill_q;
  logic [4:0]   used_q;
  logic [4:0]   used_bits_q;
  logic         end_q;
  logic [111:0] view;
  logic [6:0]   avail;
  logic [111:0] appended;

  // a group is taken while at most 48 bits are held, whatever this cycle uses
  assign view = buffer_q << used_q;
  assign avail = fill_q - {2'b00, used_q};
  assign group_take = group_valid_q & (fill_q <= 7'd48);
  assign appended = {group_bytes_q, 48'd0} >> avail;

  // a copy of the used count drives the decoder's window alone, which keeps its load small
  assign bits = 32'((buffer_q[111:64] << used_bits_q) >> 16);

  always_ff @(posedge gclk) begin
    if (!rst_n_q || start || flush) begin
      buffer_q <= 112'd0;
      fill_q <= 7'd0;
      used_q <= 5'd0;
      used_bits_q <= 5'd0;
      end_q <= 1'b0;
    end
    else begin
      used_q <= bits_used;
      used_bits_q <= bits_used;
      if (group_take) begin
        buffer_q <= view | appended;
        fill_q <= avail + {group_count_q, 3'd0};
        end_q <= group_last_q;
      end
      else begin
        buffer_q <= view;
        fill_q <= avail;
      end
    end
  end

  assign bits_avail = (avail > 7'd63) ? 6'd63 : avail[5:0];
  assign bits_end = end_q | (read_state_q == READ_DONE & ~pend_q & ~group_valid_q);

  // room for eight more beats, counting the window as well as the staging buffer; the counts
  // are a cycle old, which the limits allow for
  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      bs_in_room <= 1'b0;
    end
    else begin
      bs_in_room <= (stage_count <= 4'd1) & (win_count <= 7'd39);
    end
  end

  assign active = ~stage_empty;

endmodule
