// ----------------------------------------------------------------------------
// mtu_top.v  trace unit top level
// ----------------------------------------------------------------------------
module mtu_top (
  input  wire          core_clk,
  input  wire          trace_clk,
  input  wire          ring_clk,
  input  wire          core_rst_n,
  input  wire          trace_rst_n,
  input  wire          ring_rst_n,

  input  wire          obs0_valid,
  input  wire [31:0]   obs0_mask,
  input  wire [8:0]    obs0_warp,
  input  wire [3:0]    obs0_op,
  input  wire [1535:0] obs0_addr,

  input  wire          obs1_valid,
  input  wire [31:0]   obs1_mask,
  input  wire [8:0]    obs1_warp,
  input  wire [3:0]    obs1_op,
  input  wire [1535:0] obs1_addr,

  input  wire          obs2_valid,
  input  wire [31:0]   obs2_mask,
  input  wire [8:0]    obs2_warp,
  input  wire [3:0]    obs2_op,
  input  wire [1535:0] obs2_addr,

  input  wire          obs3_valid,
  input  wire [31:0]   obs3_mask,
  input  wire [8:0]    obs3_warp,
  input  wire [3:0]    obs3_op,
  input  wire [1535:0] obs3_addr,

  output wire [255:0]  trace_tdata,
  output wire          trace_tvalid,
  output wire          trace_tlast,
  input  wire          trace_tready,

  input  wire          ring_in_valid,
  input  wire [63:0]   ring_in_data,
  output wire          ring_out_valid,
  output wire [63:0]   ring_out_data,

  input  wire          scan_en,
  input  wire [84:0]   scan_in,
  output wire [84:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------
  // The slices take the raw resets and synchronize them themselves. The
  // AXI4-Stream port takes trace_rst_n directly.
  wire ring_reset;
  wire trace_reset;

  wire core_reset_synced;

  mtu_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset_synced)
  );

  mtu_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  mtu_reset_sync u_trace_reset_sync (
    .clk   (trace_clk),
    .rst_n (trace_rst_n),
    .reset (trace_reset)
  );

  // --------------------------------------------------------------------------
  // Core reset tree
  // --------------------------------------------------------------------------
  // The core reset leaves the synchronizer in the west column and reaches
  // each unit of the top through a register of its own, placed beside the
  // unit, so that the long way across the spine has a whole cycle. Every unit
  // of the top leaves reset in the same cycle, one core cycle after the
  // synchronizer.
  reg  [3:0] core_reset_link;
  reg  [1:0] core_reset_leaf;
  reg        core_reset_root;
  reg        core_reset_drain;
  reg        core_reset_restart;
  reg        core_reset_hub;

  always @(posedge core_clk) begin
    core_reset_link    <= {4{core_reset_synced}};
    core_reset_leaf    <= {2{core_reset_synced}};
    core_reset_root    <= core_reset_synced;
    core_reset_drain   <= core_reset_synced;
    core_reset_restart <= core_reset_synced;
    core_reset_hub     <= core_reset_synced;
  end

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  wire         slice0_chunk_valid;
  wire [255:0] slice0_chunk_data;
  wire [8:0]   slice0_chunk_bits;
  wire         slice0_chunk_ready;
  wire         slice0_chunk_restart;
  wire         slice0_ring_out_valid;
  wire [63:0]  slice0_ring_out_data;

  wire         slice1_chunk_valid;
  wire [255:0] slice1_chunk_data;
  wire [8:0]   slice1_chunk_bits;
  wire         slice1_chunk_ready;
  wire         slice1_chunk_restart;
  wire         slice1_ring_out_valid;
  wire [63:0]  slice1_ring_out_data;

  wire         slice2_chunk_valid;
  wire [255:0] slice2_chunk_data;
  wire [8:0]   slice2_chunk_bits;
  wire         slice2_chunk_ready;
  wire         slice2_chunk_restart;
  wire         slice2_ring_out_valid;
  wire [63:0]  slice2_ring_out_data;

  wire         slice3_chunk_valid;
  wire [255:0] slice3_chunk_data;
  wire [8:0]   slice3_chunk_bits;
  wire         slice3_chunk_ready;
  wire         slice3_chunk_restart;
  wire         slice3_ring_out_valid;
  wire [63:0]  slice3_ring_out_data;

  wire         hub_local_out_valid;
  wire [63:0]  hub_local_out_data;

  wire [79:0] slice_scan_in;
  wire [79:0] slice_scan_out;

  mtu_slice u_slice0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .obs_valid      (obs0_valid),
    .obs_mask       (obs0_mask),
    .obs_warp       (obs0_warp),
    .obs_op         (obs0_op),
    .obs_addr       (obs0_addr),
    .chunk_valid    (slice0_chunk_valid),
    .chunk_data     (slice0_chunk_data),
    .chunk_bits     (slice0_chunk_bits),
    .chunk_ready    (slice0_chunk_ready),
    .chunk_restart  (slice0_chunk_restart),
    .ring_in_valid  (hub_local_out_valid),
    .ring_in_data   (hub_local_out_data),
    .ring_out_valid (slice0_ring_out_valid),
    .ring_out_data  (slice0_ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[19:0]),
    .scan_out       (slice_scan_out[19:0])
  );

  mtu_slice u_slice1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .obs_valid      (obs1_valid),
    .obs_mask       (obs1_mask),
    .obs_warp       (obs1_warp),
    .obs_op         (obs1_op),
    .obs_addr       (obs1_addr),
    .chunk_valid    (slice1_chunk_valid),
    .chunk_data     (slice1_chunk_data),
    .chunk_bits     (slice1_chunk_bits),
    .chunk_ready    (slice1_chunk_ready),
    .chunk_restart  (slice1_chunk_restart),
    .ring_in_valid  (slice0_ring_out_valid),
    .ring_in_data   (slice0_ring_out_data),
    .ring_out_valid (slice1_ring_out_valid),
    .ring_out_data  (slice1_ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[39:20]),
    .scan_out       (slice_scan_out[39:20])
  );

  mtu_slice u_slice2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .obs_valid      (obs2_valid),
    .obs_mask       (obs2_mask),
    .obs_warp       (obs2_warp),
    .obs_op         (obs2_op),
    .obs_addr       (obs2_addr),
    .chunk_valid    (slice2_chunk_valid),
    .chunk_data     (slice2_chunk_data),
    .chunk_bits     (slice2_chunk_bits),
    .chunk_ready    (slice2_chunk_ready),
    .chunk_restart  (slice2_chunk_restart),
    .ring_in_valid  (slice1_ring_out_valid),
    .ring_in_data   (slice1_ring_out_data),
    .ring_out_valid (slice2_ring_out_valid),
    .ring_out_data  (slice2_ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[59:40]),
    .scan_out       (slice_scan_out[59:40])
  );

  mtu_slice u_slice3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .obs_valid      (obs3_valid),
    .obs_mask       (obs3_mask),
    .obs_warp       (obs3_warp),
    .obs_op         (obs3_op),
    .obs_addr       (obs3_addr),
    .chunk_valid    (slice3_chunk_valid),
    .chunk_data     (slice3_chunk_data),
    .chunk_bits     (slice3_chunk_bits),
    .chunk_ready    (slice3_chunk_ready),
    .chunk_restart  (slice3_chunk_restart),
    .ring_in_valid  (slice2_ring_out_valid),
    .ring_in_data   (slice2_ring_out_data),
    .ring_out_valid (slice3_ring_out_valid),
    .ring_out_data  (slice3_ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[79:60]),
    .scan_out       (slice_scan_out[79:60])
  );

  // The top's own chains 80 to 84 are stitched in the layout.
  assign scan_out[84:80] = 5'd0;

  // The slices' scan inputs and outputs are held at 0 outside shift, so that
  // the chains between the west ports and slices up to 450 um away carry no
  // timed path in func.
  assign slice_scan_in  = scan_in[79:0] & {80{scan_en}};
  assign scan_out[79:0] = slice_scan_out & {80{scan_en}};

  // --------------------------------------------------------------------------
  // Chunk link registers
  // --------------------------------------------------------------------------
  wire restart;

  wire         link0_valid;
  wire [255:0] link0_data;
  wire [8:0]   link0_bits;
  wire         link0_take;

  wire         link1_valid;
  wire [255:0] link1_data;
  wire [8:0]   link1_bits;
  wire         link1_take;

  wire         link2_valid;
  wire [255:0] link2_data;
  wire [8:0]   link2_bits;
  wire         link2_take;

  wire         link3_valid;
  wire [255:0] link3_data;
  wire [8:0]   link3_bits;
  wire         link3_take;

  mtu_tree_link u_link0 (
    .core_clk      (core_clk),
    .core_reset    (core_reset_link[0]),
    .scan_en       (scan_en),
    .restart       (restart),
    .chunk_valid   (slice0_chunk_valid),
    .chunk_data    (slice0_chunk_data),
    .chunk_bits    (slice0_chunk_bits),
    .chunk_ready   (slice0_chunk_ready),
    .chunk_restart (slice0_chunk_restart),
    .head_valid    (link0_valid),
    .head_data     (link0_data),
    .head_bits     (link0_bits),
    .head_take     (link0_take)
  );

  mtu_tree_link u_link1 (
    .core_clk      (core_clk),
    .core_reset    (core_reset_link[1]),
    .scan_en       (scan_en),
    .restart       (restart),
    .chunk_valid   (slice1_chunk_valid),
    .chunk_data    (slice1_chunk_data),
    .chunk_bits    (slice1_chunk_bits),
    .chunk_ready   (slice1_chunk_ready),
    .chunk_restart (slice1_chunk_restart),
    .head_valid    (link1_valid),
    .head_data     (link1_data),
    .head_bits     (link1_bits),
    .head_take     (link1_take)
  );

  mtu_tree_link u_link2 (
    .core_clk      (core_clk),
    .core_reset    (core_reset_link[2]),
    .scan_en       (scan_en),
    .restart       (restart),
    .chunk_valid   (slice2_chunk_valid),
    .chunk_data    (slice2_chunk_data),
    .chunk_bits    (slice2_chunk_bits),
    .chunk_ready   (slice2_chunk_ready),
    .chunk_restart (slice2_chunk_restart),
    .head_valid    (link2_valid),
    .head_data     (link2_data),
    .head_bits     (link2_bits),
    .head_take     (link2_take)
  );

  mtu_tree_link u_link3 (
    .core_clk      (core_clk),
    .core_reset    (core_reset_link[3]),
    .scan_en       (scan_en),
    .restart       (restart),
    .chunk_valid   (slice3_chunk_valid),
    .chunk_data    (slice3_chunk_data),
    .chunk_bits    (slice3_chunk_bits),
    .chunk_ready   (slice3_chunk_ready),
    .chunk_restart (slice3_chunk_restart),
    .head_valid    (link3_valid),
    .head_data     (link3_data),
    .head_bits     (link3_bits),
    .head_take     (link3_take)
  );

  // --------------------------------------------------------------------------
  // Packing tree
  // --------------------------------------------------------------------------
  wire         leaf_a_valid;
  wire [255:0] leaf_a_data;
  wire [8:0]   leaf_a_bits;
  wire         leaf_a_source;
  wire         leaf_a_grant;

  wire         leaf_b_valid;
  wire [255:0] leaf_b_data;
  wire [8:0]   leaf_b_bits;
  wire         leaf_b_source;
  wire         leaf_b_grant;

  mtu_leaf u_leaf_a (
    .core_clk     (core_clk),
    .core_reset   (core_reset_leaf[0]),
    .scan_en      (scan_en),
    .restart      (restart),
    .input0_valid (link0_valid),
    .input0_data  (link0_data),
    .input0_bits  (link0_bits),
    .input0_take  (link0_take),
    .input1_valid (link2_valid),
    .input1_data  (link2_data),
    .input1_bits  (link2_bits),
    .input1_take  (link2_take),
    .node_valid   (leaf_a_valid),
    .node_data    (leaf_a_data),
    .node_bits    (leaf_a_bits),
    .node_source  (leaf_a_source),
    .node_grant   (leaf_a_grant)
  );

  mtu_leaf u_leaf_b (
    .core_clk     (core_clk),
    .core_reset   (core_reset_leaf[1]),
    .scan_en      (scan_en),
    .restart      (restart),
    .input0_valid (link1_valid),
    .input0_data  (link1_data),
    .input0_bits  (link1_bits),
    .input0_take  (link1_take),
    .input1_valid (link3_valid),
    .input1_data  (link3_data),
    .input1_bits  (link3_bits),
    .input1_take  (link3_take),
    .node_valid   (leaf_b_valid),
    .node_data    (leaf_b_data),
    .node_bits    (leaf_b_bits),
    .node_source  (leaf_b_source),
    .node_grant   (leaf_b_grant)
  );

  wire [15:0]  root_flush_cycles;
  wire         word_valid;
  wire [255:0] word_data;
  wire         word_ready;

  mtu_root u_root (
    .core_clk      (core_clk),
    .core_reset    (core_reset_root),
    .scan_en       (scan_en),
    .restart       (restart),
    .flush_cycles  (root_flush_cycles),
    .leaf_a_valid  (leaf_a_valid),
    .leaf_a_data   (leaf_a_data),
    .leaf_a_bits   (leaf_a_bits),
    .leaf_a_source (leaf_a_source),
    .leaf_a_grant  (leaf_a_grant),
    .leaf_b_valid  (leaf_b_valid),
    .leaf_b_data   (leaf_b_data),
    .leaf_b_bits   (leaf_b_bits),
    .leaf_b_source (leaf_b_source),
    .leaf_b_grant  (leaf_b_grant),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_ready    (word_ready)
  );

  // --------------------------------------------------------------------------
  // Drain buffer and restart
  // --------------------------------------------------------------------------
  wire         restart_start;
  wire         core_idle;
  wire         count_word_written;
  wire         count_restart;
  wire         read_allow;
  wire         read_leave;
  wire         read_valid;
  wire [255:0] read_data;
  wire         read_ready;

  mtu_drain_buffer u_drain_buffer (
    .core_clk           (core_clk),
    .core_reset         (core_reset_drain),
    .trace_clk          (trace_clk),
    .trace_reset        (trace_reset),
    .write_valid        (word_valid),
    .write_data         (word_data),
    .write_ready        (word_ready),
    .restart_active     (restart),
    .restart_start      (restart_start),
    .core_idle          (core_idle),
    .count_word_written (count_word_written),
    .read_allow         (read_allow),
    .read_leave         (read_leave),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .read_ready         (read_ready)
  );

  mtu_restart_control u_restart_control (
    .core_clk      (core_clk),
    .core_reset    (core_reset_restart),
    .restart_start (restart_start),
    .core_idle     (core_idle),
    .restart       (restart),
    .count_restart (count_restart)
  );

  // --------------------------------------------------------------------------
  // Paced drain and AXI4-Stream port
  // --------------------------------------------------------------------------
  wire [15:0]  packet_words;
  wire [7:0]   pace_rate;
  wire [7:0]   pace_burst;
  wire         count_word_sent;

  mtu_pacer u_pacer (
    .trace_clk   (trace_clk),
    .trace_reset (trace_reset),
    .pace_rate   (pace_rate),
    .pace_burst  (pace_burst),
    .word_leave  (read_leave),
    .word_allow  (read_allow)
  );

  mtu_axis_port u_axis_port (
    .trace_clk       (trace_clk),
    .trace_rst_n     (trace_rst_n),
    .trace_reset     (trace_reset),
    .scan_en         (scan_en),
    .packet_words    (packet_words),
    .word_valid      (read_valid),
    .word_data       (read_data),
    .word_ready      (read_ready),
    .trace_tdata     (trace_tdata),
    .trace_tvalid    (trace_tvalid),
    .trace_tlast     (trace_tlast),
    .trace_tready    (trace_tready),
    .count_word_sent (count_word_sent)
  );

  // --------------------------------------------------------------------------
  // Ring hub and hub registers
  // --------------------------------------------------------------------------
  mtu_hub_control u_hub_control (
    .core_clk           (core_clk),
    .core_reset         (core_reset_hub),
    .trace_clk          (trace_clk),
    .trace_reset        (trace_reset),
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .local_out_valid    (hub_local_out_valid),
    .local_out_data     (hub_local_out_data),
    .local_in_valid     (slice3_ring_out_valid),
    .local_in_data      (slice3_ring_out_data),
    .root_flush_cycles  (root_flush_cycles),
    .packet_words       (packet_words),
    .pace_rate          (pace_rate),
    .pace_burst         (pace_burst),
    .count_word_written (count_word_written),
    .count_restart      (count_restart),
    .count_word_sent    (count_word_sent)
  );

endmodule
