module crosstalk_victim (clk, async_clk, data_in, async_in, quiet_in);
  input clk;
  input async_clk;
  input data_in;
  input async_in;
  input quiet_in;

  wire clk_left, clk_right;
  wire hold_victim, hold_clock_0, hold_clock_1, hold_clock;
  wire hold_aggressor_0_start, hold_aggressor_0, hold_aggressor_1_start, hold_aggressor_1;
  wire setup_start, setup_chain_0, setup_chain_1, setup_chain_2, setup_chain_3, setup_chain_4, setup_late;
  wire setup_victim, setup_aggressor_0, setup_aggressor_1;
  wire quiet, glitch_enable, glitch_data, test_low, gated_clk;
  wire enable_aggressor_0_start, enable_aggressor_0, enable_aggressor_1_start, enable_aggressor_1;
  wire data_aggressor_0_start, data_aggressor_0, data_aggressor_1_start, data_aggressor_1;
  wire async_start, async_victim;
  wire async_aggressor_0_start, async_aggressor_0, async_aggressor_1_start, async_aggressor_1;

  // clock spines
  BUFx6f_ASAP7_75t_R clock_left (.A(clk), .Y(clk_left));
  BUFx6f_ASAP7_75t_R clock_right (.A(clk), .Y(clk_right));

  // hold victim
  DFFHQNx1_ASAP7_75t_R hold_launch (.D(data_in), .CLK(clk_left), .QN(hold_victim));
  // The capture clock is delayed until hold is met by a few ps at both corners.
  BUFx4_ASAP7_75t_R hold_clock_delay_0 (.A(clk_right), .Y(hold_clock_0));
  BUFx4_ASAP7_75t_R hold_clock_delay_1 (.A(hold_clock_0), .Y(hold_clock_1));
  HB1xp67_ASAP7_75t_R hold_clock_delay_2 (.A(hold_clock_1), .Y(hold_clock));
  DFFHQNx1_ASAP7_75t_R hold_capture (.D(hold_victim), .CLK(hold_clock), .QN());

  // hold aggressors
  DFFHQNx1_ASAP7_75t_R hold_aggressor_0_launch (.D(data_in), .CLK(clk_left), .QN(hold_aggressor_0_start));
  BUFx12f_ASAP7_75t_R hold_aggressor_0_driver (.A(hold_aggressor_0_start), .Y(hold_aggressor_0));
  DFFHQNx1_ASAP7_75t_R hold_aggressor_0_capture (.D(hold_aggressor_0), .CLK(clk_right), .QN());
  DFFHQNx1_ASAP7_75t_R hold_aggressor_1_launch (.D(data_in), .CLK(clk_left), .QN(hold_aggressor_1_start));
  BUFx12f_ASAP7_75t_R hold_aggressor_1_driver (.A(hold_aggressor_1_start), .Y(hold_aggressor_1));
  DFFHQNx1_ASAP7_75t_R hold_aggressor_1_capture (.D(hold_aggressor_1), .CLK(clk_right), .QN());

  // setup victim
  DFFHQNx1_ASAP7_75t_R setup_launch (.D(data_in), .CLK(clk_left), .QN(setup_start));
  HB4xp67_ASAP7_75t_R setup_delay_0 (.A(setup_start), .Y(setup_chain_0));
  HB4xp67_ASAP7_75t_R setup_delay_1 (.A(setup_chain_0), .Y(setup_chain_1));
  HB4xp67_ASAP7_75t_R setup_delay_2 (.A(setup_chain_1), .Y(setup_chain_2));
  HB4xp67_ASAP7_75t_R setup_delay_3 (.A(setup_chain_2), .Y(setup_chain_3));
  HB4xp67_ASAP7_75t_R setup_delay_4 (.A(setup_chain_3), .Y(setup_chain_4));
  HB2xp67_ASAP7_75t_R setup_delay_5 (.A(setup_chain_4), .Y(setup_late));
  INVx1_ASAP7_75t_R setup_driver (.A(setup_late), .Y(setup_victim));
  DFFHQNx1_ASAP7_75t_R setup_capture (.D(setup_victim), .CLK(clk_right), .QN());

  // setup aggressors, switching with the victim
  BUFx16f_ASAP7_75t_R setup_aggressor_0_driver (.A(setup_late), .Y(setup_aggressor_0));
  DFFHQNx1_ASAP7_75t_R setup_aggressor_0_capture (.D(setup_aggressor_0), .CLK(clk_right), .QN());
  BUFx16f_ASAP7_75t_R setup_aggressor_1_driver (.A(setup_late), .Y(setup_aggressor_1));
  DFFHQNx1_ASAP7_75t_R setup_aggressor_1_capture (.D(setup_aggressor_1), .CLK(clk_right), .QN());

  // glitch victims, held by a quiet register
  DFFHQNx1_ASAP7_75t_R quiet_reg (.D(quiet_in), .CLK(clk_left), .QN(quiet));
  INVx1_ASAP7_75t_R enable_driver (.A(quiet), .Y(glitch_enable));
  TIELOx1_ASAP7_75t_R tie_low (.L(test_low));
  ICGx1_ASAP7_75t_R clock_gate (.ENA(glitch_enable), .SE(test_low), .CLK(clk_right), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R gated_reg (.D(data_in), .CLK(gated_clk), .QN());
  INVx1_ASAP7_75t_R data_driver (.A(quiet), .Y(glitch_data));
  DFFHQNx1_ASAP7_75t_R glitch_capture (.D(glitch_data), .CLK(clk_right), .QN());

  // enable aggressors
  DFFHQNx1_ASAP7_75t_R enable_aggressor_0_launch (.D(data_in), .CLK(clk_left), .QN(enable_aggressor_0_start));
  BUFx16f_ASAP7_75t_R enable_aggressor_0_driver (.A(enable_aggressor_0_start), .Y(enable_aggressor_0));
  DFFHQNx1_ASAP7_75t_R enable_aggressor_0_capture (.D(enable_aggressor_0), .CLK(clk_right), .QN());
  DFFHQNx1_ASAP7_75t_R enable_aggressor_1_launch (.D(data_in), .CLK(clk_left), .QN(enable_aggressor_1_start));
  BUFx16f_ASAP7_75t_R enable_aggressor_1_driver (.A(enable_aggressor_1_start), .Y(enable_aggressor_1));
  DFFHQNx1_ASAP7_75t_R enable_aggressor_1_capture (.D(enable_aggressor_1), .CLK(clk_right), .QN());

  // data aggressors
  DFFHQNx1_ASAP7_75t_R data_aggressor_0_launch (.D(data_in), .CLK(clk_left), .QN(data_aggressor_0_start));
  BUFx16f_ASAP7_75t_R data_aggressor_0_driver (.A(data_aggressor_0_start), .Y(data_aggressor_0));
  DFFHQNx1_ASAP7_75t_R data_aggressor_0_capture (.D(data_aggressor_0), .CLK(clk_right), .QN());
  DFFHQNx1_ASAP7_75t_R data_aggressor_1_launch (.D(data_in), .CLK(clk_left), .QN(data_aggressor_1_start));
  BUFx16f_ASAP7_75t_R data_aggressor_1_driver (.A(data_aggressor_1_start), .Y(data_aggressor_1));
  DFFHQNx1_ASAP7_75t_R data_aggressor_1_capture (.D(data_aggressor_1), .CLK(clk_right), .QN());

  // asynchronous victim
  DFFHQNx1_ASAP7_75t_R async_launch (.D(async_in), .CLK(async_clk), .QN(async_start));
  BUFx2_ASAP7_75t_R async_driver (.A(async_start), .Y(async_victim));
  DFFHQNx1_ASAP7_75t_R async_capture (.D(async_victim), .CLK(async_clk), .QN());

  // asynchronous victim's aggressors, on clk
  DFFHQNx1_ASAP7_75t_R async_aggressor_0_launch (.D(data_in), .CLK(clk_left), .QN(async_aggressor_0_start));
  BUFx12f_ASAP7_75t_R async_aggressor_0_driver (.A(async_aggressor_0_start), .Y(async_aggressor_0));
  DFFHQNx1_ASAP7_75t_R async_aggressor_0_capture (.D(async_aggressor_0), .CLK(clk_right), .QN());
  DFFHQNx1_ASAP7_75t_R async_aggressor_1_launch (.D(data_in), .CLK(clk_left), .QN(async_aggressor_1_start));
  BUFx12f_ASAP7_75t_R async_aggressor_1_driver (.A(async_aggressor_1_start), .Y(async_aggressor_1));
  DFFHQNx1_ASAP7_75t_R async_aggressor_1_capture (.D(async_aggressor_1), .CLK(clk_right), .QN());
endmodule
