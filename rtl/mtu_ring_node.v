// ----------------------------------------------------------------------------
// mtu_ring_node.v  ring node transport, take and insert
// ----------------------------------------------------------------------------
module mtu_ring_node #(
  parameter HOP_LSB    = 40,
  parameter HOP_WIDTH  = 3,
  parameter TAKE_COUNT = 1
) (
  input  wire        clk,
  input  wire        reset,

  input  wire        in_valid,
  input  wire [63:0] in_data,
  output reg         out_valid,
  output reg  [63:0] out_data,

  output wire        take_valid,
  output reg  [63:0] take_flit,

  input  wire        insert_valid,
  input  wire [63:0] insert_flit,
  output wire        insert_accept
);

  localparam                 RESPONSE_BIT = 49;
  localparam [HOP_WIDTH-1:0] TAKE_HOP     = TAKE_COUNT;

  // Incoming flit
  wire                 in_request = in_valid & ~in_data[RESPONSE_BIT];
  wire [HOP_WIDTH-1:0] in_hop     = in_data[HOP_LSB +: HOP_WIDTH];

  assign take_valid = in_request & (in_hop == TAKE_HOP);

  wire forward = in_valid & ~take_valid;

  reg [63:0] forward_flit;

  always @* begin
    forward_flit = in_data;
    if (in_request)
      forward_flit[HOP_LSB +: HOP_WIDTH] = in_hop - 1'b1;
  end

  // A taken request keeps a hop count of zero in its response
  always @* begin
    take_flit = in_data;
    take_flit[HOP_LSB +: HOP_WIDTH] = {HOP_WIDTH{1'b0}};
  end

  // Response into the next idle slot
  assign insert_accept = insert_valid & ~forward;

  always @(posedge clk) begin
    if (reset)
      out_valid <= 1'b0;
    else
      out_valid <= forward | insert_accept;
  end

  always @(posedge clk) begin
    if (forward)
      out_data <= forward_flit;
    else if (insert_accept)
      out_data <= insert_flit;
  end

endmodule
