module cabac_top(clk, axil_clk);
  input clk;
  input axil_clk;
  cabac_engine \g_engine[0].u_engine  (.clk(clk));
  cabac_engine \g_engine[1].u_engine  (.clk(clk));
endmodule
