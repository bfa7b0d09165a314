module ctx_bank_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);

  // scan shift must never reach the array
  logic access_allowed;
  assign access_allowed = ~(scan_en | test_mode);

  fakeregfile_128x64 u_macro (
    .wclk(clk),
    .rclk(clk),
    .waddr_in(wr_addr),
    .raddr_in(rd_addr),
    .wen_in(wr_en & access_allowed),
    .ren_in(rd_en & access_allowed),
    .wdata_in(wr_data),
    .wmask_in(wr_mask),
    .rdata_out(rd_data)
  );

endmodule
