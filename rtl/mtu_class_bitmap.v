// ----------------------------------------------------------------------------
// mtu_class_bitmap.v  bitmap bits of the lane offsets
// ----------------------------------------------------------------------------
module mtu_class_bitmap (
  input  wire [143:0] offset_low,
  input  wire [15:0]  follow,
  input  wire [3:0]   size,
  output wire [63:1]  bitmap
);

  // Bit o / z for each lane after the first active one. Bit 0, which the
  // first lane sets, is left to the caller. The bits mean something only
  // where the window and order tests pass.
  wire [15:0] column [1:63];

  genvar slot;
  genvar column_index;

  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : decode
      wire [8:0] low;
      wire [5:0] index;

      assign low   = offset_low[9 * slot +: 9];

      // One-hot size, bit c for z = 2^c
      assign index = ({6{size[0]}} & low[5:0]) |
                     ({6{size[1]}} & low[6:1]) |
                     ({6{size[2]}} & low[7:2]) |
                     ({6{size[3]}} & low[8:3]);

      for (column_index = 1; column_index < 64; column_index = column_index + 1) begin : spread
        localparam [5:0] COLUMN = column_index;

        assign column[column_index][slot] = follow[slot] & (index == COLUMN);
      end
    end

    for (column_index = 1; column_index < 64; column_index = column_index + 1) begin : merge
      assign bitmap[column_index] = |column[column_index];
    end
  endgenerate

endmodule
