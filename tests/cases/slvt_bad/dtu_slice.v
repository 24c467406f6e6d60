module dtu_slice (clk, a, y);
 input clk;
 input a;
 output y;
 wire n1;
 wire n2;

 DFFHQNx1_ASAP7_75t_SL q_reg (.CLK(clk), .D(n2), .QN(n1));
 INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(y));
 NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(n1), .Y(n2));
 TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
