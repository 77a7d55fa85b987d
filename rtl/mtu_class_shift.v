// ----------------------------------------------------------------------------
// mtu_class_shift.v  inactive lanes below each lane, by halves
// ----------------------------------------------------------------------------
module mtu_class_shift (
  input  wire [30:0]  mask,
  output wire [102:0] half_shift
);

  // Lane i counts the inactive lanes below it within its own half, which are
  // lanes 0 to i-1 for lanes 1 to 16 and lanes 16 to i-1 for lanes 17 to 31.
  // Lane 16's count covers the whole lower half, and the next stage adds it
  // to the upper half. Each count has just the bits that its largest value
  // needs.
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

  // Sklansky prefix count over mask lanes 0 to 30, where lane i holds the
  // count of mask lanes up to i-1. At level l every mask lane in the upper
  // half of a block of 2^(l+1) adds the count of the last mask lane of the
  // lower half. Levels 0 to 3 stay within blocks of 16.
  genvar level;
  genvar lane;

  generate
    for (level = 0; level < 4; level = level + 1) begin : prefix
      wire [102:0] count_in;
      wire [102:0] count_out;

      if (level == 0) begin : first
        for (lane = 1; lane < 32; lane = lane + 1) begin : inactive
          localparam integer WIDTH = lane_width(lane);
          localparam integer BASE  = lane_base(lane);

          assign count_in[BASE +: WIDTH] = WIDTH'({~mask[lane - 1]});
        end
      end else begin : later
        assign count_in = prefix[level - 1].count_out;
      end

      for (lane = 1; lane < 32; lane = lane + 1) begin : step
        localparam integer WIDTH       = lane_width(lane);
        localparam integer BASE        = lane_base(lane);
        localparam integer LOWER       = (((lane - 1) >> (level + 1)) << (level + 1)) + (1 << level);
        localparam integer LOWER_WIDTH = lane_width(LOWER);
        localparam integer LOWER_BASE  = lane_base(LOWER);

        if ((((lane - 1) >> level) & 1) == 1) begin : add
          assign count_out[BASE +: WIDTH] = count_in[BASE +: WIDTH] + WIDTH'(count_in[LOWER_BASE +: LOWER_WIDTH]);
        end else begin : pass
          assign count_out[BASE +: WIDTH] = count_in[BASE +: WIDTH];
        end
      end
    end
  endgenerate

  assign half_shift = prefix[3].count_out;

endmodule
