// ----------------------------------------------------------------------------
// mtu_coder_fit.v  test that base minus reference fits a length
// ----------------------------------------------------------------------------
module mtu_coder_fit #(
  parameter WIDTH = 8
) (
  input  wire [47:0] base,
  input  wire [47:0] reference_base,
  output wire        fits
);

  // The difference fits WIDTH bits when its bits 47:WIDTH-1 are all equal.
  // That holds when the upper parts of base and reference are equal, or
  // differ by one in the direction of the borrow out of the lower part. The
  // off-by-one tests compare a sum with zero bit by bit, so that no carry
  // chain is built.
  localparam HIGH = 49 - WIDTH;

  wire [HIGH-1:0] base_high      = base[47:WIDTH-1];
  wire [HIGH-1:0] reference_high = reference_base[47:WIDTH-1];

  wire borrow = base[WIDTH-2:0] < reference_base[WIDTH-2:0];

  // base_high + ~reference_high is zero when base_high is one above
  wire [HIGH-1:0] same       = ~(base_high ^ reference_high);
  wire [HIGH-2:0] carry_up   = base_high[HIGH-2:0] | ~reference_high[HIGH-2:0];
  wire [HIGH-2:0] carry_down = reference_high[HIGH-2:0] | ~base_high[HIGH-2:0];

  wire equal     = &same;
  wire one_above = &(same ~^ {carry_up, 1'b0});
  wire one_below = &(same ~^ {carry_down, 1'b0});

  assign fits = equal || (borrow ? one_above : one_below);

endmodule
