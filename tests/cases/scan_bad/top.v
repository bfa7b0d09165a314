module scan_toy_top (clk,
    enable,
    rst_n,
    scan_en,
    test_mode,
    data_in,
    scan_in,
    scan_out);
 input clk;
 input enable;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire net1;
 wire [1:0] middle;
 wire [1:0] tail;

 scan_toy u_first (.clk(clk),
    .enable(enable),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .data_in(data_in),
    .scan_in(scan_in),
    .scan_out(middle));
 scan_toy u_second (.clk(clk),
    .enable(enable),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .data_in(data_in),
    .scan_in(middle),
    .scan_out(tail));
 SDFHx1_ASAP7_75t_R \tail_q$_DFF_P_  (.CLK(clk),
    .D(tail[1]),
    .QN(net1),
    .SE(scan_en),
    .SI(tail[0]));
 BUFx2_ASAP7_75t_R output1 (.A(net1),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output2 (.A(tail[1]),
    .Y(scan_out[1]));
endmodule
