// ----------------------------------------------------------------------------
// mtu_class_form.v  stride and order tests and form select
// ----------------------------------------------------------------------------
module mtu_class_form (
  input  wire [447:0] offset_high,
  input  wire [335:0] difference,
  input  wire [15:0]  follow,
  input  wire [15:0]  stride,
  input  wire         window_pass,
  input  wire         first_stride_pass,
  input  wire         first_bitmap_pass,
  output wire         stride_pass,
  output wire         bitmap_pass,
  output wire [1:0]   form
);

  // Each lane after the first active one is tested against the active lane
  // before it, which may lie in the first pass. The stride form needs every
  // step o(k) - o(k-1) equal to s = o(1) in the low 21 bits and every offset
  // a 21-bit signed number. Since |k * s| < 2^20 for k < 32, that gives
  // o(k) = k * s exactly, and for k = 1 it holds s to the signed 16-bit range.
  wire [20:0] stride_wide;

  assign stride_wide = {{5{stride[15]}}, stride};

  wire [15:0] stride_lane;
  wire [15:0] rising_lane;

  genvar slot;

  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : test
      wire [27:0] high;
      wire [20:0] step;
      wire        narrow;

      assign high   = offset_high[28 * slot +: 28];
      assign step   = difference[21 * slot +: 21];
      assign narrow = (&high) | ~(|high);

      assign stride_lane[slot] = ~follow[slot] | (narrow & (step == stride_wide));

      // Rising order
      // Where the window test passes, both offsets are below 64 * z, at most
      // 512, so the step lies between -511 and 511 and its low ten bits
      // order them.
      assign rising_lane[slot] = ~follow[slot] | (~step[9] & (|step[8:0]));
    end
  endgenerate

  // Form select
  assign stride_pass = &stride_lane;
  assign bitmap_pass = window_pass & (&rising_lane);

  assign form = (first_stride_pass & stride_pass) ? 2'd0 :
                ((first_bitmap_pass & bitmap_pass) ? 2'd1 : 2'd2);

endmodule
