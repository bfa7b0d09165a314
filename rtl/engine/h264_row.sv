module h264_row
  import h264_pkg::*;
(
  // only the macroblock fields and edges are read
  /* verilator lint_off UNUSEDSIGNAL */
  input  state_t       st,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   slice_type,
  input  logic         ref0_coded,
  input  logic         ref1_coded,
  output edge_t        left_edge,
  output flags_t       left_flags,
  output logic [127:0] above_word
);

  logic [3:1] cbp_eff;
  logic       chroma_any;
  logic       chroma_ac;
  logic [1:0] ref_coded;
  flags_t     flags;
  edge_t      bottom;

  assign cbp_eff = st.ipcm ? 3'b111 : st.cbp[3:1];
  assign chroma_any = st.ipcm | (st.cbp[5:4] != 2'd0);
  assign chroma_ac = st.ipcm | (st.cbp[5:4] == 2'd2);
  assign ref_coded = {ref1_coded, ref0_coded};

  // macroblock conditions, the same on both sides
  always_comb begin
    flags.skip = st.skip;
    flags.mbt = (slice_type == SLICE_I) ? ~st.inxn : ~(st.skip | st.bdir);
    flags.cpm = st.intra & ~st.ipcm & st.cmode;
    flags.t8 = st.t8;
    flags.cbpl = 2'b00;
    flags.cnz = chroma_any;
    flags.c2 = chroma_ac;
    flags.dc = st.ipcm ? 3'b111 : st.dc;
  end

  always_comb begin
    left_flags = flags;
    left_flags.cbpl = {cbp_eff[3], cbp_eff[1]};
  end

  // right column, rows 0 and 1 in 8x8 block 1, rows 2 and 3 in block 3
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      if (st.ipcm) begin
        left_edge.luma[r] = 1'b1;
      end else if (st.t8) begin
        left_edge.luma[r] = st.cbp[(r < 2) ? 1 : 3];
      end else begin
        left_edge.luma[r] = st.le.luma[r] & st.cbp[(r < 2) ? 1 : 3];
      end
    end
    for (int c = 0; c < 2; c++) begin
      for (int r = 0; r < 2; r++) begin
        left_edge.chroma[c][r] = st.ipcm | (chroma_ac & st.le.chroma[c][r]);
      end
    end
    for (int l = 0; l < 2; l++) begin
      for (int r = 0; r < 2; r++) begin
        left_edge.refgt0[l][r] = st.le.refgt0[l][r] & st.uses[l][2 * r + 1] & ref_coded[l];
      end
      for (int c = 0; c < 2; c++) begin
        for (int r = 0; r < 4; r++) begin
          left_edge.mvd[l][c][r] = st.uses[l][(r < 2) ? 1 : 3] ? st.le.mvd[l][c][r] : 6'd0;
        end
      end
    end
  end

  // bottom row, columns 0 and 1 in 8x8 block 2, columns 2 and 3 in block 3
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      if (st.ipcm) begin
        bottom.luma[x] = 1'b1;
      end else if (st.t8) begin
        bottom.luma[x] = st.cbp[(x < 2) ? 2 : 3];
      end else begin
        bottom.luma[x] = st.te.luma[x] & st.cbp[(x < 2) ? 2 : 3];
      end
    end
    for (int c = 0; c < 2; c++) begin
      for (int x = 0; x < 2; x++) begin
        bottom.chroma[c][x] = st.ipcm | (chroma_ac & st.te.chroma[c][x]);
      end
    end
    for (int l = 0; l < 2; l++) begin
      for (int x = 0; x < 2; x++) begin
        bottom.refgt0[l][x] = st.te.refgt0[l][x] & st.uses[l][2 + x] & ref_coded[l];
      end
      for (int c = 0; c < 2; c++) begin
        for (int x = 0; x < 4; x++) begin
          bottom.mvd[l][c][x] = st.uses[l][(x < 2) ? 2 : 3] ? st.te.mvd[l][c][x] : 6'd0;
        end
      end
    end
  end

  always_comb begin
    flags_t above_flags;
    above_flags = flags;
    above_flags.cbpl = {cbp_eff[3], cbp_eff[2]};
    above_word = {{(128 - FLAGS_BITS - EDGE_BITS){1'b0}}, above_flags, bottom};
  end

endmodule
