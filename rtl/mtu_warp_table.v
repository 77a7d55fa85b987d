// ----------------------------------------------------------------------------
// mtu_warp_table.v  per-warp base and stride table
// ----------------------------------------------------------------------------
module mtu_warp_table (
  input  wire        core_clk,
  input  wire        core_reset,
  input  wire        clear,

  input  wire        read_enable,
  input  wire [8:0]  read_warp,
  output wire [47:0] read_base,
  output wire [15:0] read_stride,
  output wire        read_valid,

  input  wire        write_enable,
  input  wire [8:0]  write_warp,
  input  wire [47:0] write_base,
  input  wire [15:0] write_stride
);

  // --------------------------------------------------------------------------
  // Table macros
  // --------------------------------------------------------------------------
  wire [63:0] bank_data [0:3];

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      mtu_regfile_128x64 u_regfile (
        .read_clk      (core_clk),
        .read_enable   (read_enable && read_warp[1:0] == bank),
        .read_address  (read_warp[8:2]),
        .read_data     (bank_data[bank]),
        .write_clk     (core_clk),
        .write_enable  (write_enable && write_warp[1:0] == bank),
        .write_address (write_warp[8:2]),
        .write_data    ({write_base, write_stride}),
        .write_mask    ({64{1'b1}})
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Bank select
  // --------------------------------------------------------------------------
  reg [1:0] read_bank;

  always @(posedge core_clk) begin
    if (read_enable) begin
      read_bank <= read_warp[1:0];
    end
  end

  assign read_base   = bank_data[read_bank][63:16];
  assign read_stride = bank_data[read_bank][15:0];

  // --------------------------------------------------------------------------
  // Valid bits
  // --------------------------------------------------------------------------
  // A 512:1 select does not fit behind the warp compare, so the read edge
  // takes the group of eight that holds the warp and the next cycle picks
  // the bit.
  reg [511:0] warp_valid;
  reg [7:0]   valid_group;
  reg [2:0]   valid_offset;

  always @(posedge core_clk) begin
    if (core_reset || clear) begin
      warp_valid <= 512'b0;
    end else if (write_enable) begin
      warp_valid[write_warp] <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset) begin
      valid_group <= 8'b0;
    end else if (read_enable) begin
      valid_group <= warp_valid[8*read_warp[8:3] +: 8];
    end
  end

  always @(posedge core_clk) begin
    if (read_enable) begin
      valid_offset <= read_warp[2:0];
    end
  end

  assign read_valid = valid_group[valid_offset];

endmodule
