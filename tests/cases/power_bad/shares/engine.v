module cabac_engine(clk);
  input clk;
  fakeregfile_64x64 \u_reader.u_window.u_macro  (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 \u_ctx_store.u_bank1.u_macro  (.rclk(clk), .wclk(clk));
  fakeregfile_128x64 \u_ctx_store.u_bank0.u_macro  (.rclk(clk), .wclk(clk));
  fakeram_256x128 \u_ctx_init.u_table.u_macro  (.clk(clk));
  fakeram_256x128 \u_syntax.u_neighbor_row.u_macro  (.clk(clk));
endmodule
