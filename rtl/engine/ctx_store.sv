module ctx_store
  import cabac_pkg::*;
(
  input  logic        gclk,
  input  logic        rst_n_q,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic [39:0] rd_word_select,
  input  logic [7:0]  rd_lane_select,
  output logic [6:0]  rd_state,
  input  logic        ctx_we,
  input  logic [8:0]  ctx_widx,
  input  logic [6:0]  ctx_wstate,

  input  logic        ctx_cmd_valid,
  input  logic [2:0]  ctx_cmd,
  output logic        ctx_busy,

  input  logic        run_hevc,
  input  logic        run_bank,

  input  logic        init_wr_valid,
  input  logic        init_wr_array,
  input  logic        init_wr_bank,
  input  logic [5:0]  init_wr_word,
  input  logic [55:0] init_wr_data,
  output logic        fresh_req,
  input  logic        fresh_done
);

  localparam int WORDS = CONTEXT_WORDS;
  localparam logic [6:0] WPP_BASE = 7'd40;
  localparam logic [6:0] DEP_BASE = 7'd60;

  // working contexts, context k in word k/8 lane k%8 at bits 7*(k%8)
  // one packed word per entry, so that every register keeps the same name through synthesis
  logic [55:0] state_q [WORDS];

  // and-or select from the one-hot index of the decoder's current request
  logic [6:0] lane_pick [8];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_pick[l] = 7'd0;
      for (int w = 0; w < WORDS; w++) begin
        lane_pick[l] = lane_pick[l] | (state_q[w][7*l +: 7] & {7{rd_word_select[w]}});
      end
    end
    rd_state = 7'd0;
    for (int l = 0; l < 8; l++) begin
      rd_state = rd_state | (lane_pick[l] & {7{rd_lane_select[l]}});
    end
  end

  // command sequencer
  typedef enum logic [1:0] {
    STORE_IDLE,
    STORE_LOAD,
    STORE_SAVE,
    STORE_FRESH
  } store_state_t;

  store_state_t mode_q;
  logic [5:0]   word_q;
  logic [5:0]   last_word_q;
  logic [6:0]   base_q;
  logic         bank_q;
  logic         busy_q;
  logic         accept;
  logic         step_done;

  // busy shows from the cycle of the command on, so the decoder can wait on it at once
  assign accept = ctx_cmd_valid & ~busy_q;
  assign ctx_busy = busy_q | ctx_cmd_valid;

  // bank ports
  logic        bank0_rd_en;
  logic        bank1_rd_en;
  logic [6:0]  bank_rd_addr;
  // the top byte of a bank word is spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] bank0_rd_data;
  logic [63:0] bank1_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        bank0_wr_en;
  logic        bank1_wr_en;
  logic [6:0]  bank0_wr_addr;
  logic [6:0]  bank1_wr_addr;
  logic [63:0] bank0_wr_data;
  logic [63:0] bank1_wr_data;
  logic        init_to_bank0;
  logic        init_to_bank1;
  logic        save_write;
  logic [55:0] save_data;

  assign init_to_bank0 = init_wr_valid & ~init_wr_array & ~init_wr_bank;
  assign init_to_bank1 = init_wr_valid & ~init_wr_array & init_wr_bank;

  // images live in bank 0; the init unit cannot wait, so a save step yields to it
  assign save_write = (mode_q == STORE_SAVE) & ~init_to_bank0;

  // images hold the 20 words of an HEVC set
  always_comb begin
    save_data = 56'd0;
    for (int w = 0; w < 20; w++) begin
      if (word_q == 6'(w)) begin
        for (int l = 0; l < 8; l++) begin
          save_data[7*l +: 7] = state_q[w][7*l +: 7];
        end
      end
    end
  end

  assign bank0_rd_en = (mode_q == STORE_LOAD) & ~bank_q;
  assign bank1_rd_en = (mode_q == STORE_LOAD) & bank_q;
  assign bank_rd_addr = base_q + {1'b0, word_q};

  assign bank0_wr_en = init_to_bank0 | save_write;
  assign bank0_wr_addr = init_to_bank0 ? {1'b0, init_wr_word} : base_q + {1'b0, word_q};
  assign bank0_wr_data = {8'd0, init_to_bank0 ? init_wr_data : save_data};
  assign bank1_wr_en = init_to_bank1;
  assign bank1_wr_addr = {1'b0, init_wr_word};
  assign bank1_wr_data = {8'd0, init_wr_data};

  ctx_bank_ram u_bank0 (
    .clk(gclk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .rd_en(bank0_rd_en),
    .rd_addr(bank_rd_addr),
    .rd_data(bank0_rd_data),
    .wr_en(bank0_wr_en),
    .wr_addr(bank0_wr_addr),
    .wr_data(bank0_wr_data),
    .wr_mask({64{1'b1}})
  );

  ctx_bank_ram u_bank1 (
    .clk(gclk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .rd_en(bank1_rd_en),
    .rd_addr(bank_rd_addr),
    .rd_data(bank1_rd_data),
    .wr_en(bank1_wr_en),
    .wr_addr(bank1_wr_addr),
    .wr_data(bank1_wr_data),
    .wr_mask({64{1'b1}})
  );

  // load pipeline: read data arrives one cycle after the read
  logic       load_pend_q;
  logic       load_bank_q;
  logic [5:0] load_word_q;
  logic       load_last_q;

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      load_pend_q <= 1'b0;
      load_bank_q <= 1'b0;
      load_word_q <= 6'd0;
      load_last_q <= 1'b0;
    end
    else begin
      load_pend_q <= mode_q == STORE_LOAD;
      load_bank_q <= bank_q;
      load_word_q <= word_q;
      load_last_q <= (mode_q == STORE_LOAD) & (word_q == last_word_q);
    end
  end

  assign step_done = ((mode_q == STORE_SAVE) & save_write & (word_q == last_word_q)) |
                     (load_pend_q & load_last_q) |
                     ((mode_q == STORE_FRESH) & fresh_done);

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      mode_q <= STORE_IDLE;
      word_q <= 6'd0;
      last_word_q <= 6'd0;
      base_q <= 7'd0;
      bank_q <= 1'b0;
      busy_q <= 1'b0;
      fresh_req <= 1'b0;
    end
    else begin
      fresh_req <= 1'b0;
      if (accept) begin
        busy_q <= 1'b1;
        word_q <= 6'd0;
        last_word_q <= (ctx_cmd == CTX_LOAD_SLICE && !run_hevc) ? 6'd39 : 6'd19;
        case (ctx_cmd)
          CTX_LOAD_SLICE: begin
            mode_q <= STORE_LOAD;
            base_q <= 7'd0;
            bank_q <= run_bank;
          end
          CTX_STORE_WPP: begin
            mode_q <= STORE_SAVE;
            base_q <= WPP_BASE;
            bank_q <= 1'b0;
          end
          CTX_LOAD_WPP: begin
            mode_q <= STORE_LOAD;
            base_q <= WPP_BASE;
            bank_q <= 1'b0;
          end
          CTX_STORE_DEP: begin
            mode_q <= STORE_SAVE;
            base_q <= DEP_BASE;
            bank_q <= 1'b0;
          end
          CTX_LOAD_DEP: begin
            mode_q <= STORE_LOAD;
            base_q <= DEP_BASE;
            bank_q <= 1'b0;
          end
          CTX_INIT_FRESH: begin
            mode_q <= STORE_FRESH;
            fresh_req <= 1'b1;
          end
          default: begin
            mode_q <= STORE_IDLE;
          end
        endcase
      end
      else begin
        case (mode_q)
          STORE_LOAD: begin
            if (word_q == last_word_q) begin
              mode_q <= STORE_IDLE;
            end
            else begin
              word_q <= word_q + 6'd1;
            end
          end
          STORE_SAVE: begin
            if (save_write) begin
              if (word_q == last_word_q) begin
                mode_q <= STORE_IDLE;
              end
              else begin
                word_q <= word_q + 6'd1;
              end
            end
          end
          default: begin
            mode_q <= mode_q;
          end
        endcase
        if (mode_q == STORE_FRESH && fresh_done) begin
          mode_q <= STORE_IDLE;
        end
        if (step_done) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  // word writes from a load or a fresh initialization
  logic        word_write;
  logic [5:0]  word_write_index;
  logic [55:0] word_write_data;
  logic [55:0] load_data;

  assign load_data = load_bank_q ? bank1_rd_data[55:0] : bank0_rd_data[55:0];
  assign word_write = load_pend_q | (init_wr_valid & init_wr_array);
  assign word_write_index = load_pend_q ? load_word_q : init_wr_word;
  assign word_write_data = load_pend_q ? load_data : init_wr_data;

  // every context of a lane shares one data bus, so that a context only needs its enable;
  // bins and commands never overlap, and a bin write would win
  logic [6:0] lane_data [8];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      lane_data[l] = ctx_we ? ctx_wstate : word_write_data[7*l +: 7];
    end
  end

  always_ff @(posedge gclk) begin
    for (int w = 0; w < WORDS; w++) begin
      for (int l = 0; l < 8; l++) begin
        if (ctx_we ? (ctx_widx == 9'(8 * w + l)) : (word_write && word_write_index == 6'(w))) begin
          state_q[w][7*l +: 7] <= lane_data[l];
        end
      end
    end
  end

endmodule
