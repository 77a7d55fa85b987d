// ----------------------------------------------------------------------------
// mtu_pacer.v  token bucket for the drain
// ----------------------------------------------------------------------------
module mtu_pacer (
  input  wire       trace_clk,
  input  wire       trace_reset,
  input  wire [7:0] pace_rate,
  input  wire [7:0] pace_burst,
  input  wire       word_leave,
  output wire       word_allow
);

  // --------------------------------------------------------------------------
  // Bucket in 1/256 of a word
  // --------------------------------------------------------------------------
  reg  [15:0] bucket;

  wire        pacing_off   = (pace_rate == 8'd0);
  wire [7:0]  burst_words  = (pace_burst == 8'd0) ? 8'd1 : pace_burst;
  wire [16:0] bucket_limit = {1'b0, burst_words, 8'd0};
  wire [16:0] bucket_spent = {1'b0, bucket} - {8'd0, word_leave, 8'd0};
  wire [16:0] bucket_sum   = bucket_spent + {9'd0, pace_rate};
  wire [15:0] bucket_next  = (bucket_sum > bucket_limit) ? bucket_limit[15:0] : bucket_sum[15:0];

  assign word_allow = pacing_off | (bucket[15:8] != 8'd0);

  // A bucket that is not in use is kept full, so pacing starts with a burst.
  always @(posedge trace_clk) begin
    if (trace_reset | pacing_off) begin
      bucket <= bucket_limit[15:0];
    end else begin
      bucket <= bucket_next;
    end
  end

endmodule
