// ----------------------------------------------------------------------------
// mtu_class_form.v  stride and bitmap tests and form select
// ----------------------------------------------------------------------------
module mtu_class_form (
  input  wire [1487:0] offset,
  input  wire [265:0]  multiple,
  input  wire [5:0]    count,
  input  wire          window_pass,
  output wire [1:0]    form
);

  function integer trailing_zeros;
    input integer value;
    begin
      trailing_zeros = 0;
      while (((value >> trailing_zeros) & 1) == 0)
        trailing_zeros = trailing_zeros + 1;
    end
  endfunction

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

  wire [15:0] stride;
  wire        stride_in_range;

  assign stride          = offset[15:0];
  assign stride_in_range = (&offset[47:15]) | ~(|offset[47:15]);

  genvar factor;
  genvar position;

  // Odd multiples k * s in 21 bits
  // The low bits of k * s come from the multiple of k mod 2^m.
  generate
    for (factor = 1; factor < 32; factor = factor + 2) begin : odd
      wire [20:0] value;

      if (factor == 1) begin : stride_itself
        assign value = {{5{stride[15]}}, stride};
      end else begin : stored
        localparam integer LOW   = low_bits(factor);
        localparam integer WIDTH = 21 - LOW;
        localparam integer BASE  = factor_base(factor);
        localparam integer BELOW = factor % (1 << LOW);

        assign value = {multiple[BASE +: WIDTH], odd[BELOW].value[LOW-1:0]};
      end
    end
  endgenerate

  // Stride comparators
  // o(k) against k * s for k from 2 to 31, an odd multiple shifted left.
  wire [31:2] stride_pass;

  generate
    for (position = 2; position < 32; position = position + 1) begin : stride_test
      localparam integer SHIFT = trailing_zeros(position);
      localparam integer ODD   = position >> SHIFT;
      localparam [5:0]   INDEX = position;

      wire [20:0] expected;
      wire        match;

      assign expected = odd[ODD].value << SHIFT;
      assign match    = offset[48 * (position - 1) +: 48] == {{27{expected[20]}}, expected};

      assign stride_pass[position] = match | (count <= INDEX);
    end
  endgenerate

  // Rising order
  // Where every offset is below 64 * z, at most 512, the low nine bits order
  // them. Otherwise the window test has failed already.
  wire [31:1] rising_pass;

  generate
    for (position = 1; position < 32; position = position + 1) begin : rising_test
      localparam [5:0] INDEX = position;

      wire [8:0] current;
      wire       rising;

      assign current = offset[48 * (position - 1) +: 9];

      if (position == 1) begin : second_lane
        assign rising = |current;
      end else begin : later_lane
        assign rising = current > offset[48 * (position - 2) +: 9];
      end

      assign rising_pass[position] = rising | (count <= INDEX);
    end
  endgenerate

  // Form select
  wire single;
  wire stride_form;
  wire bitmap_form;

  assign single      = count == 6'd1;
  assign stride_form = single | (stride_in_range & (&stride_pass));
  assign bitmap_form = window_pass & (&rising_pass);

  assign form = stride_form ? 2'd0 : (bitmap_form ? 2'd1 : 2'd2);

endmodule
