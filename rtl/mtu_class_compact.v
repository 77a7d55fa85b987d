// ----------------------------------------------------------------------------
// mtu_class_compact.v  offset compaction network to rank order
// ----------------------------------------------------------------------------
module mtu_class_compact (
  input  wire [767:0]  slot_offset,
  input  wire [89:0]   take_select,
  input  wire [105:0]  keep_select,
  output wire [1487:0] compact_offset
);

  // Slot j enters at position 16 + j. Positions 1 to 31 after the last step,
  // position p at bits 48(p-1)+47:48(p-1). An empty position holds zero, so
  // the positions that no lane of this pass reaches end at zero.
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

  generate
    for (step = 0; step < 5; step = step + 1) begin : network
      localparam integer DISTANCE = 1 << step;
      localparam integer IN_LOW   = in_low(step);
      localparam integer OUT_LOW  = out_low(step);
      localparam integer KEEP     = keep_base(step);
      localparam integer TAKE     = take_base(step);

      wire [48 * (32 - IN_LOW) - 1:0]  data_in;
      wire [48 * (32 - OUT_LOW) - 1:0] data_out;

      if (step == 0) begin : first
        assign data_in = slot_offset;
      end else begin : later
        assign data_in = network[step - 1].data_out;
      end

      for (position = OUT_LOW; position < 32; position = position + 1) begin : node
        wire [47:0] kept;
        wire [47:0] taken;

        if (position >= IN_LOW) begin : own
          assign kept = {48{keep_select[KEEP + position - IN_LOW]}} & data_in[48 * (position - IN_LOW) +: 48];
        end else begin : none_own
          assign kept = 48'd0;
        end

        if (position + DISTANCE < 32) begin : from_above
          assign taken = {48{take_select[TAKE + position - OUT_LOW]}} & data_in[48 * (position + DISTANCE - IN_LOW) +: 48];
        end else begin : none_above
          assign taken = 48'd0;
        end

        assign data_out[48 * (position - OUT_LOW) +: 48] = taken | kept;
      end
    end
  endgenerate

  assign compact_offset = network[4].data_out;

endmodule
