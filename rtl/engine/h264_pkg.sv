package h264_pkg;

  // sequencer steps that issue no bin request
  localparam logic [4:0] E_IDLE = 5'd0;
  localparam logic [4:0] E_CHECK = 5'd1;
  localparam logic [4:0] E_SETUP = 5'd2;
  localparam logic [4:0] E_MBSTART = 5'd3;
  localparam logic [4:0] E_MBWAIT = 5'd4;
  localparam logic [4:0] E_MBREAD = 5'd5;
  localparam logic [4:0] E_END = 5'd6;

  // syntax elements, each with a bin request (codes 8 and up)
  localparam logic [4:0] E_INIT = 5'd8;
  localparam logic [4:0] E_SKIP = 5'd9;
  localparam logic [4:0] E_MBTYPE = 5'd10;
  localparam logic [4:0] E_T8 = 5'd11;
  localparam logic [4:0] E_PRED = 5'd12;
  localparam logic [4:0] E_REM = 5'd13;
  localparam logic [4:0] E_CHROMA = 5'd14;
  localparam logic [4:0] E_SUB = 5'd15;
  localparam logic [4:0] E_REF = 5'd16;
  localparam logic [4:0] E_MVD = 5'd17;
  localparam logic [4:0] E_MVDU = 5'd18;
  localparam logic [4:0] E_MVDF = 5'd19;
  localparam logic [4:0] E_MVDS = 5'd20;
  localparam logic [4:0] E_CBP = 5'd21;
  localparam logic [4:0] E_QPD = 5'd22;
  localparam logic [4:0] E_CBF = 5'd23;
  localparam logic [4:0] E_SIG = 5'd24;
  localparam logic [4:0] E_LAST = 5'd25;
  localparam logic [4:0] E_ABS = 5'd26;
  localparam logic [4:0] E_ABSU = 5'd27;
  localparam logic [4:0] E_ABSF = 5'd28;
  localparam logic [4:0] E_SIGN = 5'd29;
  localparam logic [4:0] E_EOS = 5'd30;
  localparam logic [4:0] E_PCM = 5'd31;

  // record value operations, applied one stage after the bin
  localparam logic [1:0] OP_PLAIN = 2'd0;
  localparam logic [1:0] OP_SIGNED = 2'd1;
  localparam logic [1:0] OP_PLUS13 = 2'd2;

  // residual block category before the first block
  localparam logic [2:0] CAT_START = 3'd7;

  // slice types of the descriptor
  localparam logic [1:0] SLICE_I = 2'd0;
  localparam logic [1:0] SLICE_P = 2'd1;
  localparam logic [1:0] SLICE_B = 2'd2;

  // compact context indices
  localparam logic [8:0] K_MB_TYPE_I = 9'd3;
  localparam logic [8:0] K_MB_SKIP_P = 9'd11;
  localparam logic [8:0] K_MB_TYPE_P = 9'd14;
  localparam logic [8:0] K_MB_TYPE_P_INTRA = 9'd17;
  localparam logic [8:0] K_SUB_MB_TYPE_P = 9'd21;
  localparam logic [8:0] K_MB_SKIP_B = 9'd24;
  localparam logic [8:0] K_MB_TYPE_B = 9'd27;
  localparam logic [8:0] K_MB_TYPE_B_INTRA = 9'd32;
  localparam logic [8:0] K_SUB_MB_TYPE_B = 9'd36;
  localparam logic [8:0] K_MVD_X = 9'd40;
  localparam logic [8:0] K_MVD_Y = 9'd47;
  localparam logic [8:0] K_REF_IDX = 9'd54;
  localparam logic [8:0] K_MB_QP_DELTA = 9'd60;
  localparam logic [8:0] K_CHROMA_PRED = 9'd64;
  localparam logic [8:0] K_PREV_INTRA = 9'd68;
  localparam logic [8:0] K_REM_INTRA = 9'd69;
  localparam logic [8:0] K_CBP_LUMA = 9'd73;
  localparam logic [8:0] K_CBP_CHROMA = 9'd77;
  localparam logic [8:0] K_CBF = 9'd85;
  localparam logic [8:0] K_SIG = 9'd105;
  localparam logic [8:0] K_LAST = 9'd166;
  localparam logic [8:0] K_ABS = 9'd227;
  localparam logic [8:0] K_T8 = 9'd276;
  localparam logic [8:0] K_SIG8 = 9'd279;
  localparam logic [8:0] K_LAST8 = 9'd294;
  localparam logic [8:0] K_ABS8 = 9'd303;

  // right column or bottom row of a macroblock, by 4x4 luma, 4x4 chroma and 8x8 block
  typedef struct packed {
    logic [3:0]                luma;
    logic [1:0][1:0]           chroma;
    logic [1:0][1:0]           refgt0;
    logic [1:0][1:0][3:0][5:0] mvd;
  } edge_t;

  // macroblock-wide neighbour conditions
  typedef struct packed {
    logic       skip;
    logic       mbt;
    logic       cpm;
    logic       t8;
    logic [1:0] cbpl;
    logic       cnz;
    logic       c2;
    logic [2:0] dc;
  } flags_t;

  typedef struct packed {
    logic [4:0]      elem;
    logic [2:0]      rtype;
    logic [8:0]      rarg;
    logic [5:0]      bin;
    logic [4:0]      k;
    logic [15:0]     acc;
    logic            sfx;
    logic            maxmag;
    logic            overflow;
    logic            hold;
    logic            list;
    logic            comp;
    logic [3:0]      part;
    logic [2:0]      cat;
    logic [3:0]      blk;
    logic [5:0]      coef;
    logic [6:0]      nsig;
    logic [2:0]      gt1;
    logic [1:0]      eq1;
    logic [8:0]      pcm;
    logic [5:0]      mbt;
    logic            skip;
    logic            intra;
    logic            i16;
    logic            inxn;
    logic            ipcm;
    logic            bdir;
    logic            t8;
    logic            nosub;
    logic            cmode;
    logic            qpd;
    logic            qpd_prev;
    logic [5:0]      cbp;
    logic [1:0]      pmode;
    logic [3:0][1:0] shape;
    logic [1:0][3:0] uses;
    logic [2:0]      dc;
    logic            lav;
    logic            tav;
    flags_t          lfl;
    flags_t          tfl;
    edge_t           le;
    edge_t           te;
  } state_t;

  localparam int EDGE_BITS = $bits(edge_t);
  localparam int FLAGS_BITS = $bits(flags_t);

endpackage
