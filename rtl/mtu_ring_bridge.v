// ----------------------------------------------------------------------------
// mtu_ring_bridge.v  four-phase register access into a domain
// ----------------------------------------------------------------------------
module mtu_ring_bridge #(
  parameter WRITE_WIDTH = 16
) (
  input  wire                   ring_clk,
  input  wire                   ring_reset,
  input  wire                   access_pending,
  input  wire [7:0]             request_index,
  input  wire                   request_write,
  input  wire [WRITE_WIDTH-1:0] request_data,
  output wire                   answer_valid,
  output wire [1:0]             answer_status,
  output wire [31:0]            answer_data,

  input  wire                   target_clk,
  input  wire                   target_reset,
  output wire                   access_valid,
  output wire [7:0]             access_index,
  output wire                   access_write,
  output wire [WRITE_WIDTH-1:0] access_data,
  input  wire [31:0]            access_read_data,
  input  wire                   access_error
);

  localparam [1:0] STATUS_IN_RESET = 2'd1;

  reg        request;
  reg        acknowledge;
  reg [31:0] response_data;
  reg        response_error;

  wire acknowledge_synced;
  wire target_reset_synced;
  wire request_synced;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  mtu_sync2 u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  mtu_sync2 u_target_reset_sync (
    .clk (ring_clk),
    .d   (target_reset),
    .q   (target_reset_synced)
  );

  // A new request waits for the acknowledge of the last one to fall. A request
  // withdrawn by a reset before its acknowledge can still raise one, which
  // ends within four target cycles. The core and trace clocks run at least
  // five times faster than the ring clock, so that acknowledge has fallen
  // before the next ring edge samples it.
  wire start = access_pending & ~request & ~acknowledge_synced & ~target_reset_synced;

  wire reset_answer       = access_pending & target_reset_synced;
  wire acknowledge_answer = request & acknowledge_synced & ~target_reset_synced;

  always @(posedge ring_clk) begin
    if (ring_reset)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (acknowledge_synced | target_reset_synced)
      request <= 1'b0;
  end

  assign answer_valid  = reset_answer | acknowledge_answer;
  assign answer_status = target_reset_synced ? STATUS_IN_RESET : {response_error, 1'b0};
  assign answer_data   = response_data;

  // Held fields of the request
  assign access_index = request_index;
  assign access_write = request_write;
  assign access_data  = request_data;

  // ==========================================================================
  // Target side
  // ==========================================================================

  mtu_sync2 u_request_sync (
    .clk (target_clk),
    .d   (request),
    .q   (request_synced)
  );

  // The access is made once for each request, in the first target cycle
  // outside reset that sees the synchronized request. The acknowledge is set
  // by the access and cleared only when the synchronized request falls, not
  // by the target reset, so an access made before a short target reset is
  // answered with the value that it read and is not made again.
  assign access_valid = request_synced & ~acknowledge & ~target_reset;

  always @(posedge target_clk) begin
    if (~request_synced)
      acknowledge <= 1'b0;
    else if (access_valid)
      acknowledge <= 1'b1;
  end

  // Result of the access, held from the access until the next request, so
  // that it is stable whenever the ring side can take it
  always @(posedge target_clk) begin
    if (access_valid) begin
      response_data  <= access_read_data;
      response_error <= access_error;
    end
  end

endmodule
