// ----------------------------------------------------------------------------
// mtu_class_route.v  compaction network selects from lane shifts
// ----------------------------------------------------------------------------
module mtu_class_route (
  input  wire [15:0]  follow,
  input  wire [79:0]  shift,
  output wire [89:0]  take_select,
  output wire [105:0] keep_select
);

  // Slot j enters the network at position 16 + j and moves down by its shift,
  // 16 + j - k for rank k, in five steps of 1, 2, 4, 8 and 16 positions,
  // lowest shift bit first. In that order the lanes keep their order after
  // every step, so two of them never meet at one position. The first active
  // lane, rank 0, stays out, so only positions 1 to 31 are followed. Each
  // position carries the shift bits of later steps.
  function integer out_low;
    input integer step;
    begin
      out_low = 17 - (2 << step);
      if (out_low < 1)
        out_low = 1;
    end
  endfunction

  function integer in_low;
    input integer step;
    begin
      if (step == 0)
        in_low = 16;
      else
        in_low = out_low(step - 1);
    end
  endfunction

  function integer keep_base;
    input integer step;
    integer lower;
    begin
      keep_base = 0;
      for (lower = 0; lower < step; lower = lower + 1)
        keep_base = keep_base + 32 - in_low(lower);
    end
  endfunction

  function integer take_base;
    input integer step;
    integer lower;
    begin
      take_base = 0;
      for (lower = 0; lower < step; lower = lower + 1)
        take_base = take_base + 32 - (1 << lower) - out_low(lower);
    end
  endfunction

  genvar step;
  genvar position;

  // Steps 0 to 3
  // Step s takes position p + 2^s into p, or keeps p.
  generate
    for (step = 0; step < 4; step = step + 1) begin : network
      localparam integer DISTANCE = 1 << step;
      localparam integer IN_LOW   = in_low(step);
      localparam integer OUT_LOW  = out_low(step);
      localparam integer WIDTH    = 5 - step;
      localparam integer KEEP     = keep_base(step);
      localparam integer TAKE     = take_base(step);

      wire [31:IN_LOW]                          active_in;
      wire [WIDTH * (32 - IN_LOW) - 1:0]        shift_in;
      wire [31:OUT_LOW]                         active_out;
      wire [(WIDTH - 1) * (32 - OUT_LOW) - 1:0] shift_out;

      if (step == 0) begin : first
        assign active_in = follow;
        assign shift_in  = shift;
      end else begin : later
        assign active_in = network[step - 1].active_out;
        assign shift_in  = network[step - 1].shift_out;
      end

      for (position = OUT_LOW; position < 32; position = position + 1) begin : node
        localparam integer OUT_FIELD = (WIDTH - 1) * (position - OUT_LOW);

        wire             keep;
        wire             take;
        wire [WIDTH-2:0] own_rest;
        wire [WIDTH-2:0] upper_rest;

        if (position >= IN_LOW) begin : own
          wire [WIDTH-1:0] own_shift;

          assign own_shift = shift_in[WIDTH * (position - IN_LOW) +: WIDTH];
          assign keep      = active_in[position] & ~own_shift[0];
          assign own_rest  = own_shift[WIDTH-1:1];

          assign keep_select[KEEP + position - IN_LOW] = keep;
        end else begin : none_own
          assign keep     = 1'b0;
          assign own_rest = {(WIDTH - 1){1'b0}};
        end

        if (position + DISTANCE < 32) begin : from_above
          wire [WIDTH-1:0] upper_shift;

          assign upper_shift = shift_in[WIDTH * (position + DISTANCE - IN_LOW) +: WIDTH];
          assign take        = active_in[position + DISTANCE] & upper_shift[0];
          assign upper_rest  = upper_shift[WIDTH-1:1];

          assign take_select[TAKE + position - OUT_LOW] = take;
        end else begin : none_above
          assign take       = 1'b0;
          assign upper_rest = {(WIDTH - 1){1'b0}};
        end

        assign active_out[position]              = take | keep;
        assign shift_out[OUT_FIELD +: WIDTH - 1] = take ? upper_rest : own_rest;
      end
    end
  endgenerate

  // Step 4
  generate
    for (position = 1; position < 32; position = position + 1) begin : last
      localparam integer KEEP = keep_base(4);
      localparam integer TAKE = take_base(4);

      assign keep_select[KEEP + position - 1] = network[3].active_out[position] & ~network[3].shift_out[position - 1];

      if (position + 16 < 32) begin : from_above
        assign take_select[TAKE + position - 1] = network[3].active_out[position + 16] & network[3].shift_out[position + 15];
      end
    end
  endgenerate

endmodule
