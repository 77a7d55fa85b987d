// ----------------------------------------------------------------------------
// mtu_leaf.v  leaf node merging two slices by round robin
// ----------------------------------------------------------------------------
module mtu_leaf (
  input  wire         core_clk,
  input  wire         core_reset,
  input  wire         scan_en,
  input  wire         restart,

  input  wire         input0_valid,
  input  wire [255:0] input0_data,
  input  wire [8:0]   input0_bits,
  output wire         input0_take,

  input  wire         input1_valid,
  input  wire [255:0] input1_data,
  input  wire [8:0]   input1_bits,
  output wire         input1_take,

  output reg          node_valid,
  output reg  [255:0] node_data,
  output reg  [8:0]   node_bits,
  output reg          node_source,
  input  wire         node_grant
);

  // --------------------------------------------------------------------------
  // Round robin over whole chunks
  // --------------------------------------------------------------------------
  reg  last_source;
  wire node_clk;

  wire node_room   = ~node_valid | node_grant;
  wire choose1     = input1_valid & (~input0_valid | ~last_source);
  wire node_load   = node_room & (input0_valid | input1_valid);

  assign input0_take = node_load & ~choose1;
  assign input1_take = node_load & choose1;

  // control
  always @(posedge core_clk) begin
    if (core_reset | restart) begin
      node_valid  <= 1'b0;
      last_source <= 1'b0;
    end else begin
      node_valid <= node_load | (node_valid & ~node_grant);
      if (node_load) begin
        last_source <= choose1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  // The root's grant is a flop at the far end of the spine. It reaches only
  // this clock gate and a few control flops here and in the link registers.
  mtu_clock_gate u_node_gate (
    .clk         (core_clk),
    .enable      (node_load),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  always @(posedge node_clk) begin
    node_data   <= choose1 ? input1_data : input0_data;
    node_bits   <= choose1 ? input1_bits : input0_bits;
    node_source <= choose1;
  end

endmodule
