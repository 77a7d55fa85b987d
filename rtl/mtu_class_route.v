// ----------------------------------------------------------------------------
// mtu_class_route.v  compaction network selects from lane shifts
// ----------------------------------------------------------------------------
module mtu_class_route (
  input  wire [30:0]  lane_active,
  input  wire [102:0] half_shift,
  output wire [123:0] take_select,
  output wire [154:0] keep_select
);

  // The network moves each active lane down by its shift in five steps of 1,
  // 2, 4, 8 and 16 positions, lowest shift bit first. In that order the active
  // lanes keep their order after every step, so two of them never meet at one
  // position. Only positions 1 to 31 are followed, because position 0 always
  // holds offset 0. Each position carries the shift bits of later steps.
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

  genvar step;
  genvar position;

  // Lane shifts in five bits
  // The upper half adds the inactive lanes of the lower half, lane 16's count.
  wire [4:0]   lower_half;
  wire [154:0] full_shift;

  assign lower_half = half_shift[lane_base(16) +: 5];

  generate
    for (position = 1; position < 32; position = position + 1) begin : widen
      localparam integer WIDTH = lane_width(position);
      localparam integer BASE  = lane_base(position);

      if (position > 16) begin : upper
        assign full_shift[5 * (position - 1) +: 5] = 5'(half_shift[BASE +: WIDTH]) + lower_half;
      end else begin : lower
        assign full_shift[5 * (position - 1) +: 5] = 5'(half_shift[BASE +: WIDTH]);
      end
    end
  endgenerate

  // Steps 0 to 3
  // Step s takes position p + 2^s into p, or keeps p.
  generate
    for (step = 0; step < 4; step = step + 1) begin : network
      localparam integer DISTANCE  = 1 << step;
      localparam integer TAKE_BASE = 31 * step - DISTANCE + 1;
      localparam integer WIDTH     = 5 - step;

      wire [30:0]              active_in;
      wire [31 * WIDTH - 1:0]  shift_in;
      wire [30:0]              active_out;
      wire [31 * WIDTH - 32:0] shift_out;

      if (step == 0) begin : first
        assign active_in = lane_active;
        assign shift_in  = full_shift;
      end else begin : later
        assign active_in = network[step - 1].active_out;
        assign shift_in  = network[step - 1].shift_out;
      end

      for (position = 1; position < 32; position = position + 1) begin : node
        wire             keep;
        wire [WIDTH-1:0] own_shift;

        assign own_shift = shift_in[WIDTH * (position - 1) +: WIDTH];
        assign keep      = active_in[position - 1] & ~own_shift[0];

        assign keep_select[31 * step + position - 1] = keep;

        if (position + DISTANCE < 32) begin : from_above
          wire             take;
          wire [WIDTH-1:0] upper_shift;

          assign upper_shift = shift_in[WIDTH * (position + DISTANCE - 1) +: WIDTH];
          assign take        = active_in[position + DISTANCE - 1] & upper_shift[0];

          assign take_select[TAKE_BASE + position - 1]                = take;
          assign active_out[position - 1]                             = take | keep;
          assign shift_out[(WIDTH - 1) * (position - 1) +: WIDTH - 1] = take ? upper_shift[WIDTH-1:1] : own_shift[WIDTH-1:1];
        end else begin : stay
          assign active_out[position - 1]                             = keep;
          assign shift_out[(WIDTH - 1) * (position - 1) +: WIDTH - 1] = own_shift[WIDTH-1:1];
        end
      end
    end
  endgenerate

  // Step 4
  generate
    for (position = 1; position < 32; position = position + 1) begin : last
      assign keep_select[123 + position] = network[3].active_out[position - 1] & ~network[3].shift_out[position - 1];

      if (position + 16 < 32) begin : from_above
        assign take_select[108 + position] = network[3].active_out[position + 15] & network[3].shift_out[position + 15];
      end
    end
  endgenerate

endmodule
