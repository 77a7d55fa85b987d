// ----------------------------------------------------------------------------
// mtu_class_scan.v  address step from the previous active lane
// ----------------------------------------------------------------------------
module mtu_class_scan (
  input  wire [15:0]  lane_active,
  input  wire [15:0]  pair_select,
  input  wire [16:0]  group_any,
  input  wire [335:0] lane_low,
  input  wire [20:0]  carry_in,
  output wire [335:0] difference,
  output wire [20:0]  carry_out
);

  // Sklansky prefix of the last active slot up to each slot, with the carry
  // standing for any slot that has no active slot below it in this pass. The
  // carry is the last active lane of the pass before. Level 0 settles each
  // pair and brings in the carry, and at level l a slot in the upper half of
  // a block of 2^(l+1) slots takes the lower half's result when its own part
  // of the block has no active slot. Each slot holds the low 21 address bits,
  // which the stride and order tests need. The selects come from registers,
  // since the muxes and the subtractor behind them fill the cycle.
  function integer needed;
    input integer level;
    input integer slot;
    begin
      needed = ((((slot >> level) & 1) == 1) && ((slot % (1 << level)) != 0)) ? 1 : 0;
    end
  endfunction

  function integer group_index;
    input integer level;
    input integer slot;
    integer lower_level;
    integer lower_slot;
    begin
      group_index = 0;
      for (lower_level = 1; lower_level < 4; lower_level = lower_level + 1)
        for (lower_slot = 0; lower_slot < 16; lower_slot = lower_slot + 1)
          if ((lower_level < level || (lower_level == level && lower_slot < slot)) && needed(lower_level, lower_slot) != 0)
            group_index = group_index + 1;
    end
  endfunction

  genvar level;
  genvar slot;

  // Level 0
  wire [335:0] pair_last;

  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : pair
      wire [20:0] own;

      assign own = lane_low[21*slot +: 21];

      if ((slot & 1) == 1) begin : upper
        assign pair_last[21*slot +: 21] = ({21{lane_active[slot]}} & own) |
                                          ({21{pair_select[slot - 1]}} & lane_low[21*(slot - 1) +: 21]) |
                                          ({21{pair_select[slot]}} & carry_in);
      end else begin : lower
        assign pair_last[21*slot +: 21] = lane_active[slot] ? own : carry_in;
      end
    end
  endgenerate

  // Levels 1 to 3
  generate
    for (level = 1; level < 4; level = level + 1) begin : prefix
      wire [335:0] last_in;
      wire [335:0] last_out;

      if (level == 1) begin : first
        assign last_in = pair_last;
      end else begin : later
        assign last_in = prefix[level - 1].last_out;
      end

      for (slot = 0; slot < 16; slot = slot + 1) begin : step
        localparam integer LOWER = (((slot >> (level + 1)) << (level + 1)) + (1 << level)) - 1;

        if (((slot >> level) & 1) == 1) begin : merge
          wire own;

          if ((slot % (1 << level)) == 0) begin : single
            assign own = lane_active[slot];
          end else begin : group
            assign own = group_any[group_index(level, slot)];
          end

          assign last_out[21*slot +: 21] = own ? last_in[21*slot +: 21] : last_in[21*LOWER +: 21];
        end else begin : keep
          assign last_out[21*slot +: 21] = last_in[21*slot +: 21];
        end
      end
    end
  endgenerate

  // Step from the previous active slot
  // The first active lane of an instruction, the only one that can meet a
  // stale carry, is not tested.
  wire [335:0] last_up_to;

  assign last_up_to = prefix[3].last_out;

  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : subtract
      wire [20:0] previous;

      if (slot == 0) begin : bottom
        assign previous = carry_in;
      end else begin : above
        assign previous = last_up_to[21*(slot - 1) +: 21];
      end

      assign difference[21*slot +: 21] = lane_low[21*slot +: 21] - previous;
    end
  endgenerate

  assign carry_out = last_up_to[335:315];

endmodule
