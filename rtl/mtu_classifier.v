// ----------------------------------------------------------------------------
// mtu_classifier.v  instruction classifier, stages C1 to C4
// ----------------------------------------------------------------------------
module mtu_classifier (
  input  wire          core_clk,
  input  wire          core_reset,
  input  wire          intake_valid,
  input  wire [31:0]   intake_mask,
  input  wire [8:0]    intake_warp,
  input  wire [3:0]    intake_op,
  input  wire [1535:0] intake_addr,
  output reg           class_valid,
  output reg  [8:0]    class_warp,
  output reg  [3:0]    class_op,
  output reg  [31:0]   class_mask,
  output reg  [1:0]    class_form,
  output reg  [47:0]   class_base,
  output wire [15:0]   class_stride,
  output reg           class_multi,
  output wire [63:0]   class_bitmap,
  output reg  [1487:0] class_offsets,
  output reg  [5:0]    class_count
);

  genvar lane;

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------
  reg c1_valid;
  reg c2_valid;
  reg c3_valid;

  always @(posedge core_clk) begin
    if (core_reset) begin
      c1_valid    <= 1'b0;
      c2_valid    <= 1'b0;
      c3_valid    <= 1'b0;
      class_valid <= 1'b0;
    end else begin
      c1_valid    <= intake_valid;
      c2_valid    <= c1_valid;
      c3_valid    <= c2_valid;
      class_valid <= c3_valid;
    end
  end

  // --------------------------------------------------------------------------
  // C1  base select, lane shifts
  // --------------------------------------------------------------------------
  wire [47:0]  first_address;
  wire [15:0]  second_low;
  wire [102:0] half_shift;

  mtu_class_select u_select (
    .mask          (intake_mask),
    .address       (intake_addr),
    .first_address (first_address),
    .second_low    (second_low)
  );

  mtu_class_shift u_shift (
    .mask       (intake_mask[30:0]),
    .half_shift (half_shift)
  );

  // Lane 0 is the first active lane whenever it is active, so its address is
  // needed only for the base.
  reg [31:0]   c1_mask;
  reg [8:0]    c1_warp;
  reg [3:0]    c1_op;
  reg [1487:0] c1_address;
  reg [47:0]   c1_base;
  reg [15:0]   c1_second_low;
  reg [102:0]  c1_shift;

  always @(posedge core_clk) begin
    c1_mask       <= intake_mask;
    c1_warp       <= intake_warp;
    c1_op         <= intake_op;
    c1_address    <= intake_addr[1535:48];
    c1_base       <= first_address;
    c1_second_low <= second_low;
    c1_shift      <= half_shift;
  end

  // --------------------------------------------------------------------------
  // C2  lane subtractors, compaction selects, lane count
  // --------------------------------------------------------------------------
  wire [1487:0] lane_offset;
  wire [15:0]   stride_low;
  wire [123:0]  take_select;
  wire [154:0]  keep_select;
  wire [5:0]    lane_count;

  generate
    for (lane = 1; lane < 32; lane = lane + 1) begin : subtract
      assign lane_offset[48 * (lane - 1) +: 48] = c1_address[48 * (lane - 1) +: 48] - c1_base;
    end
  endgenerate

  assign stride_low = c1_second_low - c1_base[15:0];

  mtu_class_route u_route (
    .lane_active (c1_mask[31:1]),
    .half_shift  (c1_shift),
    .take_select (take_select),
    .keep_select (keep_select)
  );

  // Lanes 16 and 31 count the inactive lanes among 0 to 15 and 16 to 30
  assign lane_count = 6'd31 - {1'b0, c1_shift[53:49]} - {2'b00, c1_shift[102:99]} + {5'd0, c1_mask[31]};

  reg [31:0]   c2_mask;
  reg [8:0]    c2_warp;
  reg [3:0]    c2_op;
  reg [47:0]   c2_base;
  reg [1487:0] c2_offset;
  reg [15:0]   c2_stride;
  reg [123:0]  c2_take;
  reg [154:0]  c2_keep;
  reg [5:0]    c2_count;

  always @(posedge core_clk) begin
    c2_mask   <= c1_mask;
    c2_warp   <= c1_warp;
    c2_op     <= c1_op;
    c2_base   <= c1_base;
    c2_offset <= lane_offset;
    c2_stride <= stride_low;
    c2_take   <= take_select;
    c2_keep   <= keep_select;
    c2_count  <= lane_count;
  end

  // --------------------------------------------------------------------------
  // C3  compaction, window tests, stride multiples
  // --------------------------------------------------------------------------
  wire [1487:0] compact_offset;
  wire          window_pass;
  wire [265:0]  multiple;

  mtu_class_compact u_compact (
    .lane_offset    (c2_offset),
    .take_select    (c2_take),
    .keep_select    (c2_keep),
    .compact_offset (compact_offset)
  );

  mtu_class_window u_window (
    .lane_offset (c2_offset),
    .lane_active (c2_mask[31:1]),
    .size_code   (c2_op[1:0]),
    .window_pass (window_pass)
  );

  mtu_class_multiple u_multiple (
    .stride   (c2_stride),
    .multiple (multiple)
  );

  reg [31:0]   c3_mask;
  reg [8:0]    c3_warp;
  reg [3:0]    c3_op;
  reg [47:0]   c3_base;
  reg [1487:0] c3_offset;
  reg [265:0]  c3_multiple;
  reg          c3_window_pass;
  reg [5:0]    c3_count;

  always @(posedge core_clk) begin
    c3_mask        <= c2_mask;
    c3_warp        <= c2_warp;
    c3_op          <= c2_op;
    c3_base        <= c2_base;
    c3_offset      <= compact_offset;
    c3_multiple    <= multiple;
    c3_window_pass <= window_pass;
    c3_count       <= c2_count;
  end

  // --------------------------------------------------------------------------
  // C4  stride comparators, bitmap, form select
  // --------------------------------------------------------------------------
  wire [278:0] offset_low;
  wire [63:1]  bitmap;
  wire [1:0]   form;

  generate
    for (lane = 1; lane < 32; lane = lane + 1) begin : low_bits
      assign offset_low[9 * (lane - 1) +: 9] = c3_offset[48 * (lane - 1) +: 9];
    end
  endgenerate

  mtu_class_bitmap u_bitmap (
    .offset_low (offset_low),
    .size_code  (c3_op[1:0]),
    .bitmap     (bitmap)
  );

  mtu_class_form u_form (
    .offset      (c3_offset),
    .multiple    (c3_multiple),
    .count       (c3_count),
    .window_pass (c3_window_pass),
    .form        (form)
  );

  reg [63:1] bitmap_upper;

  always @(posedge core_clk) begin
    class_warp    <= c3_warp;
    class_op      <= c3_op;
    class_mask    <= c3_mask;
    class_form    <= form;
    class_base    <= c3_base;
    class_multi   <= |c3_count[5:1];
    bitmap_upper  <= bitmap;
    class_offsets <= c3_offset;
    class_count   <= c3_count;
  end

  // Bit 0 of the bitmap is always set, and the stride is o(1)
  assign class_bitmap = {bitmap_upper, 1'b1};
  assign class_stride = class_offsets[15:0];

endmodule
