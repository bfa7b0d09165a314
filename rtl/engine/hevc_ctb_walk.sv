module hevc_ctb_walk (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        setup,
  input  logic        dependent,
  input  logic [15:0] first_unit,
  input  logic [12:0] pic_width,
  input  logic [12:0] pic_height,
  input  logic [2:0]  log2_ctb,
  input  logic        tiles_enabled,
  input  logic [2:0]  tile_columns_minus1,
  input  logic [2:0]  tile_rows_minus1,
  input  logic [55:0] column_bounds,
  input  logic [55:0] row_bounds,
  input  logic        sync_enabled,
  input  logic        advance,

  output logic        ready,
  output logic        geometry_ok,
  output logic [7:0]  ctb_x,
  output logic [15:0] ctb_rs,
  output logic [12:0] ctb_x0,
  output logic [12:0] ctb_y0,
  output logic        tile_start,
  output logic        row_start,
  output logic        left_available,
  output logic        up_available,
  output logic        top_right_available,
  output logic        sao_left_allowed,
  output logic        sao_up_allowed,
  output logic        store_wpp,
  output logic        last_in_picture,
  output logic        next_new_tile,
  output logic        next_new_row
);

  localparam logic [2:0] S_IDLE = 3'd0;
  localparam logic [2:0] S_BOUNDS = 3'd1;
  localparam logic [2:0] S_DIVIDE = 3'd2;
  localparam logic [2:0] S_LOCATE = 3'd3;
  localparam logic [2:0] S_MULTIPLY = 3'd4;
  localparam logic [2:0] S_FLAGS = 3'd5;
  localparam logic [2:0] S_READY = 3'd6;

  logic [2:0]  state_q;
  logic [8:0]  width_ctbs_q;
  logic [8:0]  height_ctbs_q;
  logic [8:0]  column_bd_q [0:8];
  logic [8:0]  row_bd_q [0:8];
  logic        valid_q;
  logic [15:0] slice_addr_q;
  logic [15:0] count_q;
  logic [14:0] remainder_q;
  logic [15:0] quotient_q;
  logic [4:0]  step_q;
  logic [7:0]  x_q;
  logic [7:0]  y_q;
  logic [15:0] rs_q;
  logic [2:0]  column_q;
  logic [2:0]  row_q;
  logic [15:0] tile_row_base_q;
  logic [15:0] multiply_q;
  logic        tile_start_q;

  // tile boundaries of the current tile
  logic [8:0] column_start;
  logic [8:0] column_end;
  logic [8:0] row_start_bd;
  logic [8:0] row_end;
  logic [8:0] tile_width;
  assign column_start = column_bd_q[{1'b0, column_q}];
  assign column_end = column_bd_q[{1'b0, column_q} + 4'd1];
  assign row_start_bd = row_bd_q[{1'b0, row_q}];
  assign row_end = row_bd_q[{1'b0, row_q} + 4'd1];
  assign tile_width = column_end - column_start;

  // row start bits for the multiply steps, padded so that every step count has a bit
  logic [15:0] multiply_bits;
  assign multiply_bits = {7'd0, row_start_bd};

  // tile column of column W - 2, for the storage rule at a row start
  logic [2:0] column_of_second_last;
  always_comb begin
    column_of_second_last = 3'd0;
    for (int k = 1; k < 8; k++) begin
      if (3'(k) <= tile_columns_minus1 && tiles_enabled && column_bd_q[k] + 9'd2 <= width_ctbs_q) begin
        column_of_second_last = 3'(k);
      end
    end
  end

  logic [8:0] columns;
  logic [8:0] rows;
  assign columns = tiles_enabled ? {6'd0, tile_columns_minus1} + 9'd1 : 9'd1;
  assign rows = tiles_enabled ? {6'd0, tile_rows_minus1} + 9'd1 : 9'd1;

  // slice setup: sizes, boundaries, then first_unit / PicWidthInCtbsY by restoring division
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
      width_ctbs_q <= 9'd0;
      height_ctbs_q <= 9'd0;
      valid_q <= 1'b0;
      slice_addr_q <= 16'd0;
      count_q <= 16'd0;
      remainder_q <= 15'd0;
      quotient_q <= 16'd0;
      step_q <= 5'd0;
      x_q <= 8'd0;
      y_q <= 8'd0;
      rs_q <= 16'd0;
      column_q <= 3'd0;
      row_q <= 3'd0;
      tile_row_base_q <= 16'd0;
      multiply_q <= 16'd0;
      tile_start_q <= 1'b0;
      for (int k = 0; k < 9; k++) begin
        column_bd_q[k] <= 9'd0;
        row_bd_q[k] <= 9'd0;
      end
    end
    else if (setup) begin
      state_q <= S_BOUNDS;
      width_ctbs_q <= 9'((({1'b0, pic_width} + (14'd1 << log2_ctb) - 14'd1) >> log2_ctb));
      height_ctbs_q <= 9'((({1'b0, pic_height} + (14'd1 << log2_ctb) - 14'd1) >> log2_ctb));
      if (!dependent) begin
        slice_addr_q <= first_unit;
        count_q <= 16'd0;
      end
      else begin
        count_q <= count_q + 16'd1;
      end
    end
    else begin
      case (state_q)
        S_BOUNDS: begin
          valid_q <= 1'b1;
          column_bd_q[0] <= 9'd0;
          row_bd_q[0] <= 9'd0;
          for (int k = 1; k < 9; k++) begin
            if (9'(k) < columns) begin
              column_bd_q[k] <= {1'b0, column_bounds[8 * (k - 1) +: 8]};
              if ({1'b0, column_bounds[8 * (k - 1) +: 8]} >= width_ctbs_q) begin
                valid_q <= 1'b0;
              end
            end
            else begin
              column_bd_q[k] <= width_ctbs_q;
            end
            if (9'(k) < rows) begin
              row_bd_q[k] <= {1'b0, row_bounds[8 * (k - 1) +: 8]};
              if ({1'b0, row_bounds[8 * (k - 1) +: 8]} >= height_ctbs_q) begin
                valid_q <= 1'b0;
              end
            end
            else begin
              row_bd_q[k] <= height_ctbs_q;
            end
            if (k >= 2 && 9'(k) < columns && column_bounds[8 * (k - 1) +: 8] <= column_bounds[8 * (k - 2) +: 8]) begin
              valid_q <= 1'b0;
            end
            if (k >= 2 && 9'(k) < rows && row_bounds[8 * (k - 1) +: 8] <= row_bounds[8 * (k - 2) +: 8]) begin
              valid_q <= 1'b0;
            end
          end
          if (columns > 9'd1 && column_bounds[7:0] == 8'd0) begin
            valid_q <= 1'b0;
          end
          if (rows > 9'd1 && row_bounds[7:0] == 8'd0) begin
            valid_q <= 1'b0;
          end
          remainder_q <= 15'd0;
          quotient_q <= first_unit;
          step_q <= 5'd0;
          state_q <= S_DIVIDE;
        end
        S_DIVIDE: begin
          if ({remainder_q, quotient_q[15]} >= {7'd0, width_ctbs_q}) begin
            remainder_q <= 15'({remainder_q, quotient_q[15]} - {7'd0, width_ctbs_q});
            quotient_q <= {quotient_q[14:0], 1'b1};
          end
          else begin
            remainder_q <= {remainder_q[13:0], quotient_q[15]};
            quotient_q <= {quotient_q[14:0], 1'b0};
          end
          step_q <= step_q + 5'd1;
          if (step_q == 5'd15) begin
            state_q <= S_LOCATE;
          end
        end
        S_LOCATE: begin
          x_q <= remainder_q[7:0];
          y_q <= quotient_q[7:0];
          rs_q <= first_unit;
          if (quotient_q >= {7'd0, height_ctbs_q}) begin
            valid_q <= 1'b0;
          end
          column_q <= 3'd0;
          row_q <= 3'd0;
          for (int k = 1; k < 8; k++) begin
            if (9'(k) < columns && {1'b0, remainder_q[7:0]} >= column_bd_q[k]) begin
              column_q <= 3'(k);
            end
            if (9'(k) < rows && {1'b0, quotient_q[7:0]} >= row_bd_q[k]) begin
              row_q <= 3'(k);
            end
          end
          multiply_q <= 16'd0;
          step_q <= 5'd0;
          state_q <= S_MULTIPLY;
        end
        S_MULTIPLY: begin
          if (multiply_bits[4'd8 - step_q[3:0]]) begin
            multiply_q <= {multiply_q[14:0], 1'b0} + {7'd0, width_ctbs_q};
          end
          else begin
            multiply_q <= {multiply_q[14:0], 1'b0};
          end
          step_q <= step_q + 5'd1;
          if (step_q == 5'd8) begin
            state_q <= S_FLAGS;
          end
        end
        S_FLAGS: begin
          tile_row_base_q <= multiply_q;
          tile_start_q <= ({1'b0, x_q} == column_start) && ({1'b0, y_q} == row_start_bd);
          state_q <= S_READY;
        end
        S_READY: begin
          if (advance) begin
            count_q <= count_q + 16'd1;
            tile_start_q <= 1'b0;
            if ({1'b0, x_q} + 9'd1 < column_end) begin
              x_q <= x_q + 8'd1;
              rs_q <= rs_q + 16'd1;
            end
            else if ({1'b0, y_q} + 9'd1 < row_end) begin
              x_q <= column_start[7:0];
              y_q <= y_q + 8'd1;
              rs_q <= rs_q + {7'd0, width_ctbs_q} - {7'd0, tile_width} + 16'd1;
            end
            else if ({6'd0, column_q} + 9'd1 < columns) begin
              column_q <= column_q + 3'd1;
              x_q <= column_end[7:0];
              y_q <= row_start_bd[7:0];
              rs_q <= tile_row_base_q + {7'd0, column_end};
              tile_start_q <= 1'b1;
            end
            else begin
              column_q <= 3'd0;
              row_q <= row_q + 3'd1;
              x_q <= 8'd0;
              y_q <= row_end[7:0];
              rs_q <= rs_q + 16'd1;
              tile_row_base_q <= rs_q + 16'd1;
              tile_start_q <= 1'b1;
            end
          end
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // neighbour CTBs of the same slice and tile, by the count of CTBs decoded since the slice start
  logic x_at_column_start;
  logic y_at_row_start;
  assign x_at_column_start = ({1'b0, x_q} == column_start);
  assign y_at_row_start = ({1'b0, y_q} == row_start_bd);

  logic [15:0] up_rs;
  assign up_rs = rs_q - {7'd0, width_ctbs_q};

  logic store_at_row_start;
  always_comb begin
    if (width_ctbs_q == 9'd1) begin
      store_at_row_start = (y_q >= 8'd2) && ({1'b0, y_q} < row_start_bd + 9'd2);
    end
    else begin
      store_at_row_start = (y_q >= 8'd1) && ((column_of_second_last != 3'd0) || y_at_row_start);
    end
  end

  assign ready = (state_q == S_READY) && !setup;
  assign geometry_ok = valid_q;
  assign ctb_x = x_q;
  assign ctb_rs = rs_q;
  assign ctb_x0 = 13'({x_q, 6'd0} >> (3'd6 - log2_ctb));
  assign ctb_y0 = 13'({y_q, 6'd0} >> (3'd6 - log2_ctb));
  assign tile_start = tile_start_q | (rs_q == 16'd0);
  assign row_start = sync_enabled && x_at_column_start;
  assign left_available = !x_at_column_start && (count_q != 16'd0);
  assign up_available = !y_at_row_start && (count_q >= {7'd0, tile_width});
  assign top_right_available = !y_at_row_start && ({1'b0, x_q} + 9'd1 < column_end)
                               && (count_q + 16'd1 >= {7'd0, tile_width});
  assign sao_left_allowed = (x_q != 8'd0) && (rs_q > slice_addr_q) && !x_at_column_start;
  assign sao_up_allowed = (y_q != 8'd0) && (rs_q >= {7'd0, width_ctbs_q}) && (up_rs >= slice_addr_q) && !y_at_row_start;
  assign store_wpp = sync_enabled && ((x_q == 8'd1)
                     || (x_q >= 8'd2 && {1'b0, x_q} < column_start + 9'd2)
                     || (x_q == 8'd0 && store_at_row_start));
  assign last_in_picture = ({1'b0, x_q} + 9'd1 == width_ctbs_q) && ({1'b0, y_q} + 9'd1 == height_ctbs_q);
  assign next_new_tile = tiles_enabled && ({1'b0, x_q} + 9'd1 == column_end) && ({1'b0, y_q} + 9'd1 == row_end);
  assign next_new_row = sync_enabled && ({1'b0, x_q} + 9'd1 == column_end);

endmodule
