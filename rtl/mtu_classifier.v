// ----------------------------------------------------------------------------
// mtu_classifier.v  instruction classifier, stages C1 to C3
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

  // Lane shift fields of mtu_class_shift, lanes 1 to 31
  function integer lane_width;
    input integer lane;
    integer span;
    begin
      span       = (lane > 16) ? lane - 16 : lane;
      lane_width = 1;
      while ((1 << lane_width) <= span)
        lane_width = lane_width + 1;
    end
  endfunction

  function integer lane_base;
    input integer lane;
    integer lower;
    begin
      lane_base = 0;
      for (lower = 1; lower < lane; lower = lower + 1)
        lane_base = lane_base + lane_width(lower);
    end
  endfunction

  genvar slot;

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------
  // The lane datapath holds 16 slots. Lanes 0 to 15 pass C2 while c1_valid is
  // 1 and C3 while c2_first is 1, and lanes 16 to 31 follow one cycle later.
  reg c1_valid;
  reg c2_first;
  reg c2_second;

  always @(posedge core_clk) begin
    if (core_reset) begin
      c1_valid    <= 1'b0;
      c2_first    <= 1'b0;
      c2_second   <= 1'b0;
      class_valid <= 1'b0;
    end else begin
      c1_valid    <= intake_valid;
      c2_first    <= c1_valid;
      c2_second   <= c2_first;
      class_valid <= c2_second;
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

  // Instruction fields
  // The intake holds an instruction for one cycle, so these keep it for the
  // two passes through C2.
  reg [31:0] c1_mask;
  reg [8:0]  c1_warp;
  reg [3:0]  c1_op;
  reg [47:0] c1_base;
  reg [15:0] c1_second_low;
  reg [4:0]  c1_lower_inactive;
  reg [3:0]  c1_upper_inactive;

  always @(posedge core_clk) begin
    if (intake_valid) begin
      c1_mask           <= intake_mask;
      c1_warp           <= intake_warp;
      c1_op             <= intake_op;
      c1_base           <= first_address;
      c1_second_low     <= second_low;
      c1_lower_inactive <= half_shift[53:49];
      c1_upper_inactive <= half_shift[102:99];
    end
  end

  // Lane shifts
  // Slot j enters the compaction network at position 16 + j and moves down
  // by 16 + j - k, k being the lane's rank. For lanes 0 to 15 that is 16 plus
  // the inactive lanes below. For lanes 16 to 31 it is the inactive lanes of
  // the lower half plus those below the lane in its own half.
  wire [79:0] lower_shift;
  wire [79:0] upper_shift;
  reg  [48:0] upper_inactive;

  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : shift
      if (slot == 0) begin : bottom
        assign lower_shift[4:0] = 5'd16;
        assign upper_shift[4:0] = c1_lower_inactive;
      end else begin : above
        localparam integer LOWER_WIDTH = lane_width(slot);
        localparam integer LOWER_BASE  = lane_base(slot);
        localparam integer UPPER_WIDTH = lane_width(slot + 16);
        localparam integer UPPER_BASE  = lane_base(slot + 16) - lane_base(17);

        assign lower_shift[5 * slot +: 5] = {1'b1, 4'(half_shift[LOWER_BASE +: LOWER_WIDTH])};
        assign upper_shift[5 * slot +: 5] = c1_lower_inactive + 5'(upper_inactive[UPPER_BASE +: UPPER_WIDTH]);
      end
    end
  endgenerate

  // Lane slots
  // The upper half waits a cycle while the lower half takes the slots.
  reg [767:0] upper_address;
  reg [15:0]  upper_active;

  reg [767:0] slot_address;
  reg [15:0]  slot_active;
  reg [79:0]  slot_shift;
  reg [15:0]  slot_pair;
  reg [16:0]  slot_group;

  wire [15:0] next_active;
  wire [15:0] next_pair;
  wire [16:0] next_group;

  always @(posedge core_clk) begin
    upper_address  <= intake_addr[1535:768];
    upper_active   <= intake_mask[31:16];
    upper_inactive <= half_shift[102:54];
  end

  assign next_active = intake_valid ? intake_mask[15:0] : upper_active;

  mtu_class_group u_group (
    .lane_active (next_active),
    .pair_select (next_pair),
    .group_any   (next_group)
  );

  always @(posedge core_clk) begin
    slot_address <= intake_valid ? intake_addr[767:0] : upper_address;
    slot_active  <= next_active;
    slot_shift   <= intake_valid ? lower_shift : upper_shift;
    slot_pair    <= next_pair;
    slot_group   <= next_group;
  end

  // --------------------------------------------------------------------------
  // C2  lane subtractors, steps from the previous lane, compaction selects
  // --------------------------------------------------------------------------
  wire [767:0] lane_offset;
  wire [335:0] lane_low;
  wire [15:0]  follow;
  wire [335:0] difference;
  wire [20:0]  scan_last;
  wire [89:0]  take_select;
  wire [105:0] keep_select;
  wire [15:0]  stride_low;
  wire [5:0]   lane_count;

  // The carry holds the last active lane of the pass just done, for the
  // pass after it.
  reg  [20:0]  c2_carry;

  // A lane follows when it is active and is not the first active lane, whose
  // shift is its whole position.
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : subtract
      localparam [4:0] ENTRY = 16 + slot;

      assign lane_offset[48 * slot +: 48] = slot_address[48 * slot +: 48] - c1_base;
      assign lane_low[21 * slot +: 21]    = slot_address[48 * slot +: 21];
      assign follow[slot]                 = slot_active[slot] & (slot_shift[5 * slot +: 5] != ENTRY);
    end
  endgenerate

  mtu_class_scan u_scan (
    .lane_active (slot_active),
    .pair_select (slot_pair),
    .group_any   (slot_group),
    .lane_low    (lane_low),
    .carry_in    (c2_carry),
    .difference  (difference),
    .carry_out   (scan_last)
  );

  mtu_class_route u_route (
    .follow      (follow),
    .shift       (slot_shift),
    .take_select (take_select),
    .keep_select (keep_select)
  );

  assign stride_low = c1_second_low - c1_base[15:0];

  // Lane 16's field counts the inactive lanes among 0 to 15, lane 31's those
  // among 16 to 30.
  assign lane_count = 6'd31 - {1'b0, c1_lower_inactive} - {2'b00, c1_upper_inactive} + {5'd0, c1_mask[31]};

  reg [31:0]  c2_mask;
  reg [8:0]   c2_warp;
  reg [3:0]   c2_op;
  reg [3:0]   c2_size;
  reg [47:0]  c2_base;
  reg [5:0]   c2_count;
  reg [15:0]  c2_stride;
  reg [767:0] c2_offset;
  reg [335:0] c2_difference;
  reg [15:0]  c2_follow;
  reg [89:0]  c2_take;
  reg [105:0] c2_keep;

  always @(posedge core_clk) begin
    c2_mask       <= c1_mask;
    c2_warp       <= c1_warp;
    c2_op         <= c1_op;
    c2_size       <= 4'd1 << c1_op[1:0];
    c2_base       <= c1_base;
    c2_count      <= lane_count;
    c2_stride     <= stride_low;
    c2_offset     <= lane_offset;
    c2_difference <= difference;
    c2_follow     <= follow;
    c2_take       <= take_select;
    c2_keep       <= keep_select;
    c2_carry      <= scan_last;
  end

  // --------------------------------------------------------------------------
  // C3  compaction, window, stride and order tests, bitmap, form select
  // --------------------------------------------------------------------------
  wire [1487:0] compact_offset;
  wire [143:0]  offset_low;
  wire [447:0]  offset_high;
  wire          window_pass;
  wire          stride_pass;
  wire          bitmap_pass;
  wire [63:1]   bitmap;
  wire [1:0]    form;

  reg           first_stride_pass;
  reg           first_bitmap_pass;

  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : fields
      assign offset_low[9 * slot +: 9]    = c2_offset[48 * slot +: 9];
      assign offset_high[28 * slot +: 28] = c2_offset[48 * slot + 20 +: 28];
    end
  endgenerate

  mtu_class_compact u_compact (
    .slot_offset    (c2_offset),
    .take_select    (c2_take),
    .keep_select    (c2_keep),
    .compact_offset (compact_offset)
  );

  mtu_class_window u_window (
    .slot_offset (c2_offset),
    .follow      (c2_follow),
    .size        (c2_size),
    .window_pass (window_pass)
  );

  mtu_class_bitmap u_bitmap (
    .offset_low (offset_low),
    .follow     (c2_follow),
    .size       (c2_size),
    .bitmap     (bitmap)
  );

  mtu_class_form u_form (
    .offset_high       (offset_high),
    .difference        (c2_difference),
    .follow            (c2_follow),
    .stride            (c2_stride),
    .window_pass       (window_pass),
    .first_stride_pass (first_stride_pass),
    .first_bitmap_pass (first_bitmap_pass),
    .stride_pass       (stride_pass),
    .bitmap_pass       (bitmap_pass),
    .form              (form)
  );

  // First pass results
  // These load in every cycle and so hold the lower half's results while the
  // upper half passes C3.
  always @(posedge core_clk) begin
    first_stride_pass <= stride_pass;
    first_bitmap_pass <= bitmap_pass;
  end

  // Outputs
  // The offsets and bitmap collect both passes. The second pass fills only
  // positions that the first left at zero, so it adds its own to them. The
  // first pass reaches positions 1 to 15 alone, so positions 16 to 31 take
  // the second pass as it is.
  reg [63:1] bitmap_upper;

  always @(posedge core_clk) begin
    class_warp              <= c2_warp;
    class_op                <= c2_op;
    class_mask              <= c2_mask;
    class_form              <= form;
    class_base              <= c2_base;
    class_multi             <= |c2_count[5:1];
    class_count             <= c2_count;
    bitmap_upper            <= bitmap | ({63{c2_second}} & bitmap_upper);
    class_offsets[719:0]    <= compact_offset[719:0] | ({720{c2_second}} & class_offsets[719:0]);
    class_offsets[1487:720] <= compact_offset[1487:720];
  end

  // Bit 0 of the bitmap is always set, and the stride is o(1)
  assign class_bitmap = {bitmap_upper, 1'b1};
  assign class_stride = class_offsets[15:0];

endmodule
