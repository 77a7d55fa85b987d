// ----------------------------------------------------------------------------
// mtu_slice_control.v  slice ring node, bridge and registers
// ----------------------------------------------------------------------------
module mtu_slice_control (
  input  wire        core_clk,
  input  wire        core_reset,
  input  wire        ring_clk,
  input  wire        ring_reset,

  input  wire        ring_in_valid,
  input  wire [63:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [63:0] ring_out_data,

  output wire        enable,
  output wire [15:0] flush_cycles,

  input  wire        count_seen,
  input  wire        count_intake_drop,
  input  wire        count_admitted,
  input  wire        count_drop
);

  wire        take_valid;
  wire [63:0] take_flit;
  wire        insert_accept;
  wire        held_request;
  wire        held_ready;
  wire [63:0] held_flit;

  wire        answer_valid;
  wire [1:0]  answer_status;
  wire [31:0] answer_data;

  wire        access_valid;
  wire [7:0]  access_index;
  wire        access_write;
  wire [15:0] access_data;
  wire [31:0] access_read_data;
  wire        access_error;

  // ==========================================================================
  // Ring node
  // ==========================================================================

  mtu_ring_node #(
    .HOP_LSB    (40),
    .HOP_WIDTH  (3),
    .TAKE_COUNT (1)
  ) u_node (
    .clk           (ring_clk),
    .reset         (ring_reset),
    .in_valid      (ring_in_valid),
    .in_data       (ring_in_data),
    .out_valid     (ring_out_valid),
    .out_data      (ring_out_data),
    .take_valid    (take_valid),
    .take_flit     (take_flit),
    .insert_valid  (held_ready),
    .insert_flit   (held_flit),
    .insert_accept (insert_accept)
  );

  mtu_ring_hold u_hold (
    .clk           (ring_clk),
    .reset         (ring_reset),
    .take_valid    (take_valid),
    .take_flit     (take_flit),
    .answer_valid  (answer_valid),
    .answer_status (answer_status),
    .answer_data   (answer_data),
    .return_valid  (1'b0),
    .return_flit   (64'd0),
    .insert_accept (insert_accept),
    .held_request  (held_request),
    .held_ready    (held_ready),
    .held_flit     (held_flit)
  );

  // ==========================================================================
  // Core domain
  // ==========================================================================

  mtu_ring_bridge u_core_bridge (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .access_pending   (held_request),
    .request_index    (held_flit[39:32]),
    .request_write    (held_flit[50]),
    .request_data     (held_flit[15:0]),
    .answer_valid     (answer_valid),
    .answer_status    (answer_status),
    .answer_data      (answer_data),
    .target_clk       (core_clk),
    .target_reset     (core_reset),
    .access_valid     (access_valid),
    .access_index     (access_index),
    .access_write     (access_write),
    .access_data      (access_data),
    .access_read_data (access_read_data),
    .access_error     (access_error)
  );

  // control and flush_cycles, then seen, admitted, admission_drops and
  // intake_drops
  mtu_reg_map #(
    .FIELDS          (2),
    .FIELD_INDEXES   ({8'h01,    8'h00}),
    .FIELD_WIDTHS    ({8'd16,    8'd1}),
    .FIELD_RESETS    ({16'h0040, 16'h0001}),
    .FIELD_NONZERO   (2'b00),
    .VALUES_WIDTH    (17),
    .COUNTERS        (4),
    .COUNTER_INDEXES ({8'h05,    8'h04,    8'h03,    8'h02})
  ) u_registers (
    .clk              (core_clk),
    .reset            (core_reset),
    .access_valid     (access_valid),
    .access_index     (access_index),
    .access_write     (access_write),
    .access_data      (access_data),
    .access_read_data (access_read_data),
    .access_error     (access_error),
    .counts           ({count_intake_drop, count_drop, count_admitted, count_seen}),
    .values           ({flush_cycles, enable})
  );

endmodule
