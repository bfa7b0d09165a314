module table_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // scan shift must never reach the array
  logic access_allowed;
  assign access_allowed = ~(scan_en | test_mode);

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(ce & access_allowed),
    .we_in(we & access_allowed),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
