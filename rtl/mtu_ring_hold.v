// ----------------------------------------------------------------------------
// mtu_ring_hold.v  held flit of a ring node
// ----------------------------------------------------------------------------
module mtu_ring_hold (
  input  wire        clk,
  input  wire        reset,

  input  wire        take_valid,
  input  wire [63:0] take_flit,

  input  wire        answer_valid,
  input  wire [1:0]  answer_status,
  input  wire [31:0] answer_data,

  input  wire        return_valid,
  input  wire [63:0] return_flit,

  input  wire        insert_accept,

  output wire        held_request,
  output wire        held_ready,
  output reg  [63:0] held_flit
);

  localparam WRITE_BIT    = 50;
  localparam RESPONSE_BIT = 49;
  localparam STATUS_LSB   = 47;

  reg held_valid;
  reg held_answered;

  // A request that arrives while another is held breaks the one-transaction
  // rule of the ring master, and it is dropped so that the held one survives.
  wire accept = take_valid & ~held_valid;

  wire answer_read = ~held_flit[WRITE_BIT] & (answer_status == 2'd0);

  assign held_request = held_valid & ~held_answered;
  assign held_ready   = held_valid & held_answered;

  // Held state
  always @(posedge clk) begin
    if (reset) begin
      held_valid    <= 1'b0;
      held_answered <= 1'b0;
    end
    else if (accept) begin
      held_valid    <= 1'b1;
      held_answered <= 1'b0;
    end
    else if (answer_valid | return_valid) begin
      held_answered <= 1'b1;
    end
    else if (insert_accept) begin
      held_valid    <= 1'b0;
    end
  end

  // Request, then response
  always @(posedge clk) begin
    if (accept) begin
      held_flit <= take_flit;
    end
    else if (return_valid) begin
      held_flit <= return_flit;
    end
    else if (answer_valid) begin
      held_flit[RESPONSE_BIT]    <= 1'b1;
      held_flit[STATUS_LSB +: 2] <= answer_status;
      if (answer_read)
        held_flit[31:0] <= answer_data;
    end
  end

endmodule
