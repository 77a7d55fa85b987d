// ----------------------------------------------------------------------------
// mtu_root.v  root node, funnel and drain word assembly
// ----------------------------------------------------------------------------
module mtu_root (
  input  wire         core_clk,
  input  wire         core_reset,
  input  wire         scan_en,
  input  wire         restart,
  input  wire [15:0]  flush_cycles,

  input  wire         leaf_a_valid,
  input  wire [255:0] leaf_a_data,
  input  wire [8:0]   leaf_a_bits,
  input  wire         leaf_a_source,
  output reg          leaf_a_grant,

  input  wire         leaf_b_valid,
  input  wire [255:0] leaf_b_data,
  input  wire [8:0]   leaf_b_bits,
  input  wire         leaf_b_source,
  output reg          leaf_b_grant,

  output wire         word_valid,
  output wire [255:0] word_data,
  input  wire         word_ready
);

  localparam [9:0] PAYLOAD_BITS = 10'd246;
  localparam [9:0] TWO_PAYLOADS = 10'd492;
  localparam [8:0] TAG_BITS     = 9'd11;

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------
  // Each tagged chunk is {data, bits, slice}, and slice is {source, leaf}.
  // The grants are flops, so the input stage has a spare entry for the chunk
  // that arrives while the entry ahead of it waits.
  reg          entry_valid;
  reg  [266:0] entry_chunk;
  reg          spare_valid;
  reg  [266:0] spare_chunk;
  reg          last_grant_b;
  wire         entry_clk;
  wire         spare_clk;
  wire         align_load;

  wire         push_a = leaf_a_grant & leaf_a_valid;
  wire         push_b = leaf_b_grant & leaf_b_valid;
  wire         push   = push_a | push_b;
  wire [266:0] push_chunk = leaf_b_grant ? {leaf_b_data, leaf_b_bits, leaf_b_source, 1'b1}
                                         : {leaf_a_data, leaf_a_bits, leaf_a_source, 1'b0};

  wire         entry_load       = ~entry_valid | align_load;
  wire         entry_valid_next = entry_load ? (spare_valid | push) : 1'b1;
  wire         spare_valid_next = entry_valid & ~align_load & (spare_valid | push);

  // round robin for the next cycle
  wire         last_grant_b_next = push ? push_b : last_grant_b;
  wire         choose_b = leaf_b_valid & (~leaf_a_valid | ~last_grant_b_next);
  wire         choose_a = leaf_a_valid & ~choose_b;

  always @(posedge core_clk) begin
    if (core_reset | restart) begin
      entry_valid  <= 1'b0;
      spare_valid  <= 1'b0;
      leaf_a_grant <= 1'b0;
      leaf_b_grant <= 1'b0;
      last_grant_b <= 1'b0;
    end else begin
      entry_valid  <= entry_valid_next;
      spare_valid  <= spare_valid_next;
      leaf_a_grant <= ~spare_valid_next & choose_a;
      leaf_b_grant <= ~spare_valid_next & choose_b;
      last_grant_b <= last_grant_b_next;
    end
  end

  mtu_clock_gate u_entry_gate (
    .clk         (core_clk),
    .enable      (entry_load & (spare_valid | push)),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  mtu_clock_gate u_spare_gate (
    .clk         (core_clk),
    .enable      (entry_valid & ~align_load & push),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always @(posedge entry_clk) begin
    entry_chunk <= spare_valid ? spare_chunk : push_chunk;
  end

  always @(posedge spare_clk) begin
    spare_chunk <= push_chunk;
  end

  // --------------------------------------------------------------------------
  // Align stage
  // --------------------------------------------------------------------------
  // A chunk is accepted only when the funnel then holds at most 245 bits, so
  // its tag lands at the stream offset modulo 246. The offset is known a cycle
  // ahead, and the funnel shifter runs here, one stage before the funnel, by
  // whole steps of 16 bits. The last 0 to 15 bits of the shift follow at the
  // funnel's input, beside the insert mask, so that each stage holds half of
  // the shifter. The chunk is at most 267 bits and the coarse shift at most
  // 240, so no bit of it is lost between the two steps.
  reg          aligned_valid;
  reg  [511:0] aligned_chunk;
  reg  [7:0]   aligned_offset;
  reg  [8:0]   aligned_length;
  reg  [7:0]   stream_offset;
  wire         aligned_clk;
  wire         accept;
  wire         write_close;

  wire [8:0]   entry_length = entry_chunk[10:2] + TAG_BITS;
  wire [9:0]   offset_sum   = {2'b00, stream_offset} + {1'b0, entry_length};
  wire [7:0]   offset_less_one = offset_sum[7:0] - PAYLOAD_BITS[7:0];
  wire [7:0]   offset_less_two = offset_sum[7:0] - TWO_PAYLOADS[7:0];
  wire [7:0]   offset_wrapped  = (offset_sum >= TWO_PAYLOADS) ? offset_less_two
                               : (offset_sum >= PAYLOAD_BITS) ? offset_less_one
                               : offset_sum[7:0];
  wire [511:0] shifted_chunk = {245'd0, entry_chunk} << {stream_offset[7:4], 4'd0};

  assign align_load = entry_valid & (aligned_valid ? accept : ~write_close);

  always @(posedge core_clk) begin
    if (core_reset | restart) begin
      aligned_valid <= 1'b0;
      stream_offset <= 8'd0;
    end else begin
      if (align_load) begin
        aligned_valid <= 1'b1;
      end else if (accept) begin
        aligned_valid <= 1'b0;
      end
      if (write_close) begin
        stream_offset <= 8'd0;
      end else if (align_load) begin
        stream_offset <= offset_wrapped;
      end
    end
  end

  mtu_clock_gate u_aligned_gate (
    .clk         (core_clk),
    .enable      (align_load),
    .test_enable (scan_en),
    .gated_clk   (aligned_clk)
  );

  always @(posedge aligned_clk) begin
    aligned_chunk  <= shifted_chunk;
    aligned_offset <= stream_offset;
    aligned_length <= entry_length;
  end

  // --------------------------------------------------------------------------
  // Funnel
  // --------------------------------------------------------------------------
  reg  [511:0] funnel_data;
  reg  [9:0]   funnel_count;
  reg          funnel_low;
  reg          funnel_fits;
  reg          funnel_nonempty;
  reg          tag_in_word;
  reg  [7:0]   first_tag;
  reg          restart_pending;
  reg  [15:0]  idle_cycles;
  reg          flush_due;

  wire         close_due   = flush_due & funnel_nonempty & funnel_low & ~aligned_valid;
  wire         write_word  = ~funnel_low & word_ready;
  wire         write_any   = write_word | write_close;

  assign write_close = close_due & word_ready;
  assign accept      = aligned_valid & (funnel_low | (funnel_fits & word_ready));

  // count and fill flags
  wire [9:0]   count_less_word = funnel_count - PAYLOAD_BITS;
  wire [9:0]   count_kept = write_word  ? count_less_word
                          : write_close ? 10'd0
                          : funnel_count;
  wire [9:0]   count_next = count_kept + (accept ? {1'b0, aligned_length} : 10'd0);

  // data: shift out a written word, then insert from the chunk's offset up
  wire [511:0] funnel_kept = write_word ? {246'd0, funnel_data[511:246]} : funnel_data;
  wire [511:0] insert_mask;
  wire [245:0] payload_mask;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 512; bit_index = bit_index + 1) begin : insert_bit
      if (bit_index < 246) begin : low
        assign insert_mask[bit_index] = accept & (aligned_offset <= bit_index);
      end else begin : high
        assign insert_mask[bit_index] = accept;
      end
    end
    for (bit_index = 0; bit_index < 246; bit_index = bit_index + 1) begin : payload_bit
      assign payload_mask[bit_index] = (funnel_count > bit_index);
    end
  endgenerate

  wire [511:0] aligned_data = aligned_chunk << aligned_offset[3:0];
  wire [511:0] funnel_next  = (insert_mask & aligned_data) | (~insert_mask & funnel_kept);

  always @(posedge core_clk) begin
    funnel_data <= funnel_next;
  end

  always @(posedge core_clk) begin
    if (core_reset | restart) begin
      funnel_count    <= 10'd0;
      funnel_low      <= 1'b1;
      funnel_fits     <= 1'b1;
      funnel_nonempty <= 1'b0;
    end else begin
      funnel_count    <= count_next;
      funnel_low      <= (count_next < PAYLOAD_BITS);
      funnel_fits     <= (count_next < TWO_PAYLOADS);
      funnel_nonempty <= (count_next != 10'd0);
    end
  end

  // first tag of the open word
  always @(posedge core_clk) begin
    if (core_reset | restart) begin
      tag_in_word <= 1'b0;
    end else if (write_any) begin
      tag_in_word <= accept;
    end else if (accept) begin
      tag_in_word <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (accept & (write_any | ~tag_in_word)) begin
      first_tag <= aligned_offset;
    end
  end

  // restart flag for the first word
  always @(posedge core_clk) begin
    if (core_reset | restart) begin
      restart_pending <= 1'b1;
    end else if (write_any) begin
      restart_pending <= 1'b0;
    end
  end

  // flush timer
  wire idle_clear = accept | write_close | ~funnel_nonempty;

  always @(posedge core_clk) begin
    if (core_reset | restart) begin
      idle_cycles <= 16'd0;
      flush_due   <= 1'b0;
    end else begin
      if (idle_clear) begin
        idle_cycles <= 16'd0;
      end else if (idle_cycles != 16'hFFFF) begin
        idle_cycles <= idle_cycles + 16'd1;
      end
      flush_due <= ~idle_clear & (flush_cycles != 16'd0) & (idle_cycles >= flush_cycles);
    end
  end

  // --------------------------------------------------------------------------
  // Word to the drain buffer
  // --------------------------------------------------------------------------
  assign word_valid         = ~funnel_low | close_due;
  assign word_data[0]       = restart_pending;
  assign word_data[1]       = close_due;
  assign word_data[9:2]     = tag_in_word ? first_tag : 8'd246;
  assign word_data[255:10]  = funnel_data[245:0] & payload_mask;

endmodule
