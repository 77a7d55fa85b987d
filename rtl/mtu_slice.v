// ----------------------------------------------------------------------------
// mtu_slice.v  trace slice partition
// ----------------------------------------------------------------------------
module mtu_slice (
  input  wire           core_clk,
  input  wire           ring_clk,
  input  wire           core_rst_n,
  input  wire           ring_rst_n,

  input  wire           obs_valid,
  input  wire [31:0]    obs_mask,
  input  wire [8:0]     obs_warp,
  input  wire [3:0]     obs_op,
  input  wire [1535:0]  obs_addr,

  output wire           chunk_valid,
  output wire [255:0]   chunk_data,
  output wire [8:0]     chunk_bits,
  input  wire           chunk_ready,
  input  wire           chunk_restart,

  input  wire           ring_in_valid,
  input  wire [63:0]    ring_in_data,
  output wire           ring_out_valid,
  output wire [63:0]    ring_out_data,

  input  wire           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [19:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [19:0]    scan_out
);

  // Scan chains are stitched in the layout flow.
  assign scan_out = 20'b0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  wire core_reset;
  wire ring_reset;

  mtu_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  mtu_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  // --------------------------------------------------------------------------
  // Restart
  // --------------------------------------------------------------------------
  // The restart pin has little of the cycle left, so only admission and the
  // link register take it directly. Everything else is emptied one cycle
  // later from this register.
  reg restart_active;

  always @(posedge core_clk) begin
    if (core_reset) begin
      restart_active <= 1'b0;
    end else begin
      restart_active <= chunk_restart;
    end
  end

  // --------------------------------------------------------------------------
  // Ring node and registers
  // --------------------------------------------------------------------------
  wire        enable;
  wire [15:0] flush_cycles;
  wire        count_seen;
  wire        count_intake_drop;
  wire        count_admitted;
  wire        count_drop;

  mtu_slice_control u_slice_control (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .enable         (enable),
    .flush_cycles   (flush_cycles),
    .count_seen        (count_seen),
    .count_intake_drop (count_intake_drop),
    .count_admitted    (count_admitted),
    .count_drop        (count_drop)
  );

  // --------------------------------------------------------------------------
  // Intake and classifier
  // --------------------------------------------------------------------------
  wire          intake_valid;
  wire [31:0]   intake_mask;
  wire [8:0]    intake_warp;
  wire [3:0]    intake_op;
  wire [1535:0] intake_addr;

  mtu_intake u_intake (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .enable            (enable),
    .obs_valid         (obs_valid),
    .obs_mask          (obs_mask),
    .obs_warp          (obs_warp),
    .obs_op            (obs_op),
    .obs_addr          (obs_addr),
    .intake_valid      (intake_valid),
    .intake_mask       (intake_mask),
    .intake_warp       (intake_warp),
    .intake_op         (intake_op),
    .intake_addr       (intake_addr),
    .count_seen        (count_seen),
    .count_intake_drop (count_intake_drop)
  );

  wire          class_valid;
  wire [8:0]    class_warp;
  wire [3:0]    class_op;
  wire [31:0]   class_mask;
  wire [1:0]    class_form;
  wire [47:0]   class_base;
  wire [15:0]   class_stride;
  wire          class_multi;
  wire [63:0]   class_bitmap;
  wire [1487:0] class_offsets;
  wire [5:0]    class_count;

  mtu_classifier u_classifier (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .intake_valid  (intake_valid),
    .intake_mask   (intake_mask),
    .intake_warp   (intake_warp),
    .intake_op     (intake_op),
    .intake_addr   (intake_addr),
    .class_valid   (class_valid),
    .class_warp    (class_warp),
    .class_op      (class_op),
    .class_mask    (class_mask),
    .class_form    (class_form),
    .class_base    (class_base),
    .class_stride  (class_stride),
    .class_multi   (class_multi),
    .class_bitmap  (class_bitmap),
    .class_offsets (class_offsets),
    .class_count   (class_count)
  );

  // --------------------------------------------------------------------------
  // Delta coder
  // --------------------------------------------------------------------------
  wire          entry_release;
  wire          raw_release;
  wire          record_valid;
  wire          record_raw;
  wire [10:0]   record_length;
  wire [161:0]  record_data;
  wire [1585:0] raw_record_data;

  mtu_delta_coder u_delta_coder (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .restart_request (chunk_restart),
    .restart_active  (restart_active),
    .class_valid     (class_valid),
    .class_warp      (class_warp),
    .class_op        (class_op),
    .class_mask      (class_mask),
    .class_form      (class_form),
    .class_base      (class_base),
    .class_stride    (class_stride),
    .class_multi     (class_multi),
    .class_bitmap    (class_bitmap),
    .class_offsets   (class_offsets),
    .class_count     (class_count),
    .entry_release   (entry_release),
    .raw_release     (raw_release),
    .count_admitted  (count_admitted),
    .count_drop      (count_drop),
    .record_valid    (record_valid),
    .record_raw      (record_raw),
    .record_length   (record_length),
    .record_data     (record_data),
    .raw_record_data (raw_record_data)
  );

  // --------------------------------------------------------------------------
  // Record buffer
  // --------------------------------------------------------------------------
  wire         piece_valid;
  wire [255:0] piece_data;
  wire [8:0]   piece_bits;
  wire         piece_take;

  mtu_record_buffer u_record_buffer (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .restart_active  (restart_active),
    .record_valid    (record_valid),
    .record_raw      (record_raw),
    .record_length   (record_length),
    .record_data     (record_data),
    .raw_record_data (raw_record_data),
    .piece_valid     (piece_valid),
    .piece_data      (piece_data),
    .piece_bits      (piece_bits),
    .piece_take      (piece_take),
    .entry_release   (entry_release),
    .raw_release     (raw_release)
  );

  // --------------------------------------------------------------------------
  // Packer
  // --------------------------------------------------------------------------
  wire         closed_valid;
  wire [255:0] closed_data;
  wire [7:0]   closed_bits;
  wire         closed_accept;

  mtu_packer u_packer (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .restart_active (restart_active),
    .flush_cycles   (flush_cycles),
    .piece_valid    (piece_valid),
    .piece_data     (piece_data),
    .piece_bits     (piece_bits),
    .piece_take     (piece_take),
    .closed_valid   (closed_valid),
    .closed_data    (closed_data),
    .closed_bits    (closed_bits),
    .closed_accept  (closed_accept)
  );

  // --------------------------------------------------------------------------
  // Chunk queue and link
  // --------------------------------------------------------------------------
  mtu_chunk_queue u_chunk_queue (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .restart_request (chunk_restart),
    .restart_active  (restart_active),
    .write_valid     (closed_valid),
    .write_data      (closed_data),
    .write_bits      (closed_bits),
    .write_ready     (closed_accept),
    .chunk_valid     (chunk_valid),
    .chunk_data      (chunk_data),
    .chunk_bits      (chunk_bits),
    .chunk_ready     (chunk_ready)
  );

endmodule
