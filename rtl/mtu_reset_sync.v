// ----------------------------------------------------------------------------
// mtu_reset_sync.v  reset synchronizer, active-high output
// ----------------------------------------------------------------------------
// The raw reset is sampled by plain flops, because no scan flop of the kit
// has an asynchronous reset. A reset must therefore last two clock cycles.
module mtu_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire reset
);

  reg stage1;
  reg stage2;

  always @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign reset = ~stage2;

endmodule
