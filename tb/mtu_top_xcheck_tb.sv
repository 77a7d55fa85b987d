// ----------------------------------------------------------------------------
// mtu_top_xcheck_tb.sv  top outputs known after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module mtu_top_xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real CORE_HALF_NS        = 0.37035;
  localparam real TRACE_HALF_NS       = 0.5;
  localparam real RING_HALF_NS        = 2.5;
  localparam int  IDLE_RING_CYCLES    = 300;
  localparam int  TRAFFIC_RING_CYCLES = 480;
  localparam int  DRAIN_RING_CYCLES   = 100;
  localparam int  RESPONSE_TIMEOUT    = 96;
  localparam int  REPORT_LIMIT        = 20;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic          core_clk  = 1'b0;
  logic          trace_clk = 1'b0;
  logic          ring_clk  = 1'b0;
  logic          core_rst_n;
  logic          trace_rst_n;
  logic          ring_rst_n;
  logic          obs_valid [4];
  logic [31:0]   obs_mask  [4];
  logic [8:0]    obs_warp  [4];
  logic [3:0]    obs_op    [4];
  logic [1535:0] obs_addr  [4];
  wire  [255:0]  trace_tdata;
  wire           trace_tvalid;
  wire           trace_tlast;
  logic          trace_tready;
  logic          ring_in_valid;
  logic [63:0]   ring_in_data;
  wire           ring_out_valid;
  wire  [63:0]   ring_out_data;
  logic          scan_en;
  logic [84:0]   scan_in;
  wire  [84:0]   scan_out;

  mtu_top dut (
    .core_clk       (core_clk),
    .trace_clk      (trace_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .trace_rst_n    (trace_rst_n),
    .ring_rst_n     (ring_rst_n),
    .obs0_valid     (obs_valid[0]),
    .obs0_mask      (obs_mask[0]),
    .obs0_warp      (obs_warp[0]),
    .obs0_op        (obs_op[0]),
    .obs0_addr      (obs_addr[0]),
    .obs1_valid     (obs_valid[1]),
    .obs1_mask      (obs_mask[1]),
    .obs1_warp      (obs_warp[1]),
    .obs1_op        (obs_op[1]),
    .obs1_addr      (obs_addr[1]),
    .obs2_valid     (obs_valid[2]),
    .obs2_mask      (obs_mask[2]),
    .obs2_warp      (obs_warp[2]),
    .obs2_op        (obs_op[2]),
    .obs2_addr      (obs_addr[2]),
    .obs3_valid     (obs_valid[3]),
    .obs3_mask      (obs_mask[3]),
    .obs3_warp      (obs_warp[3]),
    .obs3_op        (obs_op[3]),
    .obs3_addr      (obs_addr[3]),
    .trace_tdata    (trace_tdata),
    .trace_tvalid   (trace_tvalid),
    .trace_tlast    (trace_tlast),
    .trace_tready   (trace_tready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CORE_HALF_NS)  core_clk  = ~core_clk;
  always #(TRACE_HALF_NS) trace_clk = ~trace_clk;
  always #(RING_HALF_NS)  ring_clk  = ~ring_clk;

  // ==========================================================================
  // Unknown-value checks
  // ==========================================================================
  bit core_check;
  bit trace_check;
  bit ring_check;
  int samples[string];
  int unknowns[string];
  int unknown_total;

  task automatic check_known(input string name, input bit unknown);
    samples[name] = samples.exists(name) ? samples[name] + 1 : 1;
    if (!unknowns.exists(name))
      unknowns[name] = 0;
    if (unknown) begin
      unknowns[name] = unknowns[name] + 1;
      unknown_total  = unknown_total + 1;
      if (unknown_total <= REPORT_LIMIT)
        $display("XCHECK UNKNOWN %s at %0t", name, $realtime);
    end
  endtask

  // Outputs are sampled in the middle of their own clock's cycle. The scan
  // outputs are combinational ties and pass-throughs in the RTL.
  always @(negedge trace_clk) begin
    if (trace_check) begin
      check_known("trace_tvalid", $isunknown(trace_tvalid));
      if (trace_tvalid === 1'b1) begin
        check_known("trace_tlast", $isunknown(trace_tlast));
        check_known("trace_tdata", $isunknown(trace_tdata));
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_check) begin
      check_known("ring_out_valid", $isunknown(ring_out_valid));
      if (ring_out_valid === 1'b1)
        check_known("ring_out_data", $isunknown(ring_out_data));
    end
  end

  always @(negedge core_clk) begin
    if (core_check)
      check_known("scan_out", $isunknown(scan_out));
  end

  // ==========================================================================
  // Observation and stream traffic
  // ==========================================================================
  bit core_traffic;
  bit trace_traffic;

  function automatic logic [47:0] random_address();
    return {$urandom, $urandom} & 48'hFFFF_FFFF_FFFF;
  endfunction

  task automatic drive_instruction(input int slice);
    logic [47:0] base;
    logic [47:0] step;
    logic [47:0] offset;
    int          form;
    int          size;

    obs_valid[slice] = ($urandom % 10) < 8;
    case ($urandom % 5)
      0:       obs_mask[slice] = 32'hFFFF_FFFF;
      1:       obs_mask[slice] = 32'd1 << ($urandom % 32);
      2:       obs_mask[slice] = 32'd0;
      default: obs_mask[slice] = $urandom;
    endcase
    obs_warp[slice] = ($urandom % 4 == 0) ? 9'($urandom) : 9'($urandom % 8);
    obs_op[slice]   = 4'($urandom);
    size            = 1 << obs_op[slice][1:0];

    base   = random_address();
    form   = $urandom % 10;
    offset = 48'd0;
    step   = 48'($signed(16'($urandom % 64) - 16'd32)) * size;
    for (int lane = 0; lane < 32; lane++) begin
      if (form < 5) begin
        obs_addr[slice][48*lane +: 48] = base + step * lane;
      end else if (form < 8) begin
        obs_addr[slice][48*lane +: 48] = base + offset;
        offset = offset + size * (1 + $urandom % 2);
      end else begin
        obs_addr[slice][48*lane +: 48] = random_address();
      end
    end
  endtask

  task automatic drive_idle_observation(input int slice);
    obs_valid[slice] = 1'b0;
    obs_mask[slice]  = 32'd0;
    obs_warp[slice]  = 9'd0;
    obs_op[slice]    = 4'd0;
    obs_addr[slice]  = '0;
  endtask

  always @(negedge core_clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (core_traffic)
        drive_instruction(slice);
      else
        drive_idle_observation(slice);
    end
  end

  always @(negedge trace_clk) begin
    if (trace_traffic)
      trace_tready = ($urandom % 4) != 0;
    else
      trace_tready = 1'b1;
  end

  // ==========================================================================
  // Ring traffic
  // ==========================================================================
  bit ring_traffic;
  int ring_tag;

  function automatic logic [63:0] request_flit(
    input logic        write,
    input logic [3:0]  unit_hop,
    input logic [2:0]  node_hop,
    input logic [7:0]  index,
    input logic [31:0] data
  );
    logic [63:0] flit;
    flit        = '0;
    flit[31:0]  = data;
    flit[39:32] = index;
    flit[42:40] = node_hop;
    flit[46:43] = unit_hop;
    flit[50]    = write;
    flit[63:51] = 13'(ring_tag);
    ring_tag    = ring_tag + 1;
    return flit;
  endfunction

  function automatic logic [63:0] next_flit();
    logic [2:0] slice_node;
    slice_node = 3'd1 + 3'($urandom % 4);
    case ($urandom % 12)
      0:       return request_flit(1'b1, 4'd0, 3'd0, 8'h00, $urandom % 80);
      1:       return request_flit(1'b1, 4'd0, 3'd0, 8'h01, $urandom % 24);
      2:       return request_flit(1'b1, 4'd0, 3'd0, 8'h02, ($urandom % 2) ? 32'd0 : 32'd128 + $urandom % 128);
      3:       return request_flit(1'b1, 4'd0, 3'd0, 8'h03, $urandom % 20);
      4:       return request_flit(1'b0, 4'd0, 3'd0, 8'($urandom % 8), 32'd0);
      5:       return request_flit(1'b1, 4'd0, slice_node, 8'h01, $urandom % 80);
      6:       return request_flit(1'b1, 4'd0, slice_node, 8'h00, ($urandom % 8 == 0) ? 32'd0 : 32'd1);
      7:       return request_flit(1'b0, 4'd0, 3'd5 + 3'($urandom % 3), 8'h00, 32'd0);
      8:       return request_flit(1'b0, 4'd1 + 4'($urandom % 3), 3'd0, 8'h00, 32'd0);
      9: begin
        logic [63:0] response;
        response     = request_flit(1'b0, 4'd2, 3'd0, 8'h04, $urandom);
        response[49] = 1'b1;
        return response;
      end
      default: return request_flit(1'b0, 4'd0, slice_node, 8'($urandom % 5), 32'd0);
    endcase
  endfunction

  // One flit is in flight at a time, as the ring master keeps it.
  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    forever begin
      @(negedge ring_clk);
      if (ring_traffic) begin
        ring_in_valid = 1'b1;
        ring_in_data  = next_flit();
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
        for (int wait_cycle = 0; wait_cycle < RESPONSE_TIMEOUT; wait_cycle++) begin
          if (ring_out_valid === 1'b1)
            break;
          @(negedge ring_clk);
        end
        repeat ($urandom % 3) @(negedge ring_clk);
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  task automatic core_reset_pulse();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (2) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // ARESETn changes on the rising edge, as an AXI4-Stream source drives it.
  task automatic trace_reset_pulse();
    @(posedge trace_clk);
    trace_rst_n <= 1'b0;
    repeat (2) @(posedge trace_clk);
    trace_rst_n <= 1'b1;
  endtask

  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    core_rst_n    = 1'b0;
    trace_rst_n   = 1'b0;
    ring_rst_n    = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    trace_tready  = 1'b1;
    unknown_total = 0;
    ring_tag      = 0;
    for (int slice = 0; slice < 4; slice++)
      drive_idle_observation(slice);

    // power-on reset, held for two ring cycles
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge trace_clk);
    trace_rst_n <= 1'b1;

    // checks start once each synchronized reset has acted
    fork
      begin
        repeat (3) @(posedge core_clk);
        core_check = 1'b1;
      end
      begin
        repeat (3) @(posedge trace_clk);
        trace_check = 1'b1;
      end
      begin
        repeat (3) @(posedge ring_clk);
        ring_check = 1'b1;
      end
    join
    $display("XCHECK PHASE idle at %0t", $realtime);
    repeat (IDLE_RING_CYCLES) @(posedge ring_clk);

    // traffic with a reset of the shortest length in each domain
    $display("XCHECK PHASE traffic at %0t", $realtime);
    core_traffic  = 1'b1;
    trace_traffic = 1'b1;
    ring_traffic  = 1'b1;
    repeat (TRAFFIC_RING_CYCLES / 4) @(posedge ring_clk);
    $display("XCHECK PHASE core_reset at %0t", $realtime);
    core_reset_pulse();
    repeat (TRAFFIC_RING_CYCLES / 4) @(posedge ring_clk);
    $display("XCHECK PHASE trace_reset at %0t", $realtime);
    trace_reset_pulse();
    repeat (TRAFFIC_RING_CYCLES / 4) @(posedge ring_clk);
    $display("XCHECK PHASE ring_reset at %0t", $realtime);
    ring_reset_pulse();
    repeat (TRAFFIC_RING_CYCLES / 4) @(posedge ring_clk);

    // drain with idle inputs
    $display("XCHECK PHASE drain at %0t", $realtime);
    core_traffic  = 1'b0;
    trace_traffic = 1'b0;
    ring_traffic  = 1'b0;
    repeat (DRAIN_RING_CYCLES) @(posedge ring_clk);

    foreach (samples[name])
      $display("XCHECK SIGNAL %s samples %0d unknown %0d", name, samples[name], unknowns[name]);
    $display("XCHECK DONE unknown %0d", unknown_total);
    if (unknown_total != 0)
      $error("XCHECK %0d unknown samples", unknown_total);
    $finish;
  end

endmodule
