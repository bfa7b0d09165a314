module hevc_intra_mode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        push,
  input  logic [1:0]  kind,
  input  logic [3:0]  x4,
  input  logic [3:0]  y4,
  input  logic [2:0]  log2,
  input  logic        left_ctb,
  input  logic        prev,
  input  logic [4:0]  index,

  output logic        room,
  output logic        ready,
  output logic [23:0] pu_modes,
  output logic [5:0]  chroma_mode
);

  localparam logic [1:0] MODE_LUMA = 2'd0;
  localparam logic [1:0] MODE_CHROMA = 2'd1;

  localparam logic [5:0] INTRA_PLANAR = 6'd0;
  localparam logic [5:0] INTRA_DC = 6'd1;
  localparam logic [5:0] INTRA_VERTICAL = 6'd26;

  localparam logic [1:0] S_IDLE = 2'd0;
  localparam logic [1:0] S_CANDIDATES = 2'd1;
  localparam logic [1:0] S_SORT = 2'd2;
  localparam logic [1:0] S_MODE = 2'd3;

  // operation queue
  logic [19:0] queue_q [0:7];
  logic [2:0]  head_q;
  logic [2:0]  tail_q;
  logic [3:0]  count_q;
  logic [19:0] op_q;
  logic [1:0]  state_q;
  logic [5:0]  left_q [0:15];
  logic [5:0]  up_q [0:15];
  logic [5:0]  candidate_q [0:2];
  logic [1:0]  pu_q;
  logic [5:0]  pu_mode_q [0:3];
  logic [5:0]  chroma_q;

  logic        pop;
  logic [1:0]  op_kind;
  logic [3:0]  op_x4;
  logic [3:0]  op_y4;
  logic [2:0]  op_log2;
  logic        op_left_ctb;
  logic        op_prev;
  logic [4:0]  op_index;
  assign op_kind = op_q[19:18];
  assign op_x4 = op_q[17:14];
  assign op_y4 = op_q[13:10];
  assign op_log2 = op_q[9:7];
  assign op_left_ctb = op_q[6];
  assign op_prev = op_q[5];
  assign op_index = op_q[4:0];

  assign pop = (state_q == S_IDLE) && (count_q != 4'd0);

  // candidate list, ITU-T H.265 clause 8.4.2
  logic [5:0] mode_a;
  logic [5:0] mode_b;
  logic [5:0] list_a [0:2];
  assign mode_a = (op_x4 != 4'd0 || op_left_ctb) ? left_q[op_y4] : INTRA_DC;
  assign mode_b = (op_y4 != 4'd0) ? up_q[op_x4] : INTRA_DC;

  always_comb begin
    if (mode_a == mode_b) begin
      if (mode_a < 6'd2) begin
        list_a[0] = INTRA_PLANAR;
        list_a[1] = INTRA_DC;
        list_a[2] = INTRA_VERTICAL;
      end
      else begin
        list_a[0] = mode_a;
        list_a[1] = 6'd2 + 6'((mode_a + 6'd29) & 6'd31);
        list_a[2] = 6'd2 + 6'((mode_a - 6'd1) & 6'd31);
      end
    end
    else begin
      list_a[0] = mode_a;
      list_a[1] = mode_b;
      if (mode_a != INTRA_PLANAR && mode_b != INTRA_PLANAR) begin
        list_a[2] = INTRA_PLANAR;
      end
      else if (mode_a != INTRA_DC && mode_b != INTRA_DC) begin
        list_a[2] = INTRA_DC;
      end
      else begin
        list_a[2] = INTRA_VERTICAL;
      end
    end
  end

  // ascending order of the candidates for rem_intra_luma_pred_mode
  logic [5:0] sorted [0:2];
  always_comb begin
    logic [5:0] a;
    logic [5:0] b;
    logic [5:0] c;
    logic [5:0] swap;
    a = candidate_q[0];
    b = candidate_q[1];
    c = candidate_q[2];
    swap = 6'd0;
    if (a > b) begin
      swap = a;
      a = b;
      b = swap;
    end
    if (a > c) begin
      swap = a;
      a = c;
      c = swap;
    end
    if (b > c) begin
      swap = b;
      b = c;
      c = swap;
    end
    sorted[0] = a;
    sorted[1] = b;
    sorted[2] = c;
  end

  logic [5:0] final_mode;
  always_comb begin
    logic [5:0] mode;
    mode = {1'b0, op_index};
    if (op_prev) begin
      case (op_index[1:0])
        2'd0: final_mode = candidate_q[0];
        2'd1: final_mode = candidate_q[1];
        default: final_mode = candidate_q[2];
      endcase
    end
    else begin
      mode = {1'b0, op_index};
      for (int k = 0; k < 3; k++) begin
        if (mode >= candidate_q[k]) begin
          mode = mode + 6'd1;
        end
      end
      final_mode = mode;
    end
  end

  // IntraPredModeC for 4:2:0, ITU-T H.265 clause 8.4.3
  logic [5:0] chroma_value;
  always_comb begin
    logic [5:0] listed;
    case (op_index[1:0])
      2'd0: listed = INTRA_PLANAR;
      2'd1: listed = INTRA_VERTICAL;
      2'd2: listed = 6'd10;
      default: listed = INTRA_DC;
    endcase
    if (op_index[2]) begin
      chroma_value = pu_mode_q[0];
    end
    else if (listed == pu_mode_q[0]) begin
      chroma_value = 6'd34;
    end
    else begin
      chroma_value = listed;
    end
  end

  logic [4:0] extent;
  assign extent = 5'd1 << (op_log2 - 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head_q <= 3'd0;
      tail_q <= 3'd0;
      count_q <= 4'd0;
      state_q <= S_IDLE;
      op_q <= 20'd0;
      pu_q <= 2'd0;
      chroma_q <= INTRA_DC;
      for (int k = 0; k < 3; k++) begin
        candidate_q[k] <= INTRA_DC;
      end
      for (int k = 0; k < 4; k++) begin
        pu_mode_q[k] <= INTRA_DC;
      end
      for (int k = 0; k < 8; k++) begin
        queue_q[k] <= 20'd0;
      end
    end
    else begin
      if (push) begin
        queue_q[tail_q] <= {kind, x4, y4, log2, left_ctb, prev, index};
        tail_q <= tail_q + 3'd1;
      end
      if (pop) begin
        head_q <= head_q + 3'd1;
        op_q <= queue_q[head_q];
      end
      count_q <= count_q + {3'd0, push} - {3'd0, pop};

      case (state_q)
        S_IDLE: begin
          if (pop) begin
            state_q <= S_CANDIDATES;
          end
        end
        S_CANDIDATES: begin
          if (op_kind == MODE_LUMA) begin
            for (int k = 0; k < 3; k++) begin
              candidate_q[k] <= list_a[k];
            end
            state_q <= op_prev ? S_MODE : S_SORT;
          end
          else if (op_kind == MODE_CHROMA) begin
            chroma_q <= chroma_value;
            pu_q <= 2'd0;
            state_q <= S_IDLE;
          end
          else begin
            for (int k = 0; k < 16; k++) begin
              if (4'(k) >= op_x4 && 5'(k) < {1'b0, op_x4} + extent) begin
                up_q[k] <= INTRA_DC;
              end
              if (4'(k) >= op_y4 && 5'(k) < {1'b0, op_y4} + extent) begin
                left_q[k] <= INTRA_DC;
              end
            end
            state_q <= S_IDLE;
          end
        end
        S_SORT: begin
          for (int k = 0; k < 3; k++) begin
            candidate_q[k] <= sorted[k];
          end
          state_q <= S_MODE;
        end
        default: begin
          pu_mode_q[pu_q] <= final_mode;
          pu_q <= pu_q + 2'd1;
          for (int k = 0; k < 16; k++) begin
            if (4'(k) >= op_x4 && 5'(k) < {1'b0, op_x4} + extent) begin
              up_q[k] <= final_mode;
            end
            if (4'(k) >= op_y4 && 5'(k) < {1'b0, op_y4} + extent) begin
              left_q[k] <= final_mode;
            end
          end
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // five free places hold every operation of one intra coding unit
  assign room = (count_q + {3'd0, push}) <= 4'd3;
  assign ready = (count_q == 4'd0) && (state_q == S_IDLE) && !push;
  assign pu_modes = {pu_mode_q[3], pu_mode_q[2], pu_mode_q[1], pu_mode_q[0]};
  assign chroma_mode = chroma_q;

endmodule
