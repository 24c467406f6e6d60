module sirente_dtu (clk, a, y);
 input clk;
 input a;
 output y;
 wire [1:0] n;

 BUFx2_ASAP7_75t_R u_buf (.A(a), .Y(n[0]));
 dtu_slice u_slice0 (.clk(clk), .a(n[0]), .y(n[1]));
 dtu_slice u_slice1 (.clk(clk), .a(n[1]), .y(y));
endmodule
