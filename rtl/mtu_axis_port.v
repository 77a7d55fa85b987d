// ----------------------------------------------------------------------------
// mtu_axis_port.v  AXI4-Stream trace port with skid register
// ----------------------------------------------------------------------------
module mtu_axis_port (
  input  wire         trace_clk,
  input  wire         trace_rst_n,
  input  wire         trace_reset,
  input  wire         scan_en,
  input  wire [15:0]  packet_words,

  input  wire         word_valid,
  input  wire [255:0] word_data,
  output reg          word_ready,

  output reg  [255:0] trace_tdata,
  output reg          trace_tvalid,
  output reg          trace_tlast,
  input  wire         trace_tready,
  output reg          count_word_sent
);

  // --------------------------------------------------------------------------
  // Packet end
  // --------------------------------------------------------------------------
  reg  [15:0]  packet_position;

  wire         push        = word_valid & word_ready;
  wire [16:0]  packet_count = {1'b0, packet_position} + 17'd1;
  wire         packet_end  = (packet_words != 16'd0) & (packet_count >= {1'b0, packet_words});
  wire         push_last   = word_data[1] | packet_end;

  // --------------------------------------------------------------------------
  // Output and skid registers
  // --------------------------------------------------------------------------
  // These flops take trace_rst_n without a synchronizer, because it is the
  // stream's ARESETn and trace_tvalid must fall at the first edge of reset.
  // The read side takes the synchronized reset two cycles later, so the port
  // stays closed until it has seen that reset. Otherwise a word from before
  // a short reset would follow it without the restart flag.
  reg          skid_valid;
  reg  [255:0] skid_data;
  reg          skid_last;
  reg          stream_open;
  wire         skid_clk;
  wire         output_clk;

  wire         output_load     = ~trace_tvalid | trace_tready;
  wire         skid_valid_next = ~output_load & (skid_valid | push);

  always @(posedge trace_clk) begin
    if (!trace_rst_n) begin
      trace_tvalid    <= 1'b0;
      skid_valid      <= 1'b0;
      word_ready      <= 1'b0;
      stream_open     <= 1'b0;
      packet_position <= 16'd0;
      count_word_sent <= 1'b0;
    end else begin
      if (trace_reset) begin
        stream_open <= 1'b1;
      end
      if (output_load) begin
        trace_tvalid <= skid_valid | push;
      end
      skid_valid      <= skid_valid_next;
      word_ready      <= stream_open & ~skid_valid_next;
      count_word_sent <= trace_tvalid & trace_tready;
      if (push) begin
        packet_position <= push_last ? 16'd0 : packet_count[15:0];
      end
    end
  end

  // skid register
  mtu_clock_gate u_skid_gate (
    .clk         (trace_clk),
    .enable      (~output_load & push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= word_data;
    skid_last <= push_last;
  end

  // output register
  mtu_clock_gate u_output_gate (
    .clk         (trace_clk),
    .enable      (output_load & (skid_valid | push)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    trace_tdata <= skid_valid ? skid_data : word_data;
    trace_tlast <= skid_valid ? skid_last : push_last;
  end

endmodule
