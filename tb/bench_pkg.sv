`timescale 1ns / 1ps

package bench_pkg;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_DESC0 = 12'h020;
  localparam logic [11:0] REG_DESC1 = 12'h024;
  localparam logic [11:0] REG_DESC2 = 12'h028;
  localparam logic [11:0] REG_DESC_PUSH = 12'h02C;
  localparam logic [11:0] REG_BAD_TAG_COUNT = 12'h030;
  localparam logic [11:0] REG_INIT_ADDR = 12'h040;
  localparam logic [11:0] REG_INIT_DATA0 = 12'h044;
  localparam logic [11:0] REG_INIT_WRITE = 12'h054;
  localparam logic [11:0] REG_ENG_BINS = 12'h100;
  localparam logic [11:0] REG_ENG_SLICES = 12'h104;
  localparam logic [11:0] REG_ENG_ERRORS = 12'h108;
  localparam logic [11:0] REG_ENG_LAST_ERROR = 12'h10C;
  localparam logic [11:0] REG_PSET = 12'h200;

  localparam logic [31:0] ID_VALUE = 32'h43424143;

  // field positions
  localparam int CTRL_ENABLE = 0;
  localparam int CTRL_RESTART = 1;
  localparam int STATUS_DROP = 16;
  localparam int STATUS_QUEUE_FULL = 17;
  localparam int STATUS_INIT_PENDING = 18;
  localparam int IRQ_OVERFLOW = 16;
  localparam int IRQ_BAD_TAG = 17;
  localparam int IRQ_INIT_DONE = 18;
  localparam logic [31:0] IRQ_ALL = 32'h0007_FFFF;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // storage sizes for one test set
  localparam int MAX_SLICES = 1024;
  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_RECORDS = 1 << 20;
  localparam int MAX_JOBS = 1024;

  // pipe ready policies
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;
  localparam int READY_SLOW = 3;
  localparam int READY_BURST = 4;

  // what the dma model presents
  localparam int DMA_JOBS = 0;
  localparam int DMA_JUNK = 1;
  localparam int DMA_OFF = 2;

endpackage
