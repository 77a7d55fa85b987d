// ----------------------------------------------------------------------------
// mtu_ring_master.sv  configuration ring master for testbenches
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

// Every flit that comes back must be the response of the transaction
// outstanding or, bit for bit, a flit sent to pass through (send_foreign).
module mtu_ring_master #(
  parameter int TIMEOUT_CYCLES = 400
) (
  input  wire        ring_clk,
  input  wire        monitor_enable,
  output reg         send_valid,
  output reg  [63:0] send_data,
  input  wire        receive_valid,
  input  wire [63:0] receive_data
);

  // ==========================================================================
  // Flit fields
  // ==========================================================================
  function automatic logic [63:0] make_flit(
    input logic        write,
    input logic        response,
    input logic [1:0]  status,
    input logic [3:0]  unit_hop,
    input logic [2:0]  node_hop,
    input logic [7:0]  index,
    input logic [31:0] data,
    input logic [12:0] tag
  );
    logic [63:0] flit;
    flit[31:0]  = data;
    flit[39:32] = index;
    flit[42:40] = node_hop;
    flit[46:43] = unit_hop;
    flit[48:47] = status;
    flit[49]    = response;
    flit[50]    = write;
    flit[63:51] = tag;
    return flit;
  endfunction

  function automatic logic [31:0] flit_data(input logic [63:0] flit);
    return flit[31:0];
  endfunction

  function automatic logic [1:0] flit_status(input logic [63:0] flit);
    return flit[48:47];
  endfunction

  function automatic logic [12:0] flit_tag(input logic [63:0] flit);
    return flit[63:51];
  endfunction

  function automatic logic flit_response(input logic [63:0] flit);
    return flit[49];
  endfunction

  // Expected output of a flit that the unit does not take: responses pass
  // unchanged, requests lose one unit hop.
  function automatic logic [63:0] passed_flit(input logic [63:0] flit);
    logic [63:0] result;
    result = flit;
    if (!flit[49])
      result[46:43] = flit[46:43] - 4'd1;
    return result;
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================
  int          error_count;
  int          flits_sent;
  int          flits_received;
  logic [63:0] send_queue[$];
  logic [63:0] expected_pass[$];
  logic        outstanding;
  logic [12:0] outstanding_tag;
  logic        response_arrived;
  logic [63:0] response_flit;
  realtime     response_time;
  logic [12:0] next_tag;
  string       name;
  bit          verbose;

  initial begin
    error_count      = 0;
    flits_sent       = 0;
    flits_received   = 0;
    outstanding      = 1'b0;
    outstanding_tag  = '0;
    response_arrived = 1'b0;
    response_flit    = '0;
    response_time    = 0.0;
    next_tag         = 13'h0100;
    name             = "ring";
    verbose          = 1'b0;
    send_valid       = 1'b0;
    send_data        = '0;
  end

  task automatic report_error(input string message);
    error_count++;
    $display("ERROR %0t %s: %s", $time, name, message);
  endtask

  // ==========================================================================
  // Drive
  // ==========================================================================
  always @(posedge ring_clk) begin
    if (send_queue.size() > 0) begin
      send_valid <= 1'b1;
      send_data  <= send_queue.pop_front();
      flits_sent++;
    end
    else begin
      send_valid <= 1'b0;
      send_data  <= '0;
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================
  always @(posedge ring_clk) begin
    if (monitor_enable && receive_valid === 1'b1) begin
      int found;
      flits_received++;
      found = -1;
      foreach (expected_pass[position])
        if (found < 0 && expected_pass[position] === receive_data)
          found = position;
      if (found >= 0)
        expected_pass.delete(found);
      else if (outstanding && receive_data[49] === 1'b1 && receive_data[63:51] === outstanding_tag) begin
        response_flit    = receive_data;
        response_time    = $realtime;
        response_arrived = 1'b1;
        outstanding      = 1'b0;
        if (verbose)
          $display("%0t %s: response %016h", $time, name, receive_data);
      end
      else
        report_error($sformatf("unexpected flit %016h", receive_data));
    end
    else if (monitor_enable && receive_valid !== 1'b0)
      report_error("ring_out_valid is unknown");
  end

  // ==========================================================================
  // Transactions
  // ==========================================================================
  // One request to this unit, with the response returned whole. A response
  // that does not come within TIMEOUT_CYCLES, or before cancel, is an error
  // unless may_drop is set (a ring reset in flight). got_response is then 0.
  task automatic access(
    input  logic        write,
    input  logic [3:0]  unit_hop,
    input  logic [2:0]  node_hop,
    input  logic [7:0]  index,
    input  logic [31:0] data,
    input  logic [12:0] tag,
    input  logic        may_drop,
    output logic        got_response,
    output logic [63:0] response
  );
    int waited;
    if (outstanding)
      report_error("access started with a transaction outstanding");
    outstanding_tag  = tag;
    response_arrived = 1'b0;
    outstanding      = 1'b1;
    send_queue.push_back(make_flit(write, 1'b0, 2'd0, unit_hop, node_hop, index, data, tag));
    if (verbose)
      $display("%0t %s: request %016h", $time, name, make_flit(write, 1'b0, 2'd0, unit_hop, node_hop, index, data, tag));
    waited = 0;
    while (!response_arrived && outstanding && waited < TIMEOUT_CYCLES) begin
      @(posedge ring_clk);
      waited++;
    end
    got_response = response_arrived;
    response     = response_flit;
    if (!response_arrived) begin
      outstanding = 1'b0;
      if (!may_drop)
        report_error($sformatf("no response to %s of node %0d index %0h tag %0h",
                               write ? "write" : "read", node_hop, index, tag));
    end
    response_arrived = 1'b0;
  endtask

  // Field check of a response against its request: the node fills in the
  // response bit, status and read data and leaves the other fields as it
  // took them (unit hop 0, node hop counted down at the target). With
  // check_data clear the data field is not compared.
  task automatic check_response(
    input logic [63:0] response,
    input logic        write,
    input logic [2:0]  node_hop_left,
    input logic [7:0]  index,
    input logic [12:0] tag,
    input logic [1:0]  status,
    input logic        check_data,
    input logic [31:0] data
  );
    logic [63:0] expected;
    logic [63:0] care;
    expected = make_flit(write, 1'b1, status, 4'd0, node_hop_left, index, data, tag);
    care     = {64{1'b1}};
    if (!check_data)
      care[31:0] = '0;
    if (((response ^ expected) & care) !== 64'd0)
      report_error($sformatf("response %016h, expected %016h (mask %016h)", response, expected, care));
  endtask

  // Read of a register that must answer with status 0
  task automatic read(
    input  logic [2:0]  node,
    input  logic [7:0]  index,
    output logic [31:0] data
  );
    logic        got;
    logic [63:0] response;
    logic [12:0] tag;
    tag = next_tag;
    next_tag++;
    access(1'b0, 4'd0, node, index, 32'd0, tag, 1'b0, got, response);
    data = response[31:0];
    if (got)
      check_response(response, 1'b0, 3'd0, index, tag, 2'd0, 1'b0, 32'd0);
  endtask

  // Write of a register that must answer with status 0 and return the
  // written data unchanged
  task automatic write(
    input logic [2:0]  node,
    input logic [7:0]  index,
    input logic [31:0] data
  );
    logic        got;
    logic [63:0] response;
    logic [12:0] tag;
    tag = next_tag;
    next_tag++;
    access(1'b1, 4'd0, node, index, data, tag, 1'b0, got, response);
    if (got)
      check_response(response, 1'b1, 3'd0, index, tag, 2'd0, 1'b1, data);
  endtask

  // Read that must return the given value
  task automatic read_check(
    input logic [2:0]  node,
    input logic [7:0]  index,
    input logic [31:0] expected
  );
    logic [31:0] data;
    read(node, index, data);
    if (data !== expected)
      report_error($sformatf("node %0d index %0h read %08h, expected %08h", node, index, data, expected));
  endtask

  // ==========================================================================
  // Foreign traffic
  // ==========================================================================
  // A flit not addressed to this unit: its passed form must come out once.
  task automatic send_foreign(input logic [63:0] flit);
    if (!flit[49] && flit[46:43] == 4'd0)
      report_error("send_foreign given a request for this unit");
    expected_pass.push_back(passed_flit(flit));
    send_queue.push_back(flit);
  endtask

  // A flit that must have no effect and bring nothing back (a request sent
  // while the ring is in reset)
  task automatic send_ignored(input logic [63:0] flit);
    send_queue.push_back(flit);
  endtask

  // Wait until all sent flits have left and every expected flit came back
  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || expected_pass.size() > 0 || outstanding) && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (expected_pass.size() > 0)
      report_error($sformatf("%0d passed flits missing, first %016h", expected_pass.size(), expected_pass[0]));
    if (outstanding)
      report_error("transaction still outstanding");
  endtask

  // Forget all expectations (after a ring reset)
  task automatic cancel();
    send_queue.delete();
    expected_pass.delete();
    outstanding      = 1'b0;
    response_arrived = 1'b0;
  endtask

endmodule
