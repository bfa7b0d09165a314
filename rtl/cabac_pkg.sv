package cabac_pkg;

  // record kinds, common
  localparam logic [7:0] REC_NOP = 8'h00;
  localparam logic [7:0] REC_SLICE_START = 8'h01;
  localparam logic [7:0] REC_SLICE_END = 8'h02;
  localparam logic [7:0] REC_UNIT_START = 8'h03;
  localparam logic [7:0] REC_PCM_SAMPLE = 8'h04;

  // record kinds, H.264 slice data
  localparam logic [7:0] REC_H264_MB_SKIP_FLAG = 8'h10;
  localparam logic [7:0] REC_H264_END_OF_SLICE_FLAG = 8'h11;
  localparam logic [7:0] REC_H264_MB_TYPE = 8'h12;
  localparam logic [7:0] REC_H264_TRANSFORM_SIZE_8X8_FLAG = 8'h13;
  localparam logic [7:0] REC_H264_CODED_BLOCK_PATTERN = 8'h14;
  localparam logic [7:0] REC_H264_MB_QP_DELTA = 8'h15;
  localparam logic [7:0] REC_H264_SUB_MB_TYPE = 8'h16;
  localparam logic [7:0] REC_H264_REF_IDX_L0 = 8'h17;
  localparam logic [7:0] REC_H264_REF_IDX_L1 = 8'h18;
  localparam logic [7:0] REC_H264_MVD_L0_X = 8'h19;
  localparam logic [7:0] REC_H264_MVD_L0_Y = 8'h1A;
  localparam logic [7:0] REC_H264_MVD_L1_X = 8'h1B;
  localparam logic [7:0] REC_H264_MVD_L1_Y = 8'h1C;
  localparam logic [7:0] REC_H264_PREV_INTRA_PRED_MODE_FLAG = 8'h1D;
  localparam logic [7:0] REC_H264_REM_INTRA_PRED_MODE = 8'h1E;
  localparam logic [7:0] REC_H264_INTRA_CHROMA_PRED_MODE = 8'h1F;
  localparam logic [7:0] REC_H264_CODED_BLOCK_FLAG = 8'h20;
  localparam logic [7:0] REC_H264_SIGNIFICANT_COEFF_FLAG = 8'h21;
  localparam logic [7:0] REC_H264_LAST_SIGNIFICANT_COEFF_FLAG = 8'h22;
  localparam logic [7:0] REC_H264_COEFF_ABS_LEVEL_MINUS1 = 8'h23;
  localparam logic [7:0] REC_H264_COEFF_SIGN_FLAG = 8'h24;

  // record kinds, HEVC slice segment data
  localparam logic [7:0] REC_HEVC_END_OF_SLICE_SEGMENT_FLAG = 8'h40;
  localparam logic [7:0] REC_HEVC_END_OF_SUBSET_ONE_BIT = 8'h41;
  localparam logic [7:0] REC_HEVC_SAO_MERGE_LEFT_FLAG = 8'h42;
  localparam logic [7:0] REC_HEVC_SAO_MERGE_UP_FLAG = 8'h43;
  localparam logic [7:0] REC_HEVC_SAO_TYPE_IDX_LUMA = 8'h44;
  localparam logic [7:0] REC_HEVC_SAO_TYPE_IDX_CHROMA = 8'h45;
  localparam logic [7:0] REC_HEVC_SAO_OFFSET_ABS = 8'h46;
  localparam logic [7:0] REC_HEVC_SAO_OFFSET_SIGN = 8'h47;
  localparam logic [7:0] REC_HEVC_SAO_BAND_POSITION = 8'h48;
  localparam logic [7:0] REC_HEVC_SAO_EO_CLASS_LUMA = 8'h49;
  localparam logic [7:0] REC_HEVC_SAO_EO_CLASS_CHROMA = 8'h4A;
  localparam logic [7:0] REC_HEVC_SPLIT_CU_FLAG = 8'h4B;
  localparam logic [7:0] REC_HEVC_CU_TRANSQUANT_BYPASS_FLAG = 8'h4C;
  localparam logic [7:0] REC_HEVC_CU_SKIP_FLAG = 8'h4D;
  localparam logic [7:0] REC_HEVC_PRED_MODE_FLAG = 8'h4E;
  localparam logic [7:0] REC_HEVC_PART_MODE = 8'h4F;
  localparam logic [7:0] REC_HEVC_PCM_FLAG = 8'h50;
  localparam logic [7:0] REC_HEVC_PREV_INTRA_LUMA_PRED_FLAG = 8'h51;
  localparam logic [7:0] REC_HEVC_MPM_IDX = 8'h52;
  localparam logic [7:0] REC_HEVC_REM_INTRA_LUMA_PRED_MODE = 8'h53;
  localparam logic [7:0] REC_HEVC_INTRA_CHROMA_PRED_MODE = 8'h54;
  localparam logic [7:0] REC_HEVC_RQT_ROOT_CBF = 8'h55;
  localparam logic [7:0] REC_HEVC_MERGE_FLAG = 8'h56;
  localparam logic [7:0] REC_HEVC_MERGE_IDX = 8'h57;
  localparam logic [7:0] REC_HEVC_INTER_PRED_IDC = 8'h58;
  localparam logic [7:0] REC_HEVC_REF_IDX_L0 = 8'h59;
  localparam logic [7:0] REC_HEVC_REF_IDX_L1 = 8'h5A;
  localparam logic [7:0] REC_HEVC_MVP_L0_FLAG = 8'h5B;
  localparam logic [7:0] REC_HEVC_MVP_L1_FLAG = 8'h5C;
  localparam logic [7:0] REC_HEVC_MVD_X = 8'h5D;
  localparam logic [7:0] REC_HEVC_MVD_Y = 8'h5E;
  localparam logic [7:0] REC_HEVC_SPLIT_TRANSFORM_FLAG = 8'h5F;
  localparam logic [7:0] REC_HEVC_CBF_LUMA = 8'h60;
  localparam logic [7:0] REC_HEVC_CBF_CB = 8'h61;
  localparam logic [7:0] REC_HEVC_CBF_CR = 8'h62;
  localparam logic [7:0] REC_HEVC_CU_QP_DELTA = 8'h63;
  localparam logic [7:0] REC_HEVC_TRANSFORM_SKIP_FLAG = 8'h64;
  localparam logic [7:0] REC_HEVC_LAST_X = 8'h65;
  localparam logic [7:0] REC_HEVC_LAST_Y = 8'h66;
  localparam logic [7:0] REC_HEVC_CODED_SUB_BLOCK_FLAG = 8'h67;
  localparam logic [7:0] REC_HEVC_SIG_COEFF_FLAG = 8'h68;
  localparam logic [7:0] REC_HEVC_COEFF_ABS_LEVEL_GREATER1_FLAG = 8'h69;
  localparam logic [7:0] REC_HEVC_COEFF_ABS_LEVEL_GREATER2_FLAG = 8'h6A;
  localparam logic [7:0] REC_HEVC_COEFF_SIGNS = 8'h6B;
  localparam logic [7:0] REC_HEVC_COEFF_ABS_LEVEL_REMAINING = 8'h6C;

  // error codes
  localparam logic [3:0] ERR_NONE = 4'd0;
  localparam logic [3:0] ERR_TRUNCATED = 4'd1;
  localparam logic [3:0] ERR_MALFORMED = 4'd2;
  localparam logic [3:0] ERR_UNSUPPORTED = 4'd3;
  localparam logic [3:0] ERR_DEPENDENT_ORDER = 4'd4;

  // descriptor-bus opcodes
  localparam logic [3:0] OP_SLICE = 4'h1;
  localparam logic [3:0] OP_INIT_WRITE = 4'h2;

  // bin request types
  localparam logic [2:0] REQ_REG = 3'd0;
  localparam logic [2:0] REQ_BYP1 = 3'd1;
  localparam logic [2:0] REQ_BYP2 = 3'd2;
  localparam logic [2:0] REQ_TERM = 3'd3;
  localparam logic [2:0] REQ_RAW = 3'd4;
  localparam logic [2:0] REQ_ALIGN = 3'd5;
  localparam logic [2:0] REQ_INIT = 3'd6;

  // context store commands
  localparam logic [2:0] CTX_LOAD_SLICE = 3'd1;
  localparam logic [2:0] CTX_STORE_WPP = 3'd2;
  localparam logic [2:0] CTX_LOAD_WPP = 3'd3;
  localparam logic [2:0] CTX_STORE_DEP = 3'd4;
  localparam logic [2:0] CTX_LOAD_DEP = 3'd5;
  localparam logic [2:0] CTX_INIT_FRESH = 3'd6;

  // sizes
  localparam int H264_CONTEXTS = 313;
  localparam int HEVC_CONTEXTS = 154;
  localparam int CONTEXT_WORDS = 40;
  localparam int QUEUE_DEPTH = 32;

endpackage
