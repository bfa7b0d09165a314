module slice_control
  import cabac_pkg::*;
(
  input  logic         gclk,
  input  logic         rst_n_q,

  input  logic         bus_enable,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [31:0]  desc_data,
  input  logic         desc_last,

  output logic         start,
  output logic [31:0]  desc0,
  output logic [31:0]  desc1,
  output logic [31:0]  desc2,
  output logic [31:0]  ps0,
  output logic [31:0]  ps1,
  output logic [31:0]  ps2,
  output logic [31:0]  ps3,
  output logic [31:0]  ps4,
  output logic [31:0]  ps5,
  output logic [31:0]  ps6,
  output logic [31:0]  ps7,
  output logic         dep_ok,
  input  logic         done,
  input  logic         error,

  output logic         table_write_valid,
  output logic [7:0]   table_write_addr,
  output logic [127:0] table_write_data,
  input  logic         table_write_ready,

  output logic         set_req,
  output logic         set_hevc,
  output logic [6:0]   set_qp,
  output logic [1:0]   set_slice_type,
  output logic [1:0]   set_init_idc,
  output logic         set_bank,
  input  logic         set_done,

  output logic         run_bank,
  output logic         run_hevc,

  output logic         reader_start,
  output logic [3:0]   reader_offset,
  output logic         reader_flush,
  input  logic         reader_open,
  output logic         arith_clear,
  output logic         end_wait,

  output logic         slice_busy,
  output logic         intake_busy
);

  // descriptor-bus intake
  logic        take;
  logic [3:0]  word_q;
  logic [3:0]  opcode_q;
  logic        is_slice;
  logic        is_init_write;
  logic [31:0] loaded_q [11];
  logic        loaded_valid_q;

  assign take = desc_valid & desc_ready & bus_enable;
  assign is_slice = opcode_q == OP_SLICE;
  assign is_init_write = opcode_q == OP_INIT_WRITE;

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      word_q <= 4'd0;
      opcode_q <= 4'd0;
      table_write_addr <= 8'd0;
    end
    else if (take) begin
      if (desc_last) begin
        word_q <= 4'd0;
      end
      else if (word_q != 4'd15) begin
        word_q <= word_q + 4'd1;
      end
      if (word_q == 4'd0) begin
        opcode_q <= desc_data[31:28];
        table_write_addr <= desc_data[7:0];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (take && word_q != 4'd0 && word_q <= 4'd11 && is_slice) begin
      loaded_q[word_q - 4'd1] <= desc_data;
    end
  end

  logic [1:0] data_slot;

  assign data_slot = word_q[1:0] - 2'd1;

  // write one fixed slot at a time. a variable part-select write becomes a
  // negative-offset select in the synthesis netlist, and simulators disagree
  // on those.
  always_ff @(posedge gclk) begin
    if (take && word_q != 4'd0 && word_q <= 4'd4 && is_init_write) begin
      for (int k = 0; k < 4; k++) begin
        if (data_slot == 2'(k)) begin
          table_write_data[32*k +: 32] <= desc_data;
        end
      end
    end
  end

  // a command with a wrong length is dropped
  logic slice_complete;
  logic table_complete;

  assign slice_complete = take & desc_last & (word_q == 4'd11) & is_slice;
  assign table_complete = take & desc_last & (word_q == 4'd4) & is_init_write;

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      table_write_valid <= 1'b0;
    end
    else if (table_complete) begin
      table_write_valid <= 1'b1;
    end
    else if (table_write_ready) begin
      table_write_valid <= 1'b0;
    end
  end

  // loaded slice: context set prepared in the bank the running slice does not use
  logic loaded_started_q;
  logic loaded_ready_q;
  logic loaded_bank_q;
  logic next_bank_q;
  logic running_q;
  logic promote;

  assign promote = loaded_valid_q & loaded_ready_q & ~running_q & ~start;

  assign set_hevc = loaded_q[3][0];
  assign set_qp = loaded_q[0][26:20];
  assign set_slice_type = loaded_q[0][14:13];
  assign set_init_idc = loaded_q[0][28:27];
  assign set_bank = loaded_bank_q;

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      loaded_valid_q <= 1'b0;
      loaded_started_q <= 1'b0;
      loaded_ready_q <= 1'b0;
      loaded_bank_q <= 1'b0;
      next_bank_q <= 1'b0;
      set_req <= 1'b0;
    end
    else begin
      set_req <= 1'b0;
      if (slice_complete) begin
        loaded_valid_q <= 1'b1;
        loaded_started_q <= 1'b0;
        loaded_ready_q <= 1'b0;
      end
      else if (promote) begin
        loaded_valid_q <= 1'b0;
      end
      if (loaded_valid_q && !loaded_started_q && !table_write_valid) begin
        loaded_started_q <= 1'b1;
        loaded_bank_q <= next_bank_q;
        next_bank_q <= ~next_bank_q;
        set_req <= 1'b1;
      end
      if (set_done) begin
        loaded_ready_q <= 1'b1;
      end
    end
  end

  // running slice
  logic       discard_q;
  logic       previous_valid_q;
  logic [5:0] previous_stream_q;
  logic       previous_hevc_q;
  logic       previous_error_q;

  always_ff @(posedge gclk) begin
    if (promote) begin
      desc0 <= loaded_q[0];
      desc1 <= loaded_q[1];
      desc2 <= loaded_q[2];
      ps0 <= loaded_q[3];
      ps1 <= loaded_q[4];
      ps2 <= loaded_q[5];
      ps3 <= loaded_q[6];
      ps4 <= loaded_q[7];
      ps5 <= loaded_q[8];
      ps6 <= loaded_q[9];
      ps7 <= loaded_q[10];
    end
  end

  // A failed slice stays running until the end of its input has reached the reader, which keeps its
  // ready bit open and holds its SLICE_END beat in the packer until then.
  assign end_wait = reader_open & (discard_q | (done & error));

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      running_q <= 1'b0;
      discard_q <= 1'b0;
      run_bank <= 1'b0;
      start <= 1'b0;
      dep_ok <= 1'b0;
      reader_flush <= 1'b0;
      arith_clear <= 1'b0;
      previous_valid_q <= 1'b0;
      previous_stream_q <= 6'd0;
      previous_hevc_q <= 1'b0;
      previous_error_q <= 1'b0;
    end
    else begin
      start <= promote;
      reader_flush <= done & error;
      arith_clear <= promote | done;
      discard_q <= end_wait;
      if (promote) begin
        running_q <= 1'b1;
        run_bank <= loaded_bank_q;
        dep_ok <= previous_valid_q & previous_hevc_q & (previous_stream_q == loaded_q[0][12:7]) & ~previous_error_q;
      end
      else if (done) begin
        running_q <= end_wait;
        previous_valid_q <= 1'b1;
        previous_stream_q <= desc0[12:7];
        previous_hevc_q <= ps0[0];
        previous_error_q <= error;
      end
      else if (discard_q) begin
        running_q <= end_wait;
      end
    end
  end

  assign run_hevc = ps0[0];
  assign reader_start = start;
  assign reader_offset = desc0[19:16];

  // the loaded slot and a pending table write both hold the bus off
  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      desc_ready <= 1'b0;
    end
    else begin
      desc_ready <= ~((loaded_valid_q & ~promote) | slice_complete | table_complete | (table_write_valid & ~table_write_ready));
    end
  end

  assign slice_busy = loaded_valid_q | running_q;
  assign intake_busy = (word_q != 4'd0) | table_write_valid;

endmodule
