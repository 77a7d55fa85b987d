// ----------------------------------------------------------------------------
// mtu_slice_xcheck_tb.sv  slice outputs known after reset
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module mtu_slice_xcheck_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real CORE_HALF_NS        = 0.37035;
  localparam real RING_HALF_NS        = 2.5;
  localparam int  IDLE_RING_CYCLES    = 300;
  localparam int  TRAFFIC_RING_CYCLES = 400;
  localparam int  DRAIN_RING_CYCLES   = 100;
  localparam int  RESPONSE_TIMEOUT    = 64;
  localparam int  REPORT_LIMIT        = 20;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic          core_clk = 1'b0;
  logic          ring_clk = 1'b0;
  logic          core_rst_n;
  logic          ring_rst_n;
  logic          obs_valid;
  logic [31:0]   obs_mask;
  logic [8:0]    obs_warp;
  logic [3:0]    obs_op;
  logic [1535:0] obs_addr;
  wire           chunk_valid;
  wire  [255:0]  chunk_data;
  wire  [8:0]    chunk_bits;
  logic          chunk_ready;
  logic          chunk_restart;
  logic          ring_in_valid;
  logic [63:0]   ring_in_data;
  wire           ring_out_valid;
  wire  [63:0]   ring_out_data;
  logic          scan_en;
  logic [19:0]   scan_in;
  wire  [19:0]   scan_out;

  mtu_slice dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .obs_valid      (obs_valid),
    .obs_mask       (obs_mask),
    .obs_warp       (obs_warp),
    .obs_op         (obs_op),
    .obs_addr       (obs_addr),
    .chunk_valid    (chunk_valid),
    .chunk_data     (chunk_data),
    .chunk_bits     (chunk_bits),
    .chunk_ready    (chunk_ready),
    .chunk_restart  (chunk_restart),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // ==========================================================================
  // Unknown-value checks
  // ==========================================================================
  bit        core_check;
  bit        ring_check;
  int        samples[string];
  int        unknowns[string];
  int        unknown_total;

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

  // Outputs are sampled in the middle of their own clock's cycle.
  always @(negedge core_clk) begin
    if (core_check) begin
      check_known("chunk_valid", $isunknown(chunk_valid));
      if (chunk_valid === 1'b1)
        check_known("chunk_bits", $isunknown(chunk_bits));
      check_known("scan_out", $isunknown(scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_check) begin
      check_known("ring_out_valid", $isunknown(ring_out_valid));
      if (ring_out_valid === 1'b1)
        check_known("ring_out_data", $isunknown(ring_out_data));
    end
  end

  // ==========================================================================
  // Observation traffic
  // ==========================================================================
  bit core_traffic;
  int restart_left;

  function automatic logic [47:0] random_address();
    return {$urandom, $urandom} & 48'hFFFF_FFFF_FFFF;
  endfunction

  task automatic drive_instruction();
    logic [47:0] base;
    logic [47:0] step;
    logic [47:0] offset;
    int          form;
    int          size;

    obs_valid = ($urandom % 10) < 8;
    case ($urandom % 5)
      0:       obs_mask = 32'hFFFF_FFFF;
      1:       obs_mask = 32'd1 << ($urandom % 32);
      2:       obs_mask = 32'd0;
      default: obs_mask = $urandom;
    endcase
    obs_warp = ($urandom % 4 == 0) ? 9'($urandom) : 9'($urandom % 8);
    obs_op   = 4'($urandom);
    size     = 1 << obs_op[1:0];

    base   = random_address();
    form   = $urandom % 10;
    offset = 48'd0;
    step   = 48'($signed(16'($urandom % 64) - 16'd32)) * size;
    for (int lane = 0; lane < 32; lane++) begin
      if (form < 5) begin
        obs_addr[48*lane +: 48] = base + step * lane;
      end else if (form < 8) begin
        obs_addr[48*lane +: 48] = base + offset;
        offset = offset + size * (1 + $urandom % 2);
      end else begin
        obs_addr[48*lane +: 48] = random_address();
      end
    end
  endtask

  task automatic drive_idle_observation();
    obs_valid = 1'b0;
    obs_mask  = 32'd0;
    obs_warp  = 9'd0;
    obs_op    = 4'd0;
    obs_addr  = '0;
  endtask

  // The top raises a restart for at least four core cycles.
  always @(negedge core_clk) begin
    if (core_traffic) begin
      drive_instruction();
      chunk_ready = ($urandom % 4) != 0;
      if (restart_left > 0) begin
        restart_left  = restart_left - 1;
        chunk_restart = 1'b1;
      end else if ($urandom % 400 == 0) begin
        restart_left  = 4 + $urandom % 5;
        chunk_restart = 1'b1;
      end else begin
        chunk_restart = 1'b0;
      end
    end else begin
      drive_idle_observation();
      chunk_ready   = 1'b1;
      chunk_restart = 1'b0;
    end
  end

  // ==========================================================================
  // Ring traffic
  // ==========================================================================
  bit ring_traffic;
  int ring_tag;

  function automatic logic [63:0] request_flit(
    input logic       write,
    input logic [2:0] node_hop,
    input logic [7:0] index,
    input logic [31:0] data
  );
    logic [63:0] flit;
    flit        = '0;
    flit[31:0]  = data;
    flit[39:32] = index;
    flit[42:40] = node_hop;
    flit[50]    = write;
    flit[63:51] = 13'(ring_tag);
    ring_tag    = ring_tag + 1;
    return flit;
  endfunction

  function automatic logic [63:0] next_flit();
    int choice;
    choice = $urandom % 10;
    case (choice)
      0:       return request_flit(1'b1, 3'd1, 8'h00, ($urandom % 8 == 0) ? 32'd0 : 32'd1);
      1:       return request_flit(1'b1, 3'd1, 8'h01, $urandom % 80);
      2:       return request_flit(1'b1, 3'd1, 8'h02, $urandom);
      3:       return request_flit(1'b0, 3'd1, 8'h07, 32'd0);
      4:       return request_flit(1'b0, 3'd2 + 3'($urandom % 3), 8'h00, 32'd0);
      5: begin
        logic [63:0] response;
        response     = request_flit(1'b0, 3'd0, 8'h03, $urandom);
        response[49] = 1'b1;
        return response;
      end
      default: return request_flit(1'b0, 3'd1, 8'($urandom % 5), 32'd0);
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

  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    restart_left  = 0;
    unknown_total = 0;
    ring_tag      = 0;
    drive_idle_observation();
    chunk_ready   = 1'b1;
    chunk_restart = 1'b0;

    // power-on reset, held for two ring cycles
    repeat (2) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // checks start once each synchronized reset has acted
    fork
      begin
        repeat (3) @(posedge core_clk);
        core_check = 1'b1;
      end
      begin
        repeat (3) @(posedge ring_clk);
        ring_check = 1'b1;
      end
    join
    $display("XCHECK PHASE idle at %0t", $realtime);
    repeat (IDLE_RING_CYCLES) @(posedge ring_clk);

    // traffic with a core reset and a ring reset of the shortest length
    $display("XCHECK PHASE traffic at %0t", $realtime);
    core_traffic = 1'b1;
    ring_traffic = 1'b1;
    repeat (TRAFFIC_RING_CYCLES / 4) @(posedge ring_clk);
    $display("XCHECK PHASE core_reset at %0t", $realtime);
    core_reset_pulse();
    repeat (TRAFFIC_RING_CYCLES / 4) @(posedge ring_clk);
    $display("XCHECK PHASE ring_reset at %0t", $realtime);
    ring_reset_pulse();
    repeat (TRAFFIC_RING_CYCLES / 2) @(posedge ring_clk);

    // drain with idle inputs
    $display("XCHECK PHASE drain at %0t", $realtime);
    core_traffic = 1'b0;
    ring_traffic = 1'b0;
    repeat (DRAIN_RING_CYCLES) @(posedge ring_clk);

    foreach (samples[name])
      $display("XCHECK SIGNAL %s samples %0d unknown %0d", name, samples[name], unknowns[name]);
    $display("XCHECK DONE unknown %0d", unknown_total);
    if (unknown_total != 0)
      $error("XCHECK %0d unknown samples", unknown_total);
    $finish;
  end

endmodule
