// ----------------------------------------------------------------------------
// mtu_class_compact.v  offset compaction network to rank order
// ----------------------------------------------------------------------------
module mtu_class_compact (
  input  wire [1487:0] lane_offset,
  input  wire [123:0]  take_select,
  input  wire [154:0]  keep_select,
  output wire [1487:0] compact_offset
);

  // Positions 1 to 31 after each step, position p at bits 48(p-1)+47:48(p-1).
  // An empty position holds zero, so positions n to 31 end at zero.
  genvar step;
  genvar position;

  generate
    for (step = 0; step < 5; step = step + 1) begin : network
      localparam integer DISTANCE  = 1 << step;
      localparam integer TAKE_BASE = 31 * step - DISTANCE + 1;

      wire [1487:0] data_in;
      wire [1487:0] data_out;

      if (step == 0) begin : first
        assign data_in = lane_offset;
      end else begin : later
        assign data_in = network[step - 1].data_out;
      end

      for (position = 1; position < 32; position = position + 1) begin : node
        wire [47:0] kept;

        assign kept = {48{keep_select[31 * step + position - 1]}} & data_in[48 * (position - 1) +: 48];

        if (position + DISTANCE < 32) begin : from_above
          wire [47:0] taken;

          assign taken = {48{take_select[TAKE_BASE + position - 1]}} & data_in[48 * (position + DISTANCE - 1) +: 48];

          assign data_out[48 * (position - 1) +: 48] = taken | kept;
        end else begin : stay
          assign data_out[48 * (position - 1) +: 48] = kept;
        end
      end
    end
  endgenerate

  assign compact_offset = network[4].data_out;

endmodule
