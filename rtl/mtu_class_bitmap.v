// ----------------------------------------------------------------------------
// mtu_class_bitmap.v  bitmap of the compacted offsets
// ----------------------------------------------------------------------------
module mtu_class_bitmap (
  input  wire [278:0] offset_low,
  input  wire [1:0]   size_code,
  output wire [63:1]  bitmap
);

  // Bit o(k) / z for k from 1 to 31. Bit 0, which the first lane sets, is
  // left to the caller. Positions at and above n hold offset 0 and so set
  // only bit 0.
  wire [30:0] column [1:63];

  genvar position;
  genvar column_index;

  generate
    for (position = 1; position < 32; position = position + 1) begin : decode
      wire [8:0] low;
      wire [5:0] index;

      assign low    = offset_low[9 * (position - 1) +: 9];
      assign index  = (size_code == 2'd0) ? low[5:0] :
                      (size_code == 2'd1) ? low[6:1] :
                      (size_code == 2'd2) ? low[7:2] :
                                            low[8:3];

      for (column_index = 1; column_index < 64; column_index = column_index + 1) begin : spread
        localparam [5:0] COLUMN = column_index;

        assign column[column_index][position - 1] = index == COLUMN;
      end
    end

    for (column_index = 1; column_index < 64; column_index = column_index + 1) begin : merge
      assign bitmap[column_index] = |column[column_index];
    end
  endgenerate

endmodule
