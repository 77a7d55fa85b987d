// ----------------------------------------------------------------------------
// mtu_packer.v  record packer into 256-bit chunks
// ----------------------------------------------------------------------------
module mtu_packer (
  input  wire         core_clk,
  input  wire         core_reset,
  input  wire         scan_en,
  input  wire         restart_active,
  input  wire [15:0]  flush_cycles,

  input  wire         piece_valid,
  input  wire [255:0] piece_data,
  input  wire [8:0]   piece_bits,
  output wire         piece_take,

  output reg          closed_valid,
  output reg  [255:0] closed_data,
  output reg  [7:0]   closed_bits,
  input  wire         closed_accept
);

  // --------------------------------------------------------------------------
  // Stage control
  // --------------------------------------------------------------------------
  reg staged_valid;
  reg shifted_valid;

  wire stall      = closed_valid && !closed_accept;
  wire merge      = shifted_valid && !stall;
  wire shift_load = staged_valid && (!shifted_valid || merge);

  assign piece_take = !staged_valid || shift_load;

  // --------------------------------------------------------------------------
  // Piece register
  // --------------------------------------------------------------------------
  reg [255:0] staged_data;
  reg [8:0]   staged_bits;

  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      staged_valid <= 1'b0;
    end else if (piece_take) begin
      staged_valid <= piece_valid;
    end
  end

  always @(posedge core_clk) begin
    if (piece_take) begin
      staged_data <= piece_data;
      staged_bits <= piece_bits;
    end
  end

  // --------------------------------------------------------------------------
  // Shift to the fill position
  // --------------------------------------------------------------------------
  // fill runs ahead of the open chunk by the piece in the shifted register.
  // The shift is split: this stage moves the piece by whole 16-bit steps and
  // the merge stage by the rest. Every record and piece is an even number of
  // bits long, so fill is even and its bit 0 takes no part in the shift.
  reg [7:0]   fill;
  reg [495:0] shifted_coarse;
  reg [2:0]   shifted_offset;
  reg         shifted_full;
  reg         shifted_rest;

  wire [9:0]   fill_sum = {2'b0, fill} + {1'b0, staged_bits};
  wire [495:0] coarse   = {240'b0, staged_data} << {fill[7:4], 4'b0};

  wire flush;

  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      fill <= 8'd0;
    end else if (shift_load) begin
      fill <= fill_sum[7:0];
    end else if (flush) begin
      fill <= 8'd0;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      shifted_valid <= 1'b0;
    end else if (shift_load) begin
      shifted_valid <= 1'b1;
    end else if (merge) begin
      shifted_valid <= 1'b0;
    end
  end

  // The shifter and the merge leave no room for a load select, so the
  // shifted register and the open chunk load through clock gates.
  wire shifted_clk;

  mtu_clock_gate u_shifted_gate (
    .clk         (core_clk),
    .enable      (shift_load),
    .test_enable (scan_en),
    .gated_clk   (shifted_clk)
  );

  always @(posedge shifted_clk) begin
    shifted_coarse <= coarse;
    shifted_offset <= fill[3:1];
    shifted_full   <= fill_sum[9:8] != 2'b00;
    shifted_rest   <= fill_sum[7:0] != 8'd0;
  end

  // --------------------------------------------------------------------------
  // Merge into the open chunk
  // --------------------------------------------------------------------------
  reg [255:0] open_chunk;
  reg         open_used;
  reg [15:0]  idle_cycles;

  wire [510:0] shifted = {15'b0, shifted_coarse} << {shifted_offset, 1'b0};

  // The open chunk is not cleared after a close, so it counts only while
  // open_used is set.
  wire [255:0] merged = (open_used ? open_chunk : 256'b0) | shifted[255:0];

  reg flush_due;

  assign flush = !staged_valid
              && !shifted_valid
              && !stall
              && open_used
              && flush_due;

  wire open_clk;

  mtu_clock_gate u_open_gate (
    .clk         (core_clk),
    .enable      (merge),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always @(posedge open_clk) begin
    open_chunk <= shifted_full ? {1'b0, shifted[510:256]} : merged;
  end

  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      open_used <= 1'b0;
    end else if (merge) begin
      open_used <= !shifted_full || shifted_rest;
    end else if (flush) begin
      open_used <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Idle time
  // --------------------------------------------------------------------------
  // The flush time is compared one cycle ahead, so that the close select
  // starts from a flop.
  reg [15:0] idle_next;

  always @(*) begin
    if (merge) begin
      idle_next = 16'd1;
    end else if (idle_cycles != 16'hffff) begin
      idle_next = idle_cycles + 16'd1;
    end else begin
      idle_next = idle_cycles;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      idle_cycles <= 16'd0;
      flush_due   <= 1'b0;
    end else begin
      idle_cycles <= idle_next;
      flush_due   <= flush_cycles != 16'd0 && idle_next >= flush_cycles;
    end
  end

  // --------------------------------------------------------------------------
  // Closed chunk
  // --------------------------------------------------------------------------
  wire close_full = merge && shifted_full;

  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      closed_valid <= 1'b0;
    end else if (close_full || flush) begin
      closed_valid <= 1'b1;
    end else if (closed_accept) begin
      closed_valid <= 1'b0;
    end
  end

  // A full chunk is counted as 0 bits, which the queue reads as 256.
  always @(posedge core_clk) begin
    if (close_full) begin
      closed_data <= merged;
      closed_bits <= 8'd0;
    end else if (flush) begin
      closed_data <= open_chunk;
      closed_bits <= fill;
    end
  end

endmodule
