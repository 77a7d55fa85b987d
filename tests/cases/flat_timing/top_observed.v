// ----------------------------------------------------------------------------
// top_observed.v  small top with an observation input into each block
// ----------------------------------------------------------------------------
module mtu_top (core_clk, data_in, obs0_valid, obs1_valid, obs2_valid, obs3_valid, data_out);
  input core_clk;
  input data_in;
  input obs0_valid;
  input obs1_valid;
  input obs2_valid;
  input obs3_valid;
  output data_out;

  wire launch_q;
  wire observed0;
  wire observed1;
  wire observed2;
  wire observed3;
  wire slice0_q;
  wire slice1_q;
  wire slice2_q;
  wire slice3_q;
  wire clock_late1;
  wire clock_late2;
  wire clock_late3;
  wire clock_late;
  wire joined_low;
  wire joined;

  DFFHQNx1_ASAP7_75t_L launch (.CLK(core_clk), .D(data_in), .QN(launch_q));

  HB4xp67_ASAP7_75t_L hold0 (.A(obs0_valid), .Y(observed0));
  HB4xp67_ASAP7_75t_L hold1 (.A(obs1_valid), .Y(observed1));
  HB4xp67_ASAP7_75t_L hold2 (.A(obs2_valid), .Y(observed2));
  HB4xp67_ASAP7_75t_L hold3 (.A(obs3_valid), .Y(observed3));

  mtu_slice u_slice0 (.clk(core_clk), .d(observed0), .q(slice0_q));
  mtu_slice u_slice1 (.clk(core_clk), .d(observed1), .q(slice1_q));
  mtu_slice u_slice2 (.clk(core_clk), .d(observed2), .q(slice2_q));

  // Block 3's clock lags the others by four buffers.
  BUFx2_ASAP7_75t_L clock_delay1 (.A(core_clk), .Y(clock_late1));
  BUFx2_ASAP7_75t_L clock_delay2 (.A(clock_late1), .Y(clock_late2));
  BUFx2_ASAP7_75t_L clock_delay3 (.A(clock_late2), .Y(clock_late3));
  BUFx2_ASAP7_75t_L clock_delay4 (.A(clock_late3), .Y(clock_late));
  mtu_slice u_slice3 (.clk(clock_late), .d(observed3), .q(slice3_q));

  AND3x1_ASAP7_75t_L join_low (.A(launch_q), .B(slice0_q), .C(slice1_q), .Y(joined_low));
  AND3x1_ASAP7_75t_L join_all (.A(joined_low), .B(slice2_q), .C(slice3_q), .Y(joined));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(core_clk), .D(joined), .QN(data_out));
endmodule
