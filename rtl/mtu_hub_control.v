// ----------------------------------------------------------------------------
// mtu_hub_control.v  ring hub, local loop, bridges and registers
// ----------------------------------------------------------------------------
module mtu_hub_control (
  input  wire        core_clk,
  input  wire        core_reset,
  input  wire        trace_clk,
  input  wire        trace_reset,
  input  wire        ring_clk,
  input  wire        ring_reset,

  input  wire        ring_in_valid,
  input  wire [63:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [63:0] ring_out_data,

  output reg         local_out_valid,
  output wire [63:0] local_out_data,
  input  wire        local_in_valid,
  input  wire [63:0] local_in_data,

  output wire [15:0] root_flush_cycles,
  output wire [15:0] packet_words,
  output wire [7:0]  pace_rate,
  output wire [7:0]  pace_burst,

  input  wire        count_word_written,
  input  wire        count_restart,
  input  wire        count_word_sent
);

  localparam [1:0] STATUS_NO_REGISTER = 2'd2;

  wire        take_valid;
  wire [63:0] take_flit;
  wire        insert_accept;
  wire        held_request;
  wire        held_ready;
  wire [63:0] held_flit;

  wire        core_answer_valid;
  wire [1:0]  core_answer_status;
  wire [31:0] core_answer_data;
  wire        trace_answer_valid;
  wire [1:0]  trace_answer_status;
  wire [31:0] trace_answer_data;

  wire        core_access_valid;
  wire [7:0]  core_access_index;
  wire        core_access_write;
  wire [15:0] core_access_data;
  wire [31:0] core_read_data;
  wire        core_error;

  wire        trace_access_valid;
  wire [7:0]  trace_access_index;
  wire        trace_access_write;
  wire [15:0] trace_access_data;
  wire [31:0] trace_read_data;
  wire        trace_error;

  reg         loop_sent;

  // ==========================================================================
  // Outer ring node
  // ==========================================================================

  mtu_ring_node #(
    .HOP_LSB    (43),
    .HOP_WIDTH  (4),
    .TAKE_COUNT (0)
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

  // Held request routing
  wire [7:0] held_index   = held_flit[39:32];
  wire       own_request  = held_request & (held_flit[42:40] == 3'd0);
  wire       loop_request = held_request & (held_flit[42:40] != 3'd0);

  // packet_words, pace_rate, pace_burst and words_sent
  wire trace_select = (held_index == 8'h01)
                    | (held_index == 8'h02)
                    | (held_index == 8'h03)
                    | (held_index == 8'h05);

  wire        answer_valid  = core_answer_valid | trace_answer_valid;
  wire [1:0]  answer_status = trace_select ? trace_answer_status : core_answer_status;
  wire [31:0] answer_data   = trace_select ? trace_answer_data : core_answer_data;

  // ==========================================================================
  // Local loop
  // ==========================================================================

  // A flit back from the local loop is the slice's response, passed on as it
  // is, or the request itself, which no slice took.
  wire        loop_return = loop_request & loop_sent & local_in_valid;
  wire [1:0]  loop_status = local_in_data[49] ? local_in_data[48:47] : STATUS_NO_REGISTER;
  wire [63:0] loop_flit   = {local_in_data[63:50], 1'b1, loop_status, local_in_data[46:0]};

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      loop_sent       <= 1'b0;
      local_out_valid <= 1'b0;
    end
    else begin
      loop_sent       <= loop_request;
      local_out_valid <= loop_request & ~loop_sent;
    end
  end

  assign local_out_data = held_flit;

  mtu_ring_hold u_hold (
    .clk           (ring_clk),
    .reset         (ring_reset),
    .take_valid    (take_valid),
    .take_flit     (take_flit),
    .answer_valid  (answer_valid),
    .answer_status (answer_status),
    .answer_data   (answer_data),
    .return_valid  (loop_return),
    .return_flit   (loop_flit),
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
    .access_pending   (own_request & ~trace_select),
    .request_index    (held_index),
    .request_write    (held_flit[50]),
    .request_data     (held_flit[15:0]),
    .answer_valid     (core_answer_valid),
    .answer_status    (core_answer_status),
    .answer_data      (core_answer_data),
    .target_clk       (core_clk),
    .target_reset     (core_reset),
    .access_valid     (core_access_valid),
    .access_index     (core_access_index),
    .access_write     (core_access_write),
    .access_data      (core_access_data),
    .access_read_data (core_read_data),
    .access_error     (core_error)
  );

  // root_flush_cycles, then words_written and restarts
  mtu_reg_map #(
    .FIELDS          (1),
    .FIELD_INDEXES   (8'h00),
    .FIELD_WIDTHS    (8'd16),
    .FIELD_RESETS    (16'h0040),
    .FIELD_NONZERO   (1'b0),
    .VALUES_WIDTH    (16),
    .COUNTERS        (2),
    .COUNTER_INDEXES ({8'h06, 8'h04})
  ) u_core_registers (
    .clk              (core_clk),
    .reset            (core_reset),
    .access_valid     (core_access_valid),
    .access_index     (core_access_index),
    .access_write     (core_access_write),
    .access_data      (core_access_data),
    .access_read_data (core_read_data),
    .access_error     (core_error),
    .counts           ({count_restart, count_word_written}),
    .values           (root_flush_cycles)
  );

  // ==========================================================================
  // Trace domain
  // ==========================================================================

  mtu_ring_bridge u_trace_bridge (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .access_pending   (own_request & trace_select),
    .request_index    (held_index),
    .request_write    (held_flit[50]),
    .request_data     (held_flit[15:0]),
    .answer_valid     (trace_answer_valid),
    .answer_status    (trace_answer_status),
    .answer_data      (trace_answer_data),
    .target_clk       (trace_clk),
    .target_reset     (trace_reset),
    .access_valid     (trace_access_valid),
    .access_index     (trace_access_index),
    .access_write     (trace_access_write),
    .access_data      (trace_access_data),
    .access_read_data (trace_read_data),
    .access_error     (trace_error)
  );

  // packet_words, pace_rate and pace_burst, then words_sent
  mtu_reg_map #(
    .FIELDS          (3),
    .FIELD_INDEXES   ({8'h03,    8'h02,    8'h01}),
    .FIELD_WIDTHS    ({8'd8,     8'd8,     8'd16}),
    .FIELD_RESETS    ({16'h0010, 16'h0000, 16'h0010}),
    .FIELD_NONZERO   (3'b100),
    .VALUES_WIDTH    (32),
    .COUNTERS        (1),
    .COUNTER_INDEXES (8'h05)
  ) u_trace_registers (
    .clk              (trace_clk),
    .reset            (trace_reset),
    .access_valid     (trace_access_valid),
    .access_index     (trace_access_index),
    .access_write     (trace_access_write),
    .access_data      (trace_access_data),
    .access_read_data (trace_read_data),
    .access_error     (trace_error),
    .counts           (count_word_sent),
    .values           ({pace_burst, pace_rate, packet_words})
  );

endmodule
