module sirente_dtu (clk,
    scan_in,
    scan_out);
 input clk;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire clknet_0_clk;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 dtu_slice u_slice0 (.clk(clknet_0_clk),
    .scan_in({scan_in[1],
    net1}),
    .scan_out({net3,
    net2}));
 BUFx2_ASAP7_75t_R output1 (.A(net2),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R output2 (.A(net3),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \own[0]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(net4),
    .D(net4),
    .SE(scan_in[0]),
    .SI(scan_in[2]));
 HB1xp67_ASAP7_75t_R hold1 (.A(net4),
    .Y(scan_out[2]));
endmodule
