// ----------------------------------------------------------------------------
// mtu_class_window.v  bitmap window tests of the lane offsets
// ----------------------------------------------------------------------------
module mtu_class_window (
  input  wire [767:0] slot_offset,
  input  wire [15:0]  follow,
  input  wire [3:0]   size,
  output wire         window_pass
);

  // Offset bits that must be zero, below z and from 64 * z up
  // The size is one-hot, bit c standing for z = 2^c.
  wire [47:0] low_bits;
  wire [47:0] high_bits;
  wire [47:0] zero_bits;

  assign low_bits  = {45'd0, size[3], size[3] | size[2], ~size[0]};
  assign high_bits = {39'h7F_FFFF_FFFF, ~size[3], size[1] | size[0], size[0], 6'd0};
  assign zero_bits = low_bits | high_bits;

  // Lane tests
  wire [15:0] lane_pass;

  genvar slot;

  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : test
      assign lane_pass[slot] = ~follow[slot] | ~|(slot_offset[48 * slot +: 48] & zero_bits);
    end
  endgenerate

  assign window_pass = &lane_pass;

endmodule
