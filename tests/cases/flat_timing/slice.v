// ----------------------------------------------------------------------------
// slice.v  small block netlist for the flat timing cases
// ----------------------------------------------------------------------------
module mtu_slice (clk, d, q);
  input clk;
  input d;
  output q;

  wire first_q;
  wire repeated;

  DFFHQNx1_ASAP7_75t_L first (.CLK(clk), .D(d), .QN(first_q));
  BUFx2_ASAP7_75t_L repeater (.A(first_q), .Y(repeated));
  DFFHQNx1_ASAP7_75t_L last (.CLK(clk), .D(repeated), .QN(q));
endmodule
