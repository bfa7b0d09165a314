module scan_toy (clk,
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
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire net8;
 wire net9;
 wire net10;
 wire gated_clk;
 wire access_allowed;
 wire [127:0] write_data;
 wire [127:0] read_data;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_R \u_core.flag_q$_DFF_P_  (.CLK(clk),
    .D(data_in[0]),
    .QN(net2),
    .SE(scan_en),
    .SI(net1));
 SDFHx1_ASAP7_75t_L \u_core.count_q[0]$_DFF_P_  (.CLK(clk),
    .D(net2),
    .QN(net3),
    .SE(scan_en),
    .SI(net2));
 INVx1_ASAP7_75t_SL scan_inverter (.A(net3),
    .Y(net4));
 SDFHx1_ASAP7_75t_R \u_core.count_q[1]$_DFF_P_  (.CLK(clk),
    .D(net3),
    .QN(net5),
    .SE(scan_en),
    .SI(net4));
 DLLx1_ASAP7_75t_R scan_lockup_0_0 (.CLK(clk),
    .D(net5),
    .Q(scan_out[0]));
 ICGx1_ASAP7_75t_R \clockgate$_1  (.CLK(clk),
    .ENA(enable),
    .GCLK(gated_clk),
    .SE(test_mode));
 SDFHx1_ASAP7_75t_R \u_core.data_q[0]$_DFFE_PP_  (.CLK(gated_clk),
    .D(data_in[1]),
    .QN(net6),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx2_ASAP7_75t_R \u_core.data_q[1]$_DFFE_PP_  (.CLK(gated_clk),
    .D(net6),
    .QN(net7),
    .SE(scan_en),
    .SI(net6));
 BUFx2_ASAP7_75t_R output2 (.A(net7),
    .Y(scan_out[1]));
 NOR2x1_ASAP7_75t_R access_gate (.A(scan_en),
    .B(test_mode),
    .Y(access_allowed));
 AND2x2_ASAP7_75t_R enable_gate (.A(net5),
    .B(access_allowed),
    .Y(net8));
 AND2x2_ASAP7_75t_R write_gate (.A(net7),
    .B(access_allowed),
    .Y(net9));
 TIEHIx1_ASAP7_75t_R tie_address (.H(net10));
 fakeram_256x128 \u_core.u_table.u_macro  (.clk(clk),
    .ce_in(net8),
    .we_in(net9),
    .addr_in({net10,
    net10,
    net10,
    net10,
    net10,
    net10,
    net10,
    net10}),
    .wd_in(write_data),
    .rd_out(read_data));
endmodule
