// ----------------------------------------------------------------------------
// mtu_ring_pair_tb.sv  two mtu_top units on one configuration ring
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module mtu_ring_pair_tb;

  localparam int  UNITS        = 2;
  localparam int  SLICES       = 4;
  localparam int  HUB          = 0;
  localparam real WATCHDOG_NS  = 400000.0;
  localparam int  RESET_EDGES  = 6;

  // slice registers
  localparam int  REG_CONTROL    = 8'h00;
  localparam int  REG_FLUSH      = 8'h01;
  localparam int  REG_SEEN       = 8'h02;
  localparam int  REG_INTAKE     = 8'h05;

  // hub registers
  localparam int  REG_ROOT_FLUSH = 8'h00;
  localparam int  REG_PACKET     = 8'h01;
  localparam int  REG_PACE_RATE  = 8'h02;
  localparam int  REG_PACE_BURST = 8'h03;
  localparam int  REG_WRITTEN    = 8'h04;
  localparam int  REG_SENT       = 8'h05;
  localparam int  REG_RESTARTS   = 8'h06;
  localparam int  REG_UNUSED     = 8'h07;

  localparam int  STATUS_DONE     = 0;
  localparam int  STATUS_IN_RESET = 1;
  localparam int  STATUS_NONE     = 2;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  core_period;
  real  trace_period;
  real  ring_period;
  logic core_clk;
  logic trace_clk;
  logic ring_clk;

  initial begin
    core_period  = 0.7407;
    trace_period = 1.0;
    ring_period  = 5.0;
  end

  initial begin
    core_clk = 1'b0;
    #0.001;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    trace_clk = 1'b0;
    #0.002;
    forever #(trace_period / 2.0) trace_clk = ~trace_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #0.003;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Units
  // ==========================================================================
  // Ring stage 0 is the master's output, stage 1 unit 0's and stage 2 unit
  // 1's, which returns to the master.
  logic [UNITS-1:0] core_rst_n;
  logic [UNITS-1:0] trace_rst_n;
  logic [UNITS-1:0] ring_rst_n;
  wire              ring_valid [UNITS+1];
  wire  [63:0]      ring_data  [UNITS+1];
  wire  [255:0]     trace_tdata  [UNITS];
  wire              trace_tvalid [UNITS];
  wire              trace_tlast  [UNITS];
  wire  [84:0]      scan_out     [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    mtu_top u_top (
      .core_clk       (core_clk),
      .trace_clk      (trace_clk),
      .ring_clk       (ring_clk),
      .core_rst_n     (core_rst_n[unit]),
      .trace_rst_n    (trace_rst_n[unit]),
      .ring_rst_n     (ring_rst_n[unit]),
      .obs0_valid     (1'b0),
      .obs0_mask      (32'd0),
      .obs0_warp      (9'd0),
      .obs0_op        (4'd0),
      .obs0_addr      (1536'd0),
      .obs1_valid     (1'b0),
      .obs1_mask      (32'd0),
      .obs1_warp      (9'd0),
      .obs1_op        (4'd0),
      .obs1_addr      (1536'd0),
      .obs2_valid     (1'b0),
      .obs2_mask      (32'd0),
      .obs2_warp      (9'd0),
      .obs2_op        (4'd0),
      .obs2_addr      (1536'd0),
      .obs3_valid     (1'b0),
      .obs3_mask      (32'd0),
      .obs3_warp      (9'd0),
      .obs3_op        (4'd0),
      .obs3_addr      (1536'd0),
      .trace_tdata    (trace_tdata[unit]),
      .trace_tvalid   (trace_tvalid[unit]),
      .trace_tlast    (trace_tlast[unit]),
      .trace_tready   (1'b1),
      .ring_in_valid  (ring_valid[unit]),
      .ring_in_data   (ring_data[unit]),
      .ring_out_valid (ring_valid[unit+1]),
      .ring_out_data  (ring_data[unit+1]),
      .scan_en        (1'b0),
      .scan_in        (85'd0),
      .scan_out       (scan_out[unit])
    );
  end

  logic monitor_enable;

  mtu_ring_master u_master (
    .ring_clk       (ring_clk),
    .monitor_enable (monitor_enable),
    .send_valid     (ring_valid[0]),
    .send_data      (ring_data[0]),
    .receive_valid  (ring_valid[UNITS]),
    .receive_data   (ring_data[UNITS])
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  int          bench_errors;
  int          accesses;
  int          cut_accesses;
  int          cut_writes;
  int          cut_writes_made;
  logic [12:0] tag;
  bit          verbose;

  function void fail(input string message);
    bench_errors++;
    if (bench_errors <= 30)
      $display("ERROR %0t %s", $time, message);
  endfunction

  function int total_errors();
    return bench_errors + u_master.error_count;
  endfunction

  // Actions are placed 0.3 of a ring period after an edge, where the count
  // has settled.
  longint ring_edge;

  initial ring_edge = 0;

  always @(posedge ring_clk)
    ring_edge++;

  task automatic after_edge(input longint target);
    while (ring_edge < target) begin
      @(posedge ring_clk);
      #(ring_period * 0.3);
    end
  endtask

  // ==========================================================================
  // Access by unit
  // ==========================================================================
  // One transaction with the status expected. The data field comes back as
  // sent, except in a read that is done, which carries the register.
  task automatic unit_access(
    input  int          unit,
    input  bit          write,
    input  int          node,
    input  int          index,
    input  logic [31:0] data,
    input  int          status,
    output logic [31:0] read_data
  );
    logic        got;
    logic [63:0] response;
    tag++;
    accesses++;
    u_master.access(write, 4'(unit), 3'(node), 8'(index), data, tag, 1'b1, got, response);
    read_data = response[31:0];
    if (!got)
      fail($sformatf("unit %0d node %0d index %02h: no response to %s", unit, node, index,
                     write ? "write" : "read"));
    else if (response[48:47] != 2'(status))
      fail($sformatf("unit %0d node %0d index %02h: %s answered with status %0d, expected %0d", unit, node,
                     index, write ? "write" : "read", response[48:47], status));
    else
      u_master.check_response(response, write, 3'd0, 8'(index), tag, 2'(status),
                              write || status != STATUS_DONE, data);
  endtask

  task automatic unit_write(input int unit, input int node, input int index, input logic [31:0] data);
    logic [31:0] ignored;
    unit_access(unit, 1'b1, node, index, data, STATUS_DONE, ignored);
  endtask

  task automatic unit_read(input int unit, input int node, input int index, output logic [31:0] data);
    unit_access(unit, 1'b0, node, index, 32'd0, STATUS_DONE, data);
  endtask

  task automatic unit_expect(input int unit, input int node, input int index, input logic [31:0] expected);
    logic [31:0] data;
    unit_read(unit, node, index, data);
    if (data !== expected)
      fail($sformatf("unit %0d node %0d index %02h read %08h, expected %08h", unit, node, index, data,
                     expected));
  endtask

  task automatic unit_status(input int unit, input bit write, input int node, input int index, input int status);
    logic [31:0] ignored;
    unit_access(unit, write, node, index, 32'h0000_5a5a, status, ignored);
  endtask

  // ==========================================================================
  // Values that differ between units and nodes
  // ==========================================================================
  function automatic logic [31:0] flush_value(input int unit, input int node);
    return 32'h0100 * (unit + 1) + 32'h11 * node;
  endfunction

  function automatic logic [31:0] root_flush_value(input int unit);
    return 32'h0500 + 32'h0100 * unit;
  endfunction

  function automatic logic [31:0] packet_value(input int unit);
    return 32'h21 + 32'h11 * unit;
  endfunction

  function automatic logic [31:0] burst_value(input int unit);
    return 32'h05 + 32'h05 * unit;
  endfunction

  function automatic logic [31:0] control_value(input int unit, input int node);
    return (unit == 0 && node == 2) ? 32'h0 : 32'h1;
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic power_up();
    core_rst_n  = '0;
    trace_rst_n = '0;
    ring_rst_n  = '0;
    repeat (6) @(posedge ring_clk);
    u_master.verbose = verbose;
    monitor_enable   = 1'b1;
    #(ring_period * 0.3);
    ring_rst_n = '1;
    @(posedge trace_clk);
    trace_rst_n <= '1;
    repeat (20) @(posedge trace_clk);
    #(core_period * 0.3);
    core_rst_n = '1;
    repeat (40) @(posedge core_clk);
    repeat (4) @(posedge ring_clk);
  endtask

  // Long enough for the hub and the slices to see the core reset through
  // their synchronizers
  task automatic core_reset(input int unit, input bit assert_reset);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n[unit] = !assert_reset;
    repeat (20) @(posedge core_clk);
    repeat (4) @(posedge ring_clk);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  task automatic reset_values();
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_expect(unit, HUB, REG_ROOT_FLUSH, 32'h40);
      unit_expect(unit, HUB, REG_PACKET, 32'h10);
      unit_expect(unit, HUB, REG_PACE_RATE, 32'h0);
      unit_expect(unit, HUB, REG_PACE_BURST, 32'h10);
      for (int node = 1; node <= SLICES; node++) begin
        unit_expect(unit, node, REG_CONTROL, 32'h1);
        unit_expect(unit, node, REG_FLUSH, 32'h40);
        unit_expect(unit, node, REG_SEEN, 32'h0);
      end
    end
  endtask

  // Every write goes out before any read-back, so that a request taken by
  // the wrong unit shows up as the other unit's value.
  task automatic write_both_units();
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_write(unit, HUB, REG_ROOT_FLUSH, root_flush_value(unit));
      unit_write(unit, HUB, REG_PACKET, packet_value(unit));
      unit_write(unit, HUB, REG_PACE_BURST, burst_value(unit));
      for (int node = 1; node <= SLICES; node++) begin
        unit_write(unit, node, REG_FLUSH, 32'hffff_0000 | flush_value(unit, node));
        unit_write(unit, node, REG_CONTROL, control_value(unit, node));
      end
    end
  endtask

  task automatic check_core_values(input int unit);
    unit_expect(unit, HUB, REG_ROOT_FLUSH, root_flush_value(unit));
    for (int node = 1; node <= SLICES; node++) begin
      unit_expect(unit, node, REG_FLUSH, flush_value(unit, node));
      unit_expect(unit, node, REG_CONTROL, control_value(unit, node));
    end
  endtask

  task automatic check_trace_values(input int unit);
    unit_expect(unit, HUB, REG_PACKET, packet_value(unit));
    unit_expect(unit, HUB, REG_PACE_BURST, burst_value(unit));
  endtask

  task automatic check_both_units();
    for (int unit = UNITS - 1; unit >= 0; unit--) begin
      check_core_values(unit);
      check_trace_values(unit);
    end
  endtask

  // Writes to counters and accesses to unused indices, with the counters
  // unchanged after them
  task automatic read_only_writes();
    logic [31:0] value_before;
    logic [31:0] value_after;
    int          counters [3] = '{REG_WRITTEN, REG_SENT, REG_RESTARTS};
    for (int unit = 0; unit < UNITS; unit++) begin
      for (int item = 0; item < 3; item++) begin
        unit_read(unit, HUB, counters[item], value_before);
        unit_status(unit, 1'b1, HUB, counters[item], STATUS_NONE);
        unit_read(unit, HUB, counters[item], value_after);
        if (value_after !== value_before)
          fail($sformatf("unit %0d hub index %02h changed from %08h to %08h by a write with status 2", unit,
                         counters[item], value_before, value_after));
      end
      for (int node = 1; node <= SLICES; node++) begin
        unit_status(unit, 1'b1, node, REG_SEEN, STATUS_NONE);
        unit_status(unit, 1'b1, node, REG_INTAKE, STATUS_NONE);
        unit_expect(unit, node, REG_SEEN, 32'h0);
      end
      unit_status(unit, 1'b0, HUB, REG_UNUSED, STATUS_NONE);
      unit_status(unit, 1'b1, 3, 8'h06, STATUS_NONE);
    end
  endtask

  // One unit's core domain in reset: its core registers answer with status
  // 1, unused indices too, and its trace registers and the other unit answer
  // as usual. The reset returns the core registers to their reset values.
  task automatic core_reset_one(input int unit);
    int other;
    other = 1 - unit;
    core_reset(unit, 1'b1);
    unit_status(unit, 1'b0, HUB, REG_ROOT_FLUSH, STATUS_IN_RESET);
    unit_expect(other, HUB, REG_ROOT_FLUSH, root_flush_value(other));
    unit_status(unit, 1'b1, HUB, REG_ROOT_FLUSH, STATUS_IN_RESET);
    unit_status(unit, 1'b0, HUB, REG_WRITTEN, STATUS_IN_RESET);
    unit_status(unit, 1'b1, HUB, REG_UNUSED, STATUS_IN_RESET);
    for (int node = 1; node <= SLICES; node++) begin
      unit_status(unit, 1'b0, node, REG_FLUSH, STATUS_IN_RESET);
      unit_expect(other, node, REG_FLUSH, flush_value(other, node));
      unit_status(unit, 1'b1, node, REG_CONTROL, STATUS_IN_RESET);
      unit_status(unit, 1'b1, node, REG_SEEN, STATUS_IN_RESET);
    end
    check_trace_values(unit);
    unit_write(other, 1, REG_FLUSH, flush_value(other, 1));
    check_core_values(other);
    check_trace_values(other);
    core_reset(unit, 1'b0);
    unit_expect(unit, HUB, REG_ROOT_FLUSH, 32'h40);
    for (int node = 1; node <= SLICES; node++) begin
      unit_expect(unit, node, REG_FLUSH, 32'h40);
      unit_expect(unit, node, REG_CONTROL, 32'h1);
    end
    check_trace_values(unit);
    check_core_values(other);
    unit_write(unit, HUB, REG_ROOT_FLUSH, root_flush_value(unit));
    for (int node = 1; node <= SLICES; node++) begin
      unit_write(unit, node, REG_FLUSH, flush_value(unit, node));
      unit_write(unit, node, REG_CONTROL, control_value(unit, node));
    end
    check_core_values(unit);
  endtask

  // Ring edges from the edge that sends a request to the edge at which the
  // master takes its response, the least of a few tries
  task automatic round_trip(input int unit, input int node, input int index, output int edges);
    realtime     sent;
    logic        got;
    logic [63:0] response;
    edges = 1000;
    for (int trial = 0; trial < 4; trial++) begin
      @(posedge ring_clk);
      #(ring_period * 0.3);
      tag++;
      sent = $realtime - ring_period * 0.3 + ring_period;
      u_master.access(1'b0, 4'(unit), 3'(node), 8'(index), 32'd0, tag, 1'b1, got, response);
      if (!got)
        fail($sformatf("unit %0d node %0d index %02h: no response to read", unit, node, index));
      else if (int'((u_master.response_time - sent) / ring_period + 0.5) < edges)
        edges = int'((u_master.response_time - sent) / ring_period + 0.5);
    end
  endtask

  // A ring reset of one unit while a transaction to it is inside it. The
  // reset acts at edge send + offset, where the unit took the request at
  // send + 1 + unit. The transaction must end without a response, and a
  // write may still have been made. The master forgets the transaction
  // once the reset has acted, so any late response fails in its monitor.
  //
  // After the release the unit's synchronizer holds it in reset for two
  // more ring edges. A request that reaches it at the second edge after the
  // release must be lost, and one at the third must be answered. A flit
  // that the master sends at edge E reaches unit u at edge E + 1 + u.
  task automatic ring_reset_in_flight(input int unit, input int node, input int offset, input bit write);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic        got;
    logic [63:0] response;
    logic        done;
    longint      send_edge;
    longint      release_edge;
    int          other;
    logic [12:0] cut_tag;
    other     = 1 - unit;
    old_value = 32'h0700 + 32'(offset);
    new_value = 32'h0900 + 32'(offset);
    unit_write(unit, node, REG_FLUSH, old_value);

    @(posedge ring_clk);
    #(ring_period * 0.3);
    send_edge = ring_edge + 1;
    tag++;
    cut_tag = tag;
    done    = 1'b0;
    fork
      begin
        u_master.access(write, 4'(unit), 3'(node), 8'(REG_FLUSH), write ? new_value : 32'd0, cut_tag, 1'b1,
                        got, response);
        done = 1'b1;
      end
    join_none

    // the synchronizer makes the reset act three edges after it is asserted
    after_edge(send_edge + offset - 3);
    ring_rst_n[unit] = 1'b0;
    after_edge(send_edge + offset);
    u_master.cancel();
    wait (done);
    if (got)
      fail($sformatf("unit %0d answered a %s cut by its ring reset %0d edges after it was sent: %016h", unit,
                     write ? "write" : "read", offset, response));

    // probe and first access back to back
    release_edge = send_edge + offset - 3 + RESET_EDGES;
    fork
      begin
        after_edge(release_edge);
        ring_rst_n[unit] = 1'b1;
      end
    join_none
    after_edge(release_edge - unit);
    u_master.send_ignored(u_master.make_flit(1'b0, 1'b0, 2'd0, 4'(unit), 3'd0, 8'(REG_PACKET), 32'd0,
                                             13'h0042));
    unit_read(unit, node, REG_FLUSH, value);
    cut_accesses++;
    if (write)
      cut_writes++;
    if (write && value === new_value)
      cut_writes_made++;
    if (value !== old_value && !(write && value === new_value))
      fail($sformatf("unit %0d node %0d flush_cycles %08h after a ring reset, expected %08h%s", unit, node,
                     value, old_value, write ? $sformatf(" or %08h", new_value) : ""));
    unit_expect(other, node, REG_FLUSH, flush_value(other, node));
    unit_write(unit, node, REG_FLUSH, flush_value(unit, node));
    unit_expect(unit, node, REG_FLUSH, flush_value(unit, node));
    check_trace_values(unit);
  endtask

  // A ring reset of the first unit after a request for the second has passed
  // it, held until the second unit's response has come straight back to the
  // master
  task automatic first_unit_reset_passed();
    logic        got;
    logic [63:0] response;
    longint      send_edge;
    @(posedge ring_clk);
    #(ring_period * 0.3);
    send_edge = ring_edge + 1;
    tag++;
    fork
      begin
        after_edge(send_edge);
        ring_rst_n[0] = 1'b0;
      end
    join_none
    u_master.access(1'b0, 4'd1, 3'd4, 8'(REG_FLUSH), 32'd0, tag, 1'b1, got, response);
    if (!got)
      fail("unit 1 node 4 index 01: no response to a read that had passed the first unit before its ring reset");
    else begin
      u_master.check_response(response, 1'b0, 3'd0, 8'(REG_FLUSH), tag, 2'd0, 1'b1, flush_value(1, 4));
      if (ring_edge < send_edge + 3)
        fail($sformatf("unit 1 answered %0d edges after the send, before the first unit's reset had acted",
                       ring_edge - send_edge));
    end
    after_edge(ring_edge + 1);
    ring_rst_n[0] = 1'b1;
    after_edge(ring_edge + 2);
    unit_expect(0, 4, REG_FLUSH, flush_value(0, 4));
    unit_expect(1, 4, REG_FLUSH, flush_value(1, 4));
  endtask

  task automatic ring_resets();
    int edges;
    int first;
    int last;
    for (int unit = 0; unit < UNITS; unit++) begin
      round_trip(unit, SLICES, REG_FLUSH, edges);
      first = 2;
      last  = edges - 4 + unit;
      $display("unit %0d: round trip to slice 3 %0d ring edges, ring reset acting at edges %0d to %0d", unit,
               edges, first, last);
      if (last < first + 4 || last > 40)
        fail($sformatf("unit %0d: a round trip of %0d edges leaves no window for a reset in flight", unit,
                       edges));
      else begin
        for (int offset = first; offset <= last; offset++)
          ring_reset_in_flight(unit, SLICES, offset, offset % 2 == 0);
        ring_reset_in_flight(unit, 1, first + 2, 1'b1);
      end
    end
    first_unit_reset_passed();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    bench_errors    = 0;
    accesses        = 0;
    cut_accesses    = 0;
    cut_writes      = 0;
    cut_writes_made = 0;
    tag             = 13'h0100;
    monitor_enable  = 1'b0;
    core_rst_n      = '0;
    trace_rst_n     = '0;
    ring_rst_n      = '0;
    verbose         = $test$plusargs("verbose");

    power_up();
    reset_values();
    write_both_units();
    check_both_units();
    read_only_writes();
    check_both_units();
    core_reset_one(0);
    core_reset_one(1);
    ring_resets();
    check_both_units();
    u_master.wait_idle(100);

    $display("accesses %0d, flits sent %0d, flits received %0d", accesses, u_master.flits_sent,
             u_master.flits_received);
    $display("ring resets in flight %0d, cut writes %0d, of which made %0d", cut_accesses, cut_writes,
             cut_writes_made);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else begin
      $error("%0d errors", total_errors());
      $display("BENCH FAIL: %0d errors", total_errors());
    end
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #(WATCHDOG_NS);
    $error("watchdog");
    $display("BENCH FAIL: watchdog at %0t", $time);
    $finish;
  end

endmodule
