// ----------------------------------------------------------------------------
// mtu_class_window.v  bitmap window tests of the lane offsets
// ----------------------------------------------------------------------------
module mtu_class_window (
  input  wire [1487:0] lane_offset,
  input  wire [30:0]   lane_active,
  input  wire [1:0]    size_code,
  output wire          window_pass
);

  // Offset bits that must be zero, below z and from 64 * z up
  wire [47:0] low_bits;
  wire [47:0] high_bits;
  wire [47:0] zero_bits;

  assign low_bits  = (48'd1 << size_code) - 48'd1;
  assign high_bits = ~((48'd64 << size_code) - 48'd1);
  assign zero_bits = low_bits | high_bits;

  // Lane tests
  wire [30:0] lane_pass;

  genvar lane;

  generate
    for (lane = 1; lane < 32; lane = lane + 1) begin : test
      assign lane_pass[lane - 1] = ~lane_active[lane - 1] | ~|(lane_offset[48 * (lane - 1) +: 48] & zero_bits);
    end
  endgenerate

  assign window_pass = &lane_pass;

endmodule
