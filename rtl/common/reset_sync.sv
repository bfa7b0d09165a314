module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_ports,
  output logic rst_n_logic
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;
  logic stage4_q;

  // both edges are taken at a clock edge, so no running register sees the raw reset
  always_ff @(posedge clk) begin
    stage1_q <= rst_n_in;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
    stage4_q <= stage3_q;
  end

  // ports close a cycle before the logic enters reset and open a cycle after it leaves
  assign rst_n_ports = stage2_q & stage4_q;
  assign rst_n_logic = stage3_q;

endmodule
