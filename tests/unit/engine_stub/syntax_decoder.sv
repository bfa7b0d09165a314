module syntax_decoder
  import cabac_pkg::*;
(
  input  logic        gclk,
  input  logic        rst_n_q,
  input  logic        start,
  input  logic [31:0] desc0,
  input  logic [31:0] desc1,
  input  logic [31:0] desc2,
  input  logic [31:0] ps0,
  input  logic [31:0] ps1,
  input  logic [31:0] ps2,
  input  logic [31:0] ps3,
  input  logic [31:0] ps4,
  input  logic [31:0] ps5,
  input  logic [31:0] ps6,
  input  logic [31:0] ps7,
  input  logic        dep_ok,
  input  logic        abort,
  input  logic [3:0]  abort_code,
  output logic        done,
  output logic        error,
  output logic [3:0]  error_code,
  output logic        req0_valid,
  output logic [2:0]  req0_type,
  output logic [8:0]  req0_arg,
  output logic        req1_valid,
  output logic [2:0]  req1_type,
  output logic [8:0]  req1_arg,
  input  logic        bin_valid,
  input  logic [15:0] bin_value,
  output logic        ctx_cmd_valid,
  output logic [2:0]  ctx_cmd,
  input  logic        ctx_busy,
  output logic        rec_valid,
  output logic [31:0] rec_data,
  input  logic        rec_room,
  input  logic        scan_en,
  input  logic        test_mode
);

  localparam int MAX_SLICES = 256;
  localparam int MAX_ENTRIES = 65536;

  logic [479:0] slices [MAX_SLICES];
  logic [31:0]  script [MAX_ENTRIES];
  string        folder;
  int           mismatches;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/unit_engine";
    end
    $readmemh({folder, "/slices.hex"}, slices);
    $readmemh({folder, "/script.hex"}, script);
    mismatches = 0;
  end

  typedef enum logic [2:0] {
    STUB_IDLE,
    STUB_LOAD,
    STUB_WAIT,
    STUB_RUN,
    STUB_COMMAND,
    STUB_END
  } stub_state_t;

  stub_state_t state;
  int          index;
  int          last;
  int          flight_index;
  logic        flight;
  logic        failed;
  logic [3:0]  stop_code;

  function automatic logic is_command(input int entry);
    return script[entry][31];
  endfunction

  function automatic logic ahead_ok(input int entry);
    return entry < last && !is_command(entry);
  endfunction

  // requests: the one after the request in flight goes on the side its expected bin selects
  always_comb begin
    req0_valid = 1'b0;
    req0_type = REQ_REG;
    req0_arg = 9'd0;
    req1_valid = 1'b0;
    req1_type = REQ_REG;
    req1_arg = 9'd0;
    if (state == STUB_RUN && rec_room) begin
      if (!flight) begin
        if (ahead_ok(index)) begin
          req0_valid = 1'b1;
          req0_type = script[index][30:28];
          req0_arg = script[index][24:16];
        end
      end
      else if (ahead_ok(flight_index + 1)) begin
        if (script[flight_index][0] && script[flight_index][30:28] != REQ_BYP2) begin
          req1_valid = 1'b1;
          req1_type = script[flight_index + 1][30:28];
          req1_arg = script[flight_index + 1][24:16];
        end
        else begin
          req0_valid = 1'b1;
          req0_type = script[flight_index + 1][30:28];
          req0_arg = script[flight_index + 1][24:16];
          if (script[flight_index][30:28] == REQ_BYP2) begin
            req1_valid = 1'b1;
            req1_type = req0_type;
            req1_arg = req0_arg;
          end
        end
      end
    end
  end

  always @(posedge gclk) begin
    if (!rst_n_q) begin
      state <= STUB_IDLE;
      flight <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      error_code <= 4'd0;
      ctx_cmd_valid <= 1'b0;
      ctx_cmd <= 3'd0;
      rec_valid <= 1'b0;
      rec_data <= 32'd0;
      failed <= 1'b0;
    end
    else begin
      done <= 1'b0;
      ctx_cmd_valid <= 1'b0;
      rec_valid <= 1'b0;
      case (state)
        STUB_IDLE: begin
          if (start) begin
            index <= int'(slices[desc2[7:0]][447:416]);
            last <= int'(slices[desc2[7:0]][447:416]) + int'(slices[desc2[7:0]][479:448]);
            flight <= 1'b0;
            failed <= 1'b0;
            rec_valid <= 1'b1;
            rec_data <= {REC_SLICE_START, desc2[23:0]};
            state <= STUB_LOAD;
          end
        end
        STUB_LOAD: begin
          ctx_cmd_valid <= 1'b1;
          ctx_cmd <= CTX_LOAD_SLICE;
          state <= STUB_WAIT;
        end
        STUB_WAIT: begin
          if (!ctx_busy) begin
            state <= STUB_RUN;
          end
        end
        STUB_COMMAND: begin
          // command 7 ends the slice as malformed
          if (script[index][30:28] == 3'd7) begin
            failed <= 1'b1;
            stop_code <= ERR_MALFORMED;
            state <= STUB_END;
          end
          else begin
            ctx_cmd_valid <= 1'b1;
            ctx_cmd <= script[index][30:28];
            index <= index + 1;
            state <= STUB_WAIT;
          end
        end
        STUB_RUN: begin
          if (abort) begin
            failed <= 1'b1;
            stop_code <= abort_code;
            state <= STUB_END;
          end
          else if (bin_valid) begin
            if (!flight) begin
              $error("bin with no request in flight");
              mismatches <= mismatches + 1;
            end
            else if (bin_value != script[flight_index][15:0]) begin
              $error("tag %0d entry %0d: bin value %h, expected %h", desc2, flight_index, bin_value, script[flight_index][15:0]);
              mismatches <= mismatches + 1;
            end
            rec_valid <= 1'b1;
            rec_data <= {4'h8, 1'b0, script[flight_index][30:28], script[flight_index][23:16], bin_value};
            if (rec_room && ahead_ok(flight_index + 1)) begin
              flight_index <= flight_index + 1;
              index <= flight_index + 2;
            end
            else begin
              flight <= 1'b0;
              index <= flight_index + 1;
            end
          end
          else if (!flight) begin
            if (ahead_ok(index) && rec_room) begin
              flight <= 1'b1;
              flight_index <= index;
            end
            else if (index < last && is_command(index)) begin
              state <= STUB_COMMAND;
            end
            else if (index >= last) begin
              state <= STUB_END;
            end
          end
        end
        STUB_END: begin
          rec_valid <= 1'b1;
          rec_data <= {REC_SLICE_END, failed ? stop_code : 4'd0, 20'd0};
          done <= 1'b1;
          error <= failed;
          error_code <= failed ? stop_code : 4'd0;
          state <= STUB_IDLE;
        end
        default: begin
          state <= STUB_IDLE;
        end
      endcase
    end
  end

endmodule
