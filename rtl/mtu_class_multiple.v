// ----------------------------------------------------------------------------
// mtu_class_multiple.v  odd multiples of the stride
// ----------------------------------------------------------------------------
module mtu_class_multiple (
  input  wire [15:0]  stride,
  output wire [265:0] multiple
);

  // k * s for odd k from 3 to 31 in 21 bits, which hold 31 * s for any
  // signed 16-bit s. For 2^m < k < 2^(m+1) the low m bits equal those of
  // (k mod 2^m) * s, so only bits 20:m are kept, at multiple[BASE(k) +: 21-m].
  function integer low_bits;
    input integer factor;
    begin
      low_bits = 0;
      while ((2 << low_bits) <= factor)
        low_bits = low_bits + 1;
    end
  endfunction

  function integer factor_base;
    input integer factor;
    integer lower;
    begin
      factor_base = 0;
      for (lower = 3; lower < factor; lower = lower + 2)
        factor_base = factor_base + 21 - low_bits(lower);
    end
  endfunction

  wire [20:0] stride_wide;

  assign stride_wide = {{5{stride[15]}}, stride};

  genvar factor;

  generate
    for (factor = 3; factor < 32; factor = factor + 2) begin : odd
      localparam [20:0]  FACTOR = factor;
      localparam integer LOW    = low_bits(factor);
      localparam integer WIDTH  = 21 - LOW;
      localparam integer BASE   = factor_base(factor);

      assign multiple[BASE +: WIDTH] = WIDTH'((stride_wide * FACTOR) >> LOW);
    end
  endgenerate

endmodule
