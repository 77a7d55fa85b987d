// ----------------------------------------------------------------------------
// mtu_class_select.v  base and second active lane address select
// ----------------------------------------------------------------------------
module mtu_class_select (
  input  wire [31:0]   mask,
  input  wire [1535:0] address,
  output wire [47:0]   first_address,
  output wire [15:0]   second_low
);

  // Binary tree with the root at node 1 and lane i at node 32 + i. A node
  // holds the address of its first active lane, the low 16 bits of its second
  // active lane's address, and whether it has one and two active lanes. The
  // stride multiples need no more of the second address.
  wire        node_one    [1:63];
  wire        node_two    [1:63];
  wire [47:0] node_first  [1:63];
  wire [15:0] node_second [1:63];

  genvar node;

  // Lanes
  generate
    for (node = 32; node < 64; node = node + 1) begin : lane
      assign node_one[node]    = mask[node - 32];
      assign node_two[node]    = 1'b0;
      assign node_first[node]  = address[48 * (node - 32) +: 48];
      assign node_second[node] = 16'd0;
    end
  endgenerate

  // Lower and upper halves merged
  generate
    for (node = 1; node < 32; node = node + 1) begin : merge
      wire        lower_one;
      wire        lower_two;
      wire        upper_one;
      wire        upper_two;
      wire [47:0] lower_first;
      wire [15:0] lower_second;
      wire [47:0] upper_first;
      wire [15:0] upper_second;

      assign lower_one    = node_one[2 * node];
      assign lower_two    = node_two[2 * node];
      assign lower_first  = node_first[2 * node];
      assign lower_second = node_second[2 * node];
      assign upper_one    = node_one[2 * node + 1];
      assign upper_two    = node_two[2 * node + 1];
      assign upper_first  = node_first[2 * node + 1];
      assign upper_second = node_second[2 * node + 1];

      assign node_one[node]    = lower_one | upper_one;
      assign node_two[node]    = lower_two | upper_two | (lower_one & upper_one);
      assign node_first[node]  = lower_one ? lower_first : upper_first;
      assign node_second[node] = lower_two ? lower_second : (lower_one ? upper_first[15:0] : upper_second);
    end
  endgenerate

  assign first_address = node_first[1];
  assign second_low    = node_second[1];

endmodule
