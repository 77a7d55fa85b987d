// ----------------------------------------------------------------------------
// mtu_class_group.v  active lane groups for the previous-lane scan
// ----------------------------------------------------------------------------
module mtu_class_group (
  input  wire [15:0] lane_active,
  output wire [15:0] pair_select,
  output wire [16:0] group_any
);

  // Selects of mtu_class_scan, made a cycle ahead. For each odd slot j,
  // pair_select bit j-1 is set when slot j-1 alone of the pair is active and
  // bit j when neither is. group_any tells whether any slot is active from
  // the start of an aligned block of 2^l slots up to slot j, for levels 1 to
  // 3. A group of one slot is left to the lane's own bit.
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

  generate
    for (slot = 1; slot < 16; slot = slot + 2) begin : pair
      assign pair_select[slot - 1] = ~lane_active[slot] & lane_active[slot - 1];
      assign pair_select[slot]     = ~lane_active[slot] & ~lane_active[slot - 1];
    end

    for (level = 1; level < 4; level = level + 1) begin : block
      for (slot = 0; slot < 16; slot = slot + 1) begin : reach
        localparam integer START = (slot >> level) << level;

        if (needed(level, slot) != 0) begin : group
          assign group_any[group_index(level, slot)] = |lane_active[slot:START];
        end
      end
    end
  endgenerate

endmodule
