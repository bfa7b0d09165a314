module ctx_init (
  input  logic         gclk,
  input  logic         rst_n_q,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         table_write_valid,
  input  logic [7:0]   table_write_addr,
  input  logic [127:0] table_write_data,
  output logic         table_write_ready,

  input  logic         set_req,
  input  logic         set_hevc,
  input  logic [6:0]   set_qp,
  input  logic [1:0]   set_slice_type,
  input  logic [1:0]   set_init_idc,
  input  logic         set_bank,
  output logic         set_done,

  input  logic         fresh_req,
  input  logic         fresh_hevc,
  input  logic [6:0]   fresh_qp,
  input  logic [1:0]   fresh_slice_type,
  input  logic [1:0]   fresh_init_idc,
  output logic         fresh_done,

  output logic         init_wr_valid,
  output logic         init_wr_array,
  output logic         init_wr_bank,
  output logic [5:0]   init_wr_word,
  output logic [55:0]  init_wr_data,

  output logic         active
);

  // init table index, ITU-T H.264 clause 9.3.1.1 and ITU-T H.265 clause 9.3.2.2
  function automatic logic [1:0] table_index(input logic hevc, input logic [1:0] slice_type, input logic [1:0] init_idc);
    if (slice_type == 2'd0 || slice_type == 2'd3) begin
      table_index = 2'd0;
    end
    else if (hevc) begin
      table_index = ((slice_type == 2'd1) ^ init_idc[0]) ? 2'd1 : 2'd2;
    end
    else begin
      table_index = (init_idc == 2'd3) ? 2'd3 : init_idc + 2'd1;
    end
  endfunction

  // Clip3(0, 51, SliceQPY)
  function automatic logic [5:0] clip_qp(input logic [6:0] qp);
    if (qp[6]) begin
      clip_qp = 6'd0;
    end
    else if (qp > 7'd51) begin
      clip_qp = 6'd51;
    end
    else begin
      clip_qp = qp[5:0];
    end
  endfunction

  // jobs: a fresh set for the running slice goes ahead of the next slice's set
  logic       set_active_q;
  logic [5:0] set_word_q;
  logic       set_hevc_q;
  logic [5:0] set_qp_q;
  logic [1:0] set_table_q;
  logic       set_bank_q;
  logic       fresh_active_q;
  logic [5:0] fresh_word_q;
  logic       fresh_hevc_q;
  logic [5:0] fresh_qp_q;
  logic [1:0] fresh_table_q;

  logic       issue_fresh;
  logic       issue_set;
  logic       issue;
  logic       issue_hevc;
  logic [5:0] issue_word;
  logic [1:0] issue_table;
  logic [5:0] issue_qp;
  logic       issue_last;
  logic [7:0] issue_addr;
  logic [7:0] h264_base;
  logic [7:0] hevc_base;

  assign issue_fresh = fresh_active_q;
  assign issue_set = set_active_q & ~fresh_active_q;
  assign issue = issue_fresh | issue_set;
  assign issue_hevc = issue_fresh ? fresh_hevc_q : set_hevc_q;
  assign issue_word = issue_fresh ? fresh_word_q : set_word_q;
  assign issue_table = issue_fresh ? fresh_table_q : set_table_q;
  assign issue_qp = issue_fresh ? fresh_qp_q : set_qp_q;
  assign issue_last = issue_word == (issue_hevc ? 6'd19 : 6'd39);

  // H.264 words t*40 + k/8, HEVC words 160 + t*10 + k/16
  assign h264_base = {issue_table, 5'd0} + {2'd0, issue_table, 3'd0};
  assign hevc_base = 8'd160 + {3'd0, issue_table, 3'd0} + {5'd0, issue_table, 1'b0};
  assign issue_addr = issue_hevc ? hevc_base + {3'd0, issue_word[5:1]} : h264_base + {2'd0, issue_word};

  assign table_write_ready = table_write_valid & ~issue;

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      set_active_q <= 1'b0;
      set_word_q <= 6'd0;
      set_hevc_q <= 1'b0;
      set_qp_q <= 6'd0;
      set_table_q <= 2'd0;
      set_bank_q <= 1'b0;
    end
    else if (set_req) begin
      set_active_q <= 1'b1;
      set_word_q <= 6'd0;
      set_hevc_q <= set_hevc;
      set_qp_q <= clip_qp(set_qp);
      set_table_q <= table_index(set_hevc, set_slice_type, set_init_idc);
      set_bank_q <= set_bank;
    end
    else if (issue_set) begin
      set_word_q <= set_word_q + 6'd1;
      if (issue_last) begin
        set_active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      fresh_active_q <= 1'b0;
      fresh_word_q <= 6'd0;
      fresh_hevc_q <= 1'b0;
      fresh_qp_q <= 6'd0;
      fresh_table_q <= 2'd0;
    end
    else if (fresh_req) begin
      fresh_active_q <= 1'b1;
      fresh_word_q <= 6'd0;
      fresh_hevc_q <= fresh_hevc;
      fresh_qp_q <= clip_qp(fresh_qp);
      fresh_table_q <= table_index(fresh_hevc, fresh_slice_type, fresh_init_idc);
    end
    else if (issue_fresh) begin
      fresh_word_q <= fresh_word_q + 6'd1;
      if (issue_last) begin
        fresh_active_q <= 1'b0;
      end
    end
  end

  logic [127:0] table_rdata;

  table_ram u_table (
    .clk(gclk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .ce(issue | table_write_valid),
    .we(~issue & table_write_valid),
    .addr(issue ? issue_addr : table_write_addr),
    .wdata(table_write_data),
    .rdata(table_rdata)
  );

  // stage 1: table word on the macro output
  logic       read_valid_q;
  logic       read_hevc_q;
  logic       read_half_q;
  logic [5:0] read_qp_q;
  logic       read_array_q;
  logic       read_bank_q;
  logic [5:0] read_word_q;
  logic       read_last_q;

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      read_valid_q <= 1'b0;
    end
    else begin
      read_valid_q <= issue;
    end
  end

  always_ff @(posedge gclk) begin
    read_hevc_q <= issue_hevc;
    read_half_q <= issue_word[0];
    read_qp_q <= issue_qp;
    read_array_q <= issue_fresh;
    read_bank_q <= set_bank_q;
    read_word_q <= issue_word;
    read_last_q <= issue_last;
  end

  // stage 2: slope and offset per lane
  logic [7:0] lane_m [8];
  logic [7:0] lane_n [8];
  logic [7:0] init_value [8];
  logic [3:0] slope_index [8];
  logic [3:0] offset_index [8];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      init_value[l] = read_half_q ? table_rdata[64 + 8*l +: 8] : table_rdata[8*l +: 8];
      slope_index[l] = init_value[l][7:4];
      offset_index[l] = init_value[l][3:0];
      if (read_hevc_q) begin
        lane_m[l] = {4'd0, slope_index[l]} + {2'd0, slope_index[l], 2'd0} - 8'd45;
        lane_n[l] = {1'b0, offset_index[l], 3'd0} - 8'd16;
      end
      else begin
        lane_m[l] = table_rdata[16*l + 8 +: 8];
        lane_n[l] = table_rdata[16*l +: 8];
      end
    end
  end

  logic       slope_valid_q;
  logic [7:0] slope_m_q [8];
  logic [7:0] slope_n_q [8];
  logic [5:0] slope_qp_q;
  logic       slope_array_q;
  logic       slope_bank_q;
  logic [5:0] slope_word_q;
  logic       slope_last_q;

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      slope_valid_q <= 1'b0;
    end
    else begin
      slope_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (read_valid_q) begin
      for (int l = 0; l < 8; l++) begin
        slope_m_q[l] <= lane_m[l];
        slope_n_q[l] <= lane_n[l];
      end
    end
    slope_qp_q <= read_qp_q;
    slope_array_q <= read_array_q;
    slope_bank_q <= read_bank_q;
    slope_word_q <= read_word_q;
    slope_last_q <= read_last_q;
  end

  // stage 3: m * qp in two halves of the QP bits
  logic        product_valid_q;
  logic [10:0] product_low_q [8];
  logic [10:0] product_high_q [8];
  logic [7:0]  product_n_q [8];
  logic        product_array_q;
  logic        product_bank_q;
  logic [5:0]  product_word_q;
  logic        product_last_q;

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      product_valid_q <= 1'b0;
    end
    else begin
      product_valid_q <= slope_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (slope_valid_q) begin
      for (int l = 0; l < 8; l++) begin
        product_low_q[l] <= 11'($signed(slope_m_q[l]) * $signed({1'b0, slope_qp_q[2:0]}));
        product_high_q[l] <= 11'($signed(slope_m_q[l]) * $signed({1'b0, slope_qp_q[5:3]}));
        product_n_q[l] <= slope_n_q[l];
      end
    end
    product_array_q <= slope_array_q;
    product_bank_q <= slope_bank_q;
    product_word_q <= slope_word_q;
    product_last_q <= slope_last_q;
  end

  // stage 4: ((m * qp) >> 4) + n
  logic [13:0] product [8];
  logic [10:0] pre_sum [8];
  logic        sum_valid_q;
  logic [10:0] sum_q [8];
  logic        sum_array_q;
  logic        sum_bank_q;
  logic [5:0]  sum_word_q;
  logic        sum_last_q;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      product[l] = {product_high_q[l], 3'd0} + {{3{product_low_q[l][10]}}, product_low_q[l]};
      pre_sum[l] = {product[l][13], product[l][13:4]} + {{3{product_n_q[l][7]}}, product_n_q[l]};
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      sum_valid_q <= 1'b0;
    end
    else begin
      sum_valid_q <= product_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (product_valid_q) begin
      for (int l = 0; l < 8; l++) begin
        sum_q[l] <= pre_sum[l];
      end
    end
    sum_array_q <= product_array_q;
    sum_bank_q <= product_bank_q;
    sum_word_q <= product_word_q;
    sum_last_q <= product_last_q;
  end

  // stage 5: preCtxState = Clip3(1, 126, sum), then pStateIdx and valMps
  logic [6:0]  pre_state [8];
  logic [55:0] word_states;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      if (sum_q[l][10] || sum_q[l] == 11'd0) begin
        pre_state[l] = 7'd1;
      end
      else if (sum_q[l] > 11'd126) begin
        pre_state[l] = 7'd126;
      end
      else begin
        pre_state[l] = sum_q[l][6:0];
      end
      if (pre_state[l] <= 7'd63) begin
        word_states[7*l +: 7] = {6'(7'd63 - pre_state[l]), 1'b0};
      end
      else begin
        word_states[7*l +: 7] = {6'(pre_state[l] - 7'd64), 1'b1};
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      init_wr_valid <= 1'b0;
      init_wr_array <= 1'b0;
      init_wr_bank <= 1'b0;
      init_wr_word <= 6'd0;
      init_wr_data <= 56'd0;
      set_done <= 1'b0;
      fresh_done <= 1'b0;
    end
    else begin
      init_wr_valid <= sum_valid_q;
      init_wr_array <= sum_array_q;
      init_wr_bank <= sum_bank_q;
      init_wr_word <= sum_word_q;
      init_wr_data <= word_states;
      set_done <= sum_valid_q & sum_last_q & ~sum_array_q;
      fresh_done <= sum_valid_q & sum_last_q & sum_array_q;
    end
  end

  assign active = set_active_q | fresh_active_q | read_valid_q | slope_valid_q | product_valid_q | sum_valid_q | init_wr_valid;

endmodule
