// ----------------------------------------------------------------------------
// top.v  small top netlist of four blocks for the flat timing cases
// ----------------------------------------------------------------------------
module mtu_top (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire launch_q;
  wire slice0_q;
  wire slice1_q;
  wire slice2_q;
  wire slice3_q;
  wire link1;
  wire link2;
  wire link3;

  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk), .D(data_in), .QN(launch_q));
  mtu_slice u_slice0 (.clk(clk), .d(launch_q), .q(slice0_q));
  BUFx2_ASAP7_75t_L repeater1 (.A(slice0_q), .Y(link1));
  mtu_slice u_slice1 (.clk(clk), .d(link1), .q(slice1_q));
  BUFx2_ASAP7_75t_L repeater2 (.A(slice1_q), .Y(link2));
  mtu_slice u_slice2 (.clk(clk), .d(link2), .q(slice2_q));
  BUFx2_ASAP7_75t_L repeater3 (.A(slice2_q), .Y(link3));
  mtu_slice u_slice3 (.clk(clk), .d(link3), .q(slice3_q));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(slice3_q), .QN(data_out));
endmodule
