module dtu_slice (clk,
    scan_in,
    scan_out);
 input clk;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q1;
 wire q2;
 wire q3;

 SDFHx1_ASAP7_75t_R \a[0]$_DFF_P_  (.CLK(clk),
    .QN(q0),
    .D(q1),
    .SE(scan_in[0]),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \a[1]$_DFF_P_  (.CLK(clk),
    .QN(q1),
    .D(q0),
    .SE(scan_in[0]),
    .SI(q0));
 BUFx2_ASAP7_75t_R output1 (.A(q1),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \b[0]$_DFF_P_  (.CLK(clk),
    .QN(q2),
    .D(q3),
    .SE(scan_in[0]),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \b[1]$_DFF_P_  (.CLK(clk),
    .QN(q3),
    .D(q2),
    .SE(scan_in[0]),
    .SI(q3));
 BUFx2_ASAP7_75t_R output2 (.A(q3),
    .Y(scan