// ----------------------------------------------------------------------------
// mtu_chunk_queue.v  chunk queue and registered chunk link
// ----------------------------------------------------------------------------
module mtu_chunk_queue (
  input  wire         core_clk,
  input  wire         core_reset,
  input  wire         scan_en,
  input  wire         restart_request,
  input  wire         restart_active,

  input  wire         write_valid,
  input  wire [255:0] write_data,
  input  wire [7:0]   write_bits,
  output wire         write_ready,

  output wire         chunk_valid,
  output wire [255:0] chunk_data,
  output wire [8:0]   chunk_bits,
  input  wire         chunk_ready
);

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  reg [5:0] write_pointer;
  reg [5:0] read_pointer;
  reg [6:0] queue_count;
  reg       queue_full;
  reg       queue_empty;

  reg  link_valid;
  reg  skid_valid;
  reg  fetched_valid;

  wire write = write_valid && !queue_full;

  // A read is issued only while the skid register is empty, so that the
  // link, skid and fetched stages can hold every chunk even if the link does
  // not move, and chunk_ready never reaches the macros. The skid register
  // holds a chunk only while the link and the fetched stage hold one too.
  wire issue = !queue_empty
            && !restart_active
            && !skid_valid;

  assign write_ready = !queue_full;

  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      write_pointer <= 6'd0;
    end else if (write) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      read_pointer <= 6'd0;
    end else if (issue) begin
      read_pointer <= read_pointer + 6'd1;
    end
  end

  // The full and empty flags are kept in flops, because the packer's stall
  // and the read issue start from them.
  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      queue_count <= 7'd0;
      queue_full  <= 1'b0;
      queue_empty <= 1'b1;
    end else if (write && !issue) begin
      queue_count <= queue_count + 7'd1;
      queue_full  <= queue_count == 7'd63;
      queue_empty <= 1'b0;
    end else if (issue && !write) begin
      queue_count <= queue_count - 7'd1;
      queue_full  <= 1'b0;
      queue_empty <= queue_count == 7'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Queue macros
  // --------------------------------------------------------------------------
  wire [255:0] fetched_data;

  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : g_column
      mtu_regfile_64x64 u_regfile (
        .read_clk      (core_clk),
        .read_enable   (issue),
        .read_address  (read_pointer),
        .read_data     (fetched_data[64*column +: 64]),
        .write_clk     (core_clk),
        .write_enable  (write),
        .write_address (write_pointer),
        .write_data    (write_data[64*column +: 64]),
        .write_mask    ({64{1'b1}})
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Bit counts
  // --------------------------------------------------------------------------
  reg [7:0] bit_count [0:63];
  reg [7:0] fetched_bits;

  always @(posedge core_clk) begin
    if (write) begin
      bit_count[write_pointer] <= write_bits;
    end
  end

  always @(posedge core_clk) begin
    if (issue) begin
      fetched_bits <= bit_count[read_pointer];
    end
  end

  // --------------------------------------------------------------------------
  // Link, skid and fetched stages
  // --------------------------------------------------------------------------
  reg [255:0] link_data;
  reg [8:0]   link_bits;
  reg [255:0] skid_data;
  reg [7:0]   skid_bits;

  wire link_free       = !link_valid || chunk_ready;
  wire skid_to_link    = link_free && skid_valid;
  wire fetched_to_link = link_free && !skid_valid && fetched_valid;
  wire fetched_to_skid = fetched_valid && issue && !fetched_to_link;

  wire [7:0] next_bits = skid_valid ? skid_bits : fetched_bits;

  always @(posedge core_clk) begin
    if (core_reset || restart_request || restart_active) begin
      link_valid <= 1'b0;
    end else if (link_free) begin
      link_valid <= skid_valid || fetched_valid;
    end
  end

  // chunk_ready has little of the cycle left, so it reaches the link register
  // through the enable of a clock gate, not through a select at each flop.
  wire link_clk;

  mtu_clock_gate u_link_gate (
    .clk         (core_clk),
    .enable      (link_free),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always @(posedge link_clk) begin
    link_data <= skid_valid ? skid_data : fetched_data;
    link_bits <= {next_bits == 8'd0, next_bits};
  end

  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid && !skid_to_link) || fetched_to_skid;
    end
  end

  // The skid register may load while it is empty and the fetched chunk goes
  // to the link instead, which keeps chunk_ready off its enable.
  always @(posedge core_clk) begin
    if (fetched_valid && issue) begin
      skid_data <= fetched_data;
      skid_bits <= fetched_bits;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      fetched_valid <= 1'b0;
    end else begin
      fetched_valid <= issue || (fetched_valid && !fetched_to_link && !fetched_to_skid);
    end
  end

  assign chunk_valid = link_valid;
  assign chunk_data  = link_data;
  assign chunk_bits  = link_bits;

endmodule
