// ----------------------------------------------------------------------------
// mtu_top_tb.sv  self-checking testbench of mtu_top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module mtu_top_tb;

  import mtu_model_pkg::*;
  import mtu_trace_pkg::*;

  localparam int    SLICES         = 4;
  localparam int    HUB            = 0;
  localparam real   WATCHDOG_NS    = 40000.0;
  localparam int    DIRECTED_GAP   = 12;

  // slice registers
  localparam int    REG_CONTROL    = 0;
  localparam int    REG_FLUSH      = 1;
  localparam int    REG_SEEN       = 2;
  localparam int    REG_ADMITTED   = 3;
  localparam int    REG_DROPS      = 4;
  localparam int    REG_INTAKE     = 5;

  // hub registers
  localparam int    REG_ROOT_FLUSH = 0;
  localparam int    REG_PACKET     = 1;
  localparam int    REG_PACE_RATE  = 2;
  localparam int    REG_PACE_BURST = 3;
  localparam int    REG_WRITTEN    = 4;
  localparam int    REG_SENT       = 5;
  localparam int    REG_RESTARTS   = 6;

  // trace_tready patterns
  localparam int    READY_ALWAYS   = 0;
  localparam int    READY_LOW      = 1;
  localparam int    READY_RANDOM   = 2;
  localparam int    READY_ALTERNATE = 3;
  localparam int    READY_BURST    = 4;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  core_period;
  real  trace_period;
  real  ring_period;
  logic core_clk;
  logic trace_clk;
  logic ring_clk;
  logic core_hold;
  logic trace_hold;
  logic ring_hold;

  initial begin
    core_period  = 0.7407;
    trace_period = 1.0;
    ring_period  = 5.0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.7407;
  end

  // A held clock stays low, so a short reset of another domain can be
  // placed between two of its edges.
  initial begin
    core_clk  = 1'b0;
    core_hold = 1'b0;
    #0.001;
    forever begin
      #(core_period / 2.0);
      if (core_clk)
        core_clk = 1'b0;
      else if (!core_hold)
        core_clk = 1'b1;
    end
  end

  initial begin
    trace_clk  = 1'b0;
    trace_hold = 1'b0;
    #0.002;
    forever begin
      #(trace_period / 2.0);
      if (trace_clk)
        trace_clk = 1'b0;
      else if (!trace_hold)
        trace_clk = 1'b1;
    end
  end

  initial begin
    ring_clk  = 1'b0;
    ring_hold = 1'b0;
    #0.003;
    forever begin
      #(ring_period / 2.0);
      if (ring_clk)
        ring_clk = 1'b0;
      else if (!ring_hold)
        ring_clk = 1'b1;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                core_rst_n;
  logic                trace_rst_n;
  logic                ring_rst_n;
  logic [SLICES-1:0]   obs_valid;
  logic [31:0]         obs_mask [SLICES];
  logic [8:0]          obs_warp [SLICES];
  logic [3:0]          obs_op   [SLICES];
  logic [1535:0]       obs_addr [SLICES];
  wire  [255:0]        trace_tdata;
  wire                 trace_tvalid;
  wire                 trace_tlast;
  logic                trace_tready;
  wire                 ring_in_valid;
  wire  [63:0]         ring_in_data;
  wire                 ring_out_valid;
  wire  [63:0]         ring_out_data;
  logic [84:0]         scan_in;
  wire  [84:0]         scan_out;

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
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  logic ring_monitor_enable;

  mtu_ring_master u_ring (
    .ring_clk       (ring_clk),
    .monitor_enable (ring_monitor_enable),
    .send_valid     (ring_in_valid),
    .send_data      (ring_in_data),
    .receive_valid  (ring_out_valid),
    .receive_data   (ring_out_data)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string             test_name;
  bit                verbose;
  int                bench_errors;
  trace_word_decoder decoder;
  trace_port_monitor monitor;
  mtu_record_matcher matcher [SLICES];

  // traffic
  bit                traffic_on;
  int                density [SLICES];
  int                stride_percent;
  int                bitmap_percent;
  bit                raw_allowed;
  int                empty_mask_percent;
  longint unsigned   slice_random [SLICES];
  bit [47:0]         warp_base [SLICES][512];
  int                recent_warp [SLICES][4];
  int                broken_rank [SLICES];
  mtu_instruction_t  directed [SLICES][$];
  int                directed_wait [SLICES];
  mtu_instruction_t  presented [SLICES];
  longint            core_cycle;
  longint            offered_cycles;
  longint            last_take_cycle;

  // core reset model and epochs
  logic              core_sync_stage1;
  logic              core_sync_stage2;
  bit                slice_enable [SLICES];
  int unsigned       epoch_start [SLICES];
  int unsigned       epoch_offered [SLICES];
  int unsigned       epoch_intake [SLICES];
  int unsigned       delivered_epoch [SLICES];
  int                trace_resets_in_epoch;
  int                restarts_base;

  // trace side
  int                ready_mode;
  int                ready_percent;
  int                ready_low_cycles;
  int                ready_high_cycles;
  int                ready_phase;
  longint unsigned   ready_random;
  bit                trace_reset_arm;
  bit                trace_reset_on_stall;
  int                trace_reset_length;
  int                trace_reset_left;
  bit                trace_reset_holds_core;
  longint            trace_cycle;
  longint            trace_idle_cycles;
  longint            transfers_since_restart;
  bit                restart_pending;
  int                old_words_allowed;
  longint            last_close_core_cycle;
  int                close_words_seen;
  bit                stall_seen;
  logic [255:0]      recent_words[$];

  // scan pins in func
  bit                scan_toggle;
  bit                scan_check;
  longint unsigned   scan_random;
  logic [84:0]       scan_rose;
  logic [84:0]       scan_fell;
  int                scan_changes;
  longint            scan_samples;

  // main
  longint unsigned   main_random;
  logic [12:0]       ring_tag;

  // ==========================================================================
  // Utility functions
  // ==========================================================================
  function automatic longint unsigned next_random(inout longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic int random_below(inout longint unsigned state, input int limit);
    longint unsigned value;
    value = next_random(state);
    return int'((value >> 11) % longint'(limit));
  endfunction

  function automatic bit [47:0] random48(inout longint unsigned state);
    longint unsigned value;
    value = next_random(state);
    return value[47:0];
  endfunction

  function void fail(input string message);
    bench_errors++;
    if (bench_errors <= 30)
      $display("ERROR %0t %s", $time, message);
  endfunction

  function int total_errors();
    int mismatches;
    mismatches = 0;
    for (int slice = 0; slice < SLICES; slice++)
      mismatches += int'(matcher[slice].mismatches);
    return bench_errors + u_ring.error_count + decoder.error_count + monitor.error_count + mismatches;
  endfunction

  // ==========================================================================
  // Instruction generator
  // ==========================================================================
  // Forms are mixed by the stride and bitmap shares, the rest raw. Warps
  // repeat often, so that records code against recent bases and strides.
  function automatic mtu_instruction_t make_instruction(input int slice);
    mtu_instruction_t instruction;
    longint unsigned  state;
    int               choice;
    int               size_code;
    int               count;
    int               rank;
    int               position;
    bit [47:0]        base;
    bit [47:0]        stride;
    bit [47:0]        address;
    bit [47:0]        high;
    int               broken;
    bit [8:0]         warp;

    state = slice_random[slice];
    instruction.valid = 1'b1;
    instruction.op    = 4'(random_below(state, 16));
    size_code         = int'(instruction.op[1:0]);
    for (int lane = 0; lane < 32; lane++)
      instruction.address[48*lane +: 48] = random48(state);

    // warp
    if (random_below(state, 2) == 0)
      warp = 9'(recent_warp[slice][random_below(state, 4)]);
    else
      warp = 9'(random_below(state, 512));
    recent_warp[slice][random_below(state, 4)] = int'(warp);
    instruction.warp = warp;

    // mask
    choice = random_below(state, 8);
    case (choice)
      0, 1, 2, 3: instruction.mask = 32'hffff_ffff;
      4:          instruction.mask = 32'd1 << random_below(state, 32);
      5:          instruction.mask = 32'(next_random(state));
      6:          instruction.mask = 32'hffff_ffff >> random_below(state, 32);
      default:    instruction.mask = 32'hffff_ffff << random_below(state, 32);
    endcase
    if (instruction.mask == 32'd0)
      instruction.mask = 32'h8000_0000;
    count = $countones(instruction.mask);

    // base
    choice = random_below(state, 10);
    case (choice)
      0, 1, 2, 3: base = warp_base[slice][warp] + 48'($signed(8'(next_random(state))));
      4, 5:       base = warp_base[slice][warp] + 48'($signed(16'(next_random(state))));
      6:          base = warp_base[slice][warp] + 48'($signed(32'(next_random(state))));
      7:          base = warp_base[slice][warp];
      8:          base = 48'hffff_ffff_ff00 + 48'(random_below(state, 512));
      default:    base = random48(state);
    endcase
    warp_base[slice][warp] = base;

    // lanes
    choice = random_below(state, 100);
    if (choice < stride_percent) begin
      case (random_below(state, raw_allowed ? 7 : 5))
        0:       stride = 48'd0;
        1:       stride = 48'd1 << size_code;
        2:       stride = -(48'd1 << size_code);
        3:       stride = 48'($signed(16'(next_random(state))));
        4:       stride = 48'(random_below(state, 64)) << size_code;
        5:       stride = 48'h8000;
        default: stride = random48(state);
      endcase
      rank = 0;
      for (int lane = 0; lane < 32; lane++)
        if (instruction.mask[lane]) begin
          instruction.address[48*lane +: 48] = base + 48'(48'(rank) * stride);
          rank++;
        end
    end
    else if (choice < stride_percent + bitmap_percent) begin
      rank     = 0;
      position = 0;
      for (int lane = 0; lane < 32; lane++)
        if (instruction.mask[lane]) begin
          if (rank > 0) begin
            position = position + 1 + random_below(state, 2);
            if (position > 63 - (count - 1 - rank))
              position = 63 - (count - 1 - rank);
          end
          address = base + (48'(position) << size_code);
          instruction.address[48*lane +: 48] = address;
          rank++;
        end
    end
    else if (random_below(state, 2) == 0) begin
      // Stride broken only above bit 16 of one step, at ranks 2 to 31 in
      // turn. Its record is raw.
      instruction.mask = 32'hffff_ffff;
      stride           = 48'($signed(16'(next_random(state))));
      high             = 48'd1 << (17 + random_below(state, 31));
      broken           = 2 + broken_rank[slice] % 30;
      broken_rank[slice]++;
      for (int lane = 0; lane < 32; lane++)
        instruction.address[48*lane +: 48] = base + 48'(48'(lane) * stride) +
                                             ((lane >= broken) ? high : 48'd0);
    end
    else begin
      for (int lane = 0; lane < 32; lane++)
        if (instruction.mask[lane]) begin
          if (random_below(state, 2) == 0)
            address = base + 48'($signed(20'(next_random(state))));
          else
            address = random48(state);
          instruction.address[48*lane +: 48] = address;
        end
      instruction.address[48*$clog2(32'(instruction.mask & -instruction.mask)) +: 48] = base;
    end
    slice_random[slice] = state;
    return instruction;
  endfunction

  // Lanes 0, lane and lane + 1 on a 16-bit stride, but lane's offset also
  // carries bits above bit 20. Every step matches the stride in its low 21
  // bits, so only the width of that one offset makes the record raw.
  function automatic mtu_instruction_t wide_lane_instruction(input int lane);
    mtu_instruction_t instruction;
    bit [47:0]        base;
    bit [47:0]        stride;
    bit [47:0]        high;

    instruction.valid = 1'b1;
    instruction.op    = 4'(random_below(main_random, 16));
    instruction.warp  = 9'(random_below(main_random, 512));
    instruction.mask  = 32'd1 | (32'd1 << lane) | ((lane < 31) ? 32'd1 << (lane + 1) : 32'd0);
    for (int position = 0; position < 32; position++)
      instruction.address[48*position +: 48] = random48(main_random);

    base   = random48(main_random);
    stride = 48'($signed(16'(next_random(main_random))));
    high   = (random48(main_random) | (48'd1 << (21 + random_below(main_random, 27)))) & ~48'h1f_ffff;
    instruction.address[0 +: 48]          = base;
    instruction.address[48*lane +: 48]    = base + stride + high;
    if (lane < 31)
      instruction.address[48*(lane+1) +: 48] = base + 2 * stride;
    return instruction;
  endfunction

  // ==========================================================================
  // Core side: observation ports
  // ==========================================================================
  always @(posedge core_clk) begin
    mtu_instruction_t next_instruction;
    longint unsigned  state;
    bit               offered;
    core_cycle++;

    // instructions offered at this edge, taken or dropped at the intake
    for (int slice = 0; slice < SLICES; slice++) begin
      offered = presented[slice].valid && presented[slice].mask != 32'd0 && slice_enable[slice] &&
                core_sync_stage2 === 1'b1;
      if (matcher[slice].intake(presented[slice], offered))
        last_take_cycle = core_cycle;
    end

    // reset synchronizer as the design has it
    if (core_sync_stage2 !== 1'b1) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        epoch_start[slice]     = matcher[slice].taken;
        epoch_offered[slice]   = matcher[slice].offered;
        epoch_intake[slice]    = matcher[slice].intake_drops;
        delivered_epoch[slice] = 0;
        slice_enable[slice]    = 1'b1;
      end
      trace_resets_in_epoch = 0;
      restarts_base         = 0;
    end
    core_sync_stage2 = core_sync_stage1;
    core_sync_stage1 = core_rst_n;

    // next instructions
    if (traffic_on)
      offered_cycles++;
    for (int slice = 0; slice < SLICES; slice++) begin
      state = slice_random[slice];
      if (directed_wait[slice] > 0)
        directed_wait[slice]--;
      if (directed[slice].size() > 0 && directed_wait[slice] == 0) begin
        next_instruction     = directed[slice].pop_front();
        directed_wait[slice] = DIRECTED_GAP;
      end
      else if (traffic_on && random_below(state, 100) < density[slice]) begin
        slice_random[slice] = state;
        next_instruction = make_instruction(slice);
        if (random_below(slice_random[slice], 100) < empty_mask_percent)
          next_instruction.mask = 32'd0;
      end
      else begin
        next_instruction.valid   = 1'b0;
        next_instruction.mask    = 32'(next_random(state));
        next_instruction.warp    = 9'(next_random(state));
        next_instruction.op      = 4'(next_random(state));
        for (int lane = 0; lane < 32; lane++)
          next_instruction.address[48*lane +: 48] = random48(state);
        slice_random[slice] = state;
      end
      presented[slice]       = next_instruction;
      obs_valid[slice]      <= next_instruction.valid;
      obs_mask[slice]       <= next_instruction.mask;
      obs_warp[slice]       <= next_instruction.warp;
      obs_op[slice]         <= next_instruction.op;
      obs_addr[slice]       <= next_instruction.address;
    end
  end

  // ==========================================================================
  // Trace side: sink, decoder and matchers
  // ==========================================================================
  function automatic bit next_ready();
    bit ready;
    case (ready_mode)
      READY_ALWAYS:    ready = 1'b1;
      READY_LOW:       ready = 1'b0;
      READY_RANDOM:    ready = random_below(ready_random, 100) < ready_percent;
      READY_ALTERNATE: ready = trace_cycle[0];
      default: begin
        ready_phase++;
        if (ready_phase >= ready_low_cycles + ready_high_cycles)
          ready_phase = 0;
        ready = ready_phase >= ready_low_cycles;
      end
    endcase
    return ready;
  endfunction

  task automatic take_word(input logic [255:0] word);
    mtu_decoded_record record;
    bit                matched;

    // restart flag
    if (word[0]) begin
      if (!restart_pending)
        fail($sformatf("word %0d has the restart flag with no reset or restart before it", decoder.words));
      restart_pending         = 1'b0;
      old_words_allowed       = 0;
      transfers_since_restart = 0;
    end
    else if (restart_pending) begin
      if (old_words_allowed > 0)
        old_words_allowed--;
      else
        fail($sformatf("word %0d after a reset or restart has no restart flag", decoder.words));
    end
    transfers_since_restart++;
    // A stale buffer entry read after a reset shows up as a repeat of an
    // earlier word. Only the words between a reset and the restart flag are
    // compared, because the generator's payloads can repeat in normal traffic.
    if (restart_pending && !word[0])
      foreach (recent_words[position])
        if (recent_words[position] === word)
          fail($sformatf("word %0d after a reset repeats an earlier word: %064h", decoder.words, word));
    recent_words.push_back(word);
    if (recent_words.size() > 512)
      void'(recent_words.pop_front());
    if (verbose)
      $display("word %0d at core cycle %0d: restart %b close %b first tag %0d tlast %b data %064h", decoder.words,
               core_cycle, word[0], word[1], word[9:2], trace_tlast, word);
    if (word[1]) begin
      close_words_seen++;
      last_close_core_cycle = core_cycle;
    end

    // records
    decoder.push_word(word);
    for (int slice = 0; slice < SLICES; slice++) begin
      while (decoder.records[slice].available() > 0) begin
        record  = decoder.records[slice].pop();
        matched = matcher[slice].check(record);
        if (!matched)
          fail(matcher[slice].last_error);
        else if (matcher[slice].last_sequence >= epoch_start[slice])
          delivered_epoch[slice]++;
      end
    end
  endtask

  always @(posedge trace_clk) begin
    bit port_reset;
    bit transfer;
    trace_cycle++;
    port_reset = trace_rst_n === 1'b0;
    transfer   = monitor.sample(trace_tvalid, trace_tready, trace_tdata, trace_tlast, port_reset);
    if (transfer) begin
      take_word(trace_tdata);
      trace_idle_cycles = 0;
    end
    else
      trace_idle_cycles++;
    stall_seen = trace_tvalid === 1'b1 && trace_tready === 1'b0;

    // trace reset, armed by the main sequence
    if (trace_reset_left > 0) begin
      trace_reset_left--;
      if (trace_reset_left == 0) begin
        trace_rst_n <= 1'b1;
        core_hold    = 1'b0;
      end
    end
    else if (trace_reset_arm && (!trace_reset_on_stall || stall_seen)) begin
      trace_reset_arm  = 1'b0;
      trace_reset_left = trace_reset_length;
      trace_rst_n     <= 1'b0;
      if (trace_reset_holds_core)
        core_hold = 1'b1;
      restart_pending   = 1'b1;
      old_words_allowed = 0;
      trace_resets_in_epoch++;
    end

    // no transfer is offered across a reset edge
    if (trace_reset_left > 0 || (trace_reset_arm && (!trace_reset_on_stall || stall_seen)))
      trace_tready <= 1'b0;
    else
      trace_tready <= next_ready();
  end

  always @(core_rst_n or trace_rst_n or ring_rst_n)
    if (verbose)
      $display("%0t core cycle %0d: core_rst_n %b trace_rst_n %b ring_rst_n %b", $time, core_cycle,
               core_rst_n, trace_rst_n, ring_rst_n);

  // ==========================================================================
  // Scan pins in func
  // ==========================================================================
  always @(negedge core_clk)
    if (scan_toggle && random_below(scan_random, 2) == 0) begin
      logic [84:0] value;
      value        = {21'(next_random(scan_random)), next_random(scan_random)};
      scan_rose    = scan_rose | (value & ~scan_in);
      scan_fell    = scan_fell | (~value & scan_in);
      scan_in      = value;
      scan_changes++;
    end

  // Only bits 0 to 79 are held at 0 in func. Bits 80 to 84 end the top's own
  // chains, which the layout stitches, so on the netlist they show the last
  // flop of each chain and no value can be required of them.
  function automatic void check_scan_out(input string clock);
    if (!scan_check)
      return;
    scan_samples++;
    if (scan_out[79:0] !== 80'd0)
      fail($sformatf("scan_out[79:0] %020h at a %s edge while scan_en is 0", scan_out[79:0], clock));
  endfunction

  always @(posedge core_clk)
    check_scan_out("core");

  always @(posedge trace_clk)
    check_scan_out("trace");

  // ==========================================================================
  // Ring access
  // ==========================================================================
  task automatic ring_read(input int node, input int index, output logic [31:0] data);
    u_ring.read(3'(node), 8'(index), data);
  endtask

  task automatic ring_write(input int node, input int index, input logic [31:0] data);
    u_ring.write(3'(node), 8'(index), data);
  endtask

  task automatic ring_expect(input int node, input int index, input logic [31:0] expected);
    u_ring.read_check(3'(node), 8'(index), expected);
  endtask

  // Access with a given status. The data field comes back unchanged except
  // in a read that is done, whose data is checked when check_data is set.
  task automatic ring_status(
    input bit          write,
    input int          node,
    input int          index,
    input logic [31:0] data,
    input int          status,
    input bit          check_data,
    input logic [31:0] expected
  );
    logic        got;
    logic [63:0] response;
    ring_tag++;
    u_ring.access(write, 4'd0, 3'(node), 8'(index), data, ring_tag, 1'b0, got, response);
    if (got) begin
      if (write || status != 0)
        u_ring.check_response(response, write, node <= 4 ? 3'd0 : 3'(node - 4), 8'(index), ring_tag, 2'(status),
                              1'b1, data);
      else
        u_ring.check_response(response, write, 3'd0, 8'(index), ring_tag, 2'(status), check_data, expected);
    end
  endtask

  // ==========================================================================
  // Sequence tasks
  // ==========================================================================
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic trace_cycles(input int count);
    repeat (count) @(posedge trace_clk);
  endtask

  task automatic set_density(input int value);
    for (int slice = 0; slice < SLICES; slice++)
      density[slice] = value;
  endtask

  // Traffic for exactly the given number of core edges
  task automatic run_traffic(input int cycles);
    if (verbose)
      $display("traffic for %0d cycles from core cycle %0d", cycles, core_cycle);
    @(negedge core_clk);
    traffic_on = 1'b1;
    repeat (cycles) @(negedge core_clk);
    traffic_on = 1'b0;
    core_cycles(1);
  endtask

  // Asynchronous core reset, held for a number of core edges
  task automatic pulse_core_reset(input int edges, input bit hold_trace);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    if (hold_trace)
      trace_hold = 1'b1;
    restart_pending   = 1'b1;
    old_words_allowed = 16;
    repeat (edges) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    trace_hold = 1'b0;
  endtask

  // Trace reset, asserted at a trace edge (optionally one that finds a word
  // presented and not taken) and held for the given edges
  task automatic pulse_trace_reset(input int edges, input bit on_stall, input bit hold_core);
    trace_reset_length     = edges;
    trace_reset_on_stall   = on_stall;
    trace_reset_holds_core = hold_core;
    trace_reset_arm        = 1'b1;
    while (trace_reset_arm || trace_reset_left > 0)
      @(posedge trace_clk);
    trace_cycles(1);
  endtask

  // Ring reset held for the given edges. A transaction cut by it is
  // forgotten once the reset has acted, and any flit after that fails.
  task automatic ring_reset_pulse(input int edges);
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    u_ring.cancel();
    repeat (edges > 3 ? edges - 3 : 0) @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
  endtask

  // Wait until the trace port has been quiet for a while with tready high
  task automatic drain(input int limit_cycles);
    int waited;
    ready_mode = READY_ALWAYS;
    traffic_on = 1'b0;
    waited     = 0;
    trace_cycles(2);
    trace_idle_cycles = 0;
    while (trace_idle_cycles < 400 && waited < limit_cycles) begin
      @(posedge trace_clk);
      waited++;
    end
    if (waited >= limit_cycles)
      fail($sformatf("trace port did not drain within %0d cycles", limit_cycles));
  endtask

  // All complete records out, nothing left in any record decoder
  task automatic check_drained();
    if (!decoder.at_boundary())
      fail("trace stream stopped inside a tag or chunk");
    for (int slice = 0; slice < SLICES; slice++)
      if (decoder.records[slice].pending_bits() != 0)
        fail($sformatf("slice %0d stream stopped with %0d bits of a record", slice,
                       decoder.records[slice].pending_bits()));
  endtask

  // Counters against the bench's counts since the last core reset. An
  // instruction offered right after a taken one counts in intake_drops.
  task automatic check_accounting(input bit exact_delivery);
    logic [31:0] seen;
    logic [31:0] admitted;
    logic [31:0] drops;
    logic [31:0] intake_drops;
    logic [31:0] written;
    logic [31:0] sent;
    logic [31:0] restarts;
    int unsigned offered;
    int unsigned busy;
    int unsigned taken;
    for (int slice = 0; slice < SLICES; slice++) begin
      ring_read(slice + 1, REG_SEEN, seen);
      ring_read(slice + 1, REG_ADMITTED, admitted);
      ring_read(slice + 1, REG_DROPS, drops);
      ring_read(slice + 1, REG_INTAKE, intake_drops);
      offered = matcher[slice].offered - epoch_offered[slice];
      busy    = matcher[slice].intake_drops - epoch_intake[slice];
      taken   = matcher[slice].taken - epoch_start[slice];
      $display("slice %0d: offered %0d taken %0d seen %0d intake drops %0d admitted %0d drops %0d", slice,
               offered, taken, seen, intake_drops, admitted, drops);
      $display("slice %0d: delivered %0d gaps %0d", slice, delivered_epoch[slice], matcher[slice].gaps);
      if (seen != offered)
        fail($sformatf("slice %0d seen %0d, instructions offered %0d", slice, seen, offered));
      if (intake_drops != busy)
        fail($sformatf("slice %0d intake_drops %0d, instructions offered right after a taken one %0d", slice,
                       intake_drops, busy));
      if (seen != admitted + intake_drops + drops)
        fail($sformatf("slice %0d seen %0d is not admitted %0d + intake drops %0d + drops %0d", slice, seen,
                       admitted, intake_drops, drops));
      if (delivered_epoch[slice] > admitted)
        fail($sformatf("slice %0d delivered %0d records, admitted %0d", slice, delivered_epoch[slice], admitted));
      if (exact_delivery && delivered_epoch[slice] != admitted)
        fail($sformatf("slice %0d delivered %0d records, admitted %0d, with no restart", slice,
                       delivered_epoch[slice], admitted));
    end
    ring_read(HUB, REG_WRITTEN, written);
    ring_read(HUB, REG_SENT, sent);
    ring_read(HUB, REG_RESTARTS, restarts);
    $display("hub: words_written %0d words_sent %0d restarts %0d transfers %0d since restart %0d",
             written, sent, restarts, monitor.transfers, transfers_since_restart);
    if (sent != 32'(monitor.transfers))
      fail($sformatf("words_sent %0d, words transferred %0d", sent, monitor.transfers));
    if (trace_resets_in_epoch == 0 && written != 32'(transfers_since_restart))
      fail($sformatf("words_written %0d, words transferred since the restart word %0d", written,
                     transfers_since_restart));
    if (restarts != 32'(restarts_base + trace_resets_in_epoch))
      fail($sformatf("restarts %0d, expected %0d", restarts, restarts_base + trace_resets_in_epoch));
  endtask

  // Reset of all three domains and release, trace first
  task automatic start_up();
    logic [31:0] restarts;
    core_rst_n  = 1'b0;
    ring_rst_n  = 1'b0;
    trace_reset_length     = 12;
    trace_reset_on_stall   = 1'b0;
    trace_reset_holds_core = 1'b0;
    trace_reset_arm        = 1'b1;
    restart_pending        = 1'b1;
    old_words_allowed      = 0;
    repeat (6) @(posedge ring_clk);
    ring_monitor_enable = 1'b1;
    repeat (2) @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b1;
    while (trace_reset_arm || trace_reset_left > 0)
      @(posedge trace_clk);
    trace_cycles(20);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    core_cycles(40);
    ring_read(HUB, REG_RESTARTS, restarts);
    if (restarts > 32'd1)
      fail($sformatf("restarts %0d after the first reset", restarts));
    restarts_base = int'(restarts);
    monitor.packet_words = 16;
  endtask

  task automatic set_packet_words(input int words);
    ring_write(HUB, REG_PACKET, 32'(words));
    monitor.set_packet_words(words);
  endtask

  // The bucket check rests while the two registers change
  task automatic set_pacing(input int rate, input int burst);
    monitor.pace_check = 1'b0;
    ring_write(HUB, REG_PACE_BURST, 32'(burst));
    ring_write(HUB, REG_PACE_RATE, 32'(rate));
    monitor.set_pacing(rate, burst);
    monitor.pace_check = 1'b1;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // With every slice backlogged the root alternates between the leaves, and
  // each leaf between its two slices (A: 0 and 2, B: 1 and 3).
  task automatic check_round_robin(input int first, input int last);
    int leaf_turns;
    int slice_turns;
    int pairs;
    int previous [2];
    leaf_turns  = 0;
    slice_turns = 0;
    pairs       = 0;
    previous[0] = -1;
    previous[1] = -1;
    for (int position = first + 1; position < last; position++) begin
      int slice;
      slice = decoder.chunk_order[position];
      if (slice % 2 != decoder.chunk_order[position-1] % 2)
        leaf_turns++;
      if (previous[slice % 2] >= 0 && previous[slice % 2] != slice)
        slice_turns++;
      previous[slice % 2] = slice;
      pairs++;
    end
    $display("round robin: %0d of %0d chunks change leaf, %0d change slice within the leaf", leaf_turns, pairs,
             slice_turns);
    if (leaf_turns < pairs * 95 / 100 || slice_turns < pairs * 95 / 100)
      fail("the packing tree does not alternate between backlogged slices");
  endtask

  task automatic test_workload();
    logic [31:0] seen;
    logic [31:0] intake_drops;
    real         lanes;
    int          first;
    start_up();
    set_density(100);
    offered_cycles = 0;
    @(negedge core_clk);
    traffic_on = 1'b1;
    repeat (400) @(negedge core_clk);
    first = decoder.chunk_order.size();
    repeat (1400) @(negedge core_clk);
    traffic_on = 1'b0;
    check_round_robin(first, decoder.chunk_order.size());
    drain(6000);
    check_drained();
    check_accounting(1'b1);
    lanes = 0.0;
    for (int slice = 0; slice < SLICES; slice++) begin
      ring_read(slice + 1, REG_SEEN, seen);
      ring_read(slice + 1, REG_INTAKE, intake_drops);
      if (seen != 32'(offered_cycles) || seen - intake_drops != 32'((offered_cycles + 1) / 2))
        fail($sformatf("slice %0d saw %0d and took %0d of %0d instructions offered in consecutive cycles",
                       slice, seen, seen - intake_drops, offered_cycles));
      lanes += 32.0 * real'(seen - intake_drops) / real'(offered_cycles);
    end
    $display("FIGURE classified_lanes_per_cycle %0.3f", lanes / SLICES);
  endtask

  // Each lane 1 to 31 in turn holds the one wide offset, on every slice.
  // The records are short and 12 cycles apart, so all are admitted.
  task automatic wide_lane_sweep();
    int unsigned delivered_before [SLICES];
    for (int slice = 0; slice < SLICES; slice++) begin
      delivered_before[slice] = matcher[slice].delivered;
      for (int lane = 1; lane < 32; lane++)
        directed[slice].push_back(wide_lane_instruction(lane));
    end
    while (directed[0].size() > 0 || directed[1].size() > 0 || directed[2].size() > 0 ||
           directed[3].size() > 0)
      @(posedge core_clk);
    drain(3000);
    for (int slice = 0; slice < SLICES; slice++)
      if (matcher[slice].delivered - delivered_before[slice] != 31)
        fail($sformatf("slice %0d delivered %0d of 31 records with one wide lane", slice,
                       matcher[slice].delivered - delivered_before[slice]));
  endtask

  task automatic test_full_chunks();
    int distinct;
    start_up();
    // Short chunk flushes with a long word flush shift the funnel's
    // alignment without closing words, so the leftovers take every value.
    ring_write(HUB, REG_ROOT_FLUSH, 32'd2000);
    for (int slice = 0; slice < SLICES; slice++)
      ring_write(slice + 1, REG_FLUSH, 32'd6);
    set_density(100);
    for (int round = 0; round < 6; round++) begin
      run_traffic(220);
      density[round % SLICES] = 3;
      run_traffic(60);
      set_density(100);
    end
    drain(8000);
    ring_write(HUB, REG_ROOT_FLUSH, 32'd16);
    drain(2000);
    wide_lane_sweep();
    check_drained();
    check_accounting(1'b1);
    distinct = decoder.distinct_first_tags();
    $display("full chunks %0d %0d %0d %0d, distinct first-tag positions %0d",
             decoder.full_chunks[0], decoder.full_chunks[1], decoder.full_chunks[2],
             decoder.full_chunks[3], distinct);
    for (int slice = 0; slice < SLICES; slice++)
      if (decoder.full_chunks[slice] < 40)
        fail($sformatf("slice %0d sent only %0d full chunks", slice, decoder.full_chunks[slice]));
    if (distinct < 120)
      fail($sformatf("only %0d distinct first-tag positions", distinct));
  endtask

  // Close word timing after a burst: no close before both flush times, and
  // one soon after
  task automatic burst_and_close(input int flush, input int root_flush, input int cycles);
    int  closes;
    longint start_cycle;
    closes = close_words_seen;
    run_traffic(cycles);
    start_cycle = last_take_cycle;
    drain(3000);
    // A burst whose bits fill the last word exactly needs no close word.
    if (close_words_seen == closes) begin
      if (!decoder.at_boundary())
        fail("traffic stopped with no close word");
    end
    else if (last_close_core_cycle - start_cycle < longint'(flush + root_flush) ||
             last_close_core_cycle - start_cycle > longint'(flush + root_flush + 200))
      fail($sformatf("close word %0d core cycles after the last instruction, flush %0d and root flush %0d",
                     last_close_core_cycle - start_cycle, flush, root_flush));
    check_drained();
    for (int slice = 0; slice < SLICES; slice++)
      if (matcher[slice].pending_count() != 0)
        fail($sformatf("slice %0d has %0d records missing after a flush", slice, matcher[slice].pending_count()));
  endtask

  task automatic test_flush_tlast();
    int words;
    int closes;
    int pending;
    start_up();
    ring_expect(HUB, REG_PACKET, 32'h10);
    // no raw records, so that light traffic has no admission drops
    stride_percent = 85;
    bitmap_percent = 15;
    raw_allowed    = 1'b0;
    set_density(20);
    for (int slice = 0; slice < SLICES; slice++)
      ring_write(slice + 1, REG_FLUSH, 32'd40);
    // The word flush is longer than any gap between chunks in a burst, so
    // that the only close word of a burst comes after it.
    ring_write(HUB, REG_ROOT_FLUSH, 32'd60);

    set_packet_words(3);
    burst_and_close(40, 60, 120);
    set_packet_words(1);
    burst_and_close(40, 60, 60);
    set_packet_words(0);
    burst_and_close(40, 60, 200);
    set_packet_words(5);
    set_density(30);
    burst_and_close(40, 60, 300);

    // word flush off: the funnel keeps its bits
    ring_write(HUB, REG_ROOT_FLUSH, 32'd0);
    set_density(10);
    closes = close_words_seen;
    run_traffic(8);
    set_density(0);
    density[1] = 10;
    run_traffic(8);
    core_cycles(400);
    if (close_words_seen != closes)
      fail("close word written while root_flush_cycles is 0");

    // full words still leave while the word flush is off
    set_density(30);
    run_traffic(100);
    core_cycles(400);
    pending = 0;
    for (int slice = 0; slice < SLICES; slice++)
      pending += matcher[slice].pending_count();
    $display("word flush off: %0d records still pending after 400 cycles", pending);
    if (pending > 8)
      fail($sformatf("%0d records held back while root_flush_cycles is 0", pending));
    if (close_words_seen != closes)
      fail("close word written while root_flush_cycles is 0");
    ring_write(HUB, REG_ROOT_FLUSH, 32'd20);
    drain(2000);
    check_drained();

    // chunk flush off on slice 2: one stride record stays in its chunk
    ring_write(3, REG_FLUSH, 32'd0);
    set_density(0);
    density[2]     = 100;
    stride_percent = 100;
    words          = decoder.words;
    run_traffic(1);
    core_cycles(400);
    if (decoder.words != words)
      fail("slice 2 chunk sent while its flush_cycles is 0");
    ring_write(3, REG_FLUSH, 32'd12);
    drain(2000);
    check_drained();
    check_accounting(1'b1);
  endtask

  // Words that a bucket lets out over the given cycles with a full backlog
  function automatic int paced_words(input int rate, input int burst, input int cycles, input int start);
    int depth;
    int bucket;
    int words;
    depth  = (burst == 0 ? 1 : burst) * 256;
    bucket = start;
    words  = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      bucket = bucket + rate > depth ? depth : bucket + rate;
      if (bucket >= 256) begin
        bucket -= 256;
        words++;
      end
    end
    return words;
  endfunction

  task automatic measure_pacing(input int rate, input int burst, input int cycles);
    longint first;
    int     measured;
    int     lowest;
    int     highest;
    set_pacing(rate, burst);
    trace_cycles(60);
    first = monitor.transfers;
    trace_cycles(cycles);
    measured = int'(monitor.transfers - first);
    if (rate == 0) begin
      lowest  = cycles * 9 / 10;
      highest = cycles;
    end
    else begin
      lowest  = paced_words(rate, burst, cycles, 0) - 2;
      highest = paced_words(rate, burst, cycles, (burst == 0 ? 1 : burst) * 256) + 2;
    end
    $display("pace_rate %0d pace_burst %0d: %0d words in %0d cycles, bounds %0d to %0d", rate, burst,
             measured, cycles, lowest, highest);
    if (measured < lowest || measured > highest)
      fail($sformatf("pace_rate %0d pace_burst %0d gave %0d words in %0d cycles", rate, burst, measured, cycles));
  endtask

  task automatic test_pacing();
    longint first;
    int     measured;
    start_up();
    set_density(100);
    traffic_on = 1'b1;
    core_cycles(100);

    measure_pacing(64, 4, 600);
    measure_pacing(0, 4, 300);
    measure_pacing(200, 0, 300);
    measure_pacing(255, 2, 200);
    measure_pacing(1, 1, 300);

    // full bucket: a burst after a pause
    set_pacing(16, 8);
    ready_mode = READY_LOW;
    trace_cycles(700);
    first = monitor.transfers;
    ready_mode = READY_ALWAYS;
    trace_cycles(12);
    measured = int'(monitor.transfers - first);
    $display("pace_rate 16 pace_burst 8: %0d words in 12 cycles after a pause", measured);
    if (measured < 8)
      fail("full bucket does not release its burst");

    traffic_on = 1'b0;
    set_pacing(0, 16);
    drain(8000);
    check_drained();
    check_accounting(1'b1);
  endtask

  task automatic test_backpressure();
    logic [31:0] written;
    logic [31:0] sent;
    start_up();
    empty_mask_percent = 3;
    set_density(100);
    traffic_on = 1'b1;
    core_cycles(150);
    ready_mode = READY_LOW;
    trace_cycles(900);
    ring_read(HUB, REG_WRITTEN, written);
    ring_read(HUB, REG_SENT, sent);
    $display("stalled: words_written %0d words_sent %0d", written, sent);
    if (written - sent < 256 || written - sent > 256 + 4)
      fail($sformatf("drain buffer holds %0d words when stalled", written - sent));

    ready_mode    = READY_RANDOM;
    ready_percent = 30;
    trace_cycles(400);
    ready_mode = READY_ALTERNATE;
    trace_cycles(200);
    ready_mode        = READY_BURST;
    ready_low_cycles  = 37;
    ready_high_cycles = 5;
    trace_cycles(400);
    ready_mode    = READY_RANDOM;
    ready_percent = 85;
    trace_cycles(300);
    traffic_on = 1'b0;
    ready_mode = READY_BURST;
    ready_low_cycles  = 3;
    ready_high_cycles = 2;
    trace_cycles(200);
    drain(8000);
    check_drained();
    check_accounting(1'b1);
  endtask

  task automatic test_core_reset();
    start_up();
    for (int slice = 0; slice < SLICES; slice++)
      ring_write(slice + 1, REG_FLUSH, 32'd25);
    ring_write(HUB, REG_ROOT_FLUSH, 32'd35);
    set_packet_words(0);
    set_density(100);
    ready_mode    = READY_RANDOM;
    ready_percent = 40;
    traffic_on    = 1'b1;
    core_cycles(500);

    // reset while a word waits on the port
    while (!stall_seen)
      @(posedge trace_clk);
    pulse_core_reset(5, 1'b0);
    core_cycles(700);
    for (int slice = 0; slice < SLICES; slice++)
      ring_expect(slice + 1, REG_FLUSH, 32'h40);
    ring_expect(HUB, REG_ROOT_FLUSH, 32'h40);

    // second reset with the port idle
    ready_mode = READY_ALWAYS;
    traffic_on = 1'b0;
    drain(8000);
    traffic_on = 1'b1;
    core_cycles(30);
    pulse_core_reset(3, 1'b0);
    core_cycles(600);
    drain(8000);

    // resets with the buffer empty, the funnel holding bits in the first,
    // at different phases of the trace clock
    ring_write(HUB, REG_ROOT_FLUSH, 32'd0);
    set_density(30);
    for (int round = 0; round < 5; round++) begin
      run_traffic(20 + round * 7);
      drain(3000);
      pulse_core_reset(2 + round, 1'b0);
      core_cycles(20 + round);
    end
    run_traffic(300);
    drain(8000);
    check_drained();
    check_accounting(1'b1);
  endtask

  task automatic test_trace_reset();
    start_up();
    set_packet_words(5);
    set_density(100);
    ready_mode    = READY_RANDOM;
    ready_percent = 50;
    traffic_on    = 1'b1;
    core_cycles(600);
    pulse_trace_reset(6, 1'b1, 1'b0);
    ring_expect(HUB, REG_PACKET, 32'h10);
    ring_expect(HUB, REG_PACE_BURST, 32'h10);
    core_cycles(900);
    drain(8000);
    check_drained();
    check_accounting(1'b0);
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    logic        got;
    logic [63:0] response;
    logic        access_done;
    int          phases [8] = '{0, 1, 2, 3, 5, 8, 12, 20};
    start_up();
    set_packet_words(7);
    empty_mask_percent = 10;
    set_density(30);
    traffic_on = 1'b1;
    for (int step = 0; step < 8; step++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      int          node;
      node      = 1 + step % 4;
      old_value = 32'(16 + step);
      new_value = 32'(100 + step);
      ring_write(node, REG_FLUSH, old_value);
      ring_tag++;
      access_done = 1'b0;
      fork
        begin
          u_ring.access(step % 2 == 0, 4'd0, 3'(node), 8'(REG_FLUSH), step % 2 == 0 ? new_value : 32'd0,
                        ring_tag, 1'b1, got, response);
          if (got)
            u_ring.check_response(response, step % 2 == 0, 3'd0, 8'(REG_FLUSH), ring_tag, 2'd0, 1'b1,
                                  step % 2 == 0 ? new_value : old_value);
          access_done = 1'b1;
        end
      join_none
      repeat (phases[step]) @(posedge ring_clk);
      ring_reset_pulse(2 + step % 3);
      while (!access_done)
        @(posedge ring_clk);
      ring_read(node, REG_FLUSH, value);
      if (value != old_value && !(step % 2 == 0 && value == new_value))
        fail($sformatf("slice %0d flush_cycles %0d after a ring reset, expected %0d", node - 1, value, old_value));
      ring_write(node, REG_FLUSH, 32'h40);
      ring_expect(node, REG_FLUSH, 32'h40);
      ring_expect(HUB, REG_PACKET, 32'h7);
    end

    // a request during the reset is not taken
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    u_ring.cancel();
    u_ring.send_ignored(u_ring.make_flit(1'b1, 1'b0, 2'd0, 4'd0, 3'd0, 8'(REG_PACKET), 32'd3, 13'h0042));
    u_ring.send_ignored(u_ring.make_flit(1'b0, 1'b0, 2'd0, 4'd0, 3'd2, 8'(REG_FLUSH), 32'd0, 13'h0043));
    repeat (4) @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b1;
    repeat (30) @(posedge ring_clk);
    ring_expect(HUB, REG_PACKET, 32'h7);
    drain(8000);
    check_drained();
    check_accounting(1'b1);
  endtask

  task automatic test_short_reset();
    start_up();
    set_density(100);
    ready_mode    = READY_RANDOM;
    ready_percent = 60;
    traffic_on    = 1'b1;
    core_cycles(500);
    pulse_core_reset(2, 1'b1);
    core_cycles(600);
    pulse_trace_reset(2, 1'b0, 1'b1);
    core_cycles(600);
    drain(8000);
    check_drained();
    check_accounting(1'b0);
  endtask

  // Foreign flits: requests for later units and responses of other units
  task automatic send_foreign_flits(input int count);
    logic [63:0] flit;
    for (int item = 0; item < count; item++) begin
      flit = {next_random(main_random)};
      if (random_below(main_random, 2) == 0) begin
        flit[49]    = 1'b0;
        flit[46:43] = 4'(1 + random_below(main_random, 15));
      end
      else begin
        flit[49] = 1'b1;
        if (random_below(main_random, 2) == 0)
          flit[46:43] = 4'd0;
      end
      if (random_below(main_random, 2) == 0) begin
        flit[42:40] = 3'(random_below(main_random, 5));
        flit[39:32] = 8'(random_below(main_random, 7));
      end
      u_ring.send_foreign(flit);
    end
  endtask

  task automatic test_ring_nodes();
    logic [31:0] flush_value [SLICES+1];
    logic [31:0] value;
    start_up();

    // reset values, with foreign traffic in between
    for (int node = 1; node <= SLICES; node++) begin
      send_foreign_flits(2);
      ring_expect(node, REG_CONTROL, 32'h1);
      ring_expect(node, REG_FLUSH, 32'h40);
      send_foreign_flits(1);
      ring_expect(node, REG_SEEN, 32'h0);
      ring_expect(node, REG_ADMITTED, 32'h0);
      ring_expect(node, REG_DROPS, 32'h0);
      ring_expect(node, REG_INTAKE, 32'h0);
    end
    send_foreign_flits(3);
    ring_expect(HUB, REG_ROOT_FLUSH, 32'h40);
    ring_expect(HUB, REG_PACKET, 32'h10);
    ring_expect(HUB, REG_PACE_RATE, 32'h0);
    ring_expect(HUB, REG_PACE_BURST, 32'h10);
    ring_expect(HUB, REG_WRITTEN, 32'h0);
    ring_expect(HUB, REG_SENT, 32'h0);

    // writes, unused bits, read-only and unused indices
    for (int node = 1; node <= SLICES; node++) begin
      send_foreign_flits(2);
      ring_write(node, REG_FLUSH, 32'hffff_0000 | 32'(node * 1111));
      flush_value[node] = 32'(node * 1111);
      ring_status(1'b1, node, REG_SEEN, 32'd5, 2, 1'b0, 32'd0);
      ring_status(1'b1, node, REG_ADMITTED, 32'd5, 2, 1'b0, 32'd0);
      ring_status(1'b1, node, REG_DROPS, 32'd5, 2, 1'b0, 32'd0);
      ring_status(1'b1, node, REG_INTAKE, 32'd5, 2, 1'b0, 32'd0);
      ring_status(1'b0, node, 8'h06, 32'd0, 2, 1'b0, 32'd0);
      ring_status(1'b1, node, 8'h80 + node, 32'd1, 2, 1'b0, 32'd0);
      ring_write(node, REG_CONTROL, 32'hffff_fffe);
    end
    for (int node = 1; node <= SLICES; node++) begin
      ring_expect(node, REG_FLUSH, flush_value[node]);
      ring_expect(node, REG_CONTROL, 32'h0);
      ring_expect(node, REG_SEEN, 32'h0);
    end
    ring_write(HUB, REG_ROOT_FLUSH, 32'h1234_5678);
    ring_write(HUB, REG_PACKET, 32'hffff_0007);
    ring_write(HUB, REG_PACE_RATE, 32'hffff_ff33);
    ring_write(HUB, REG_PACE_BURST, 32'h0000_0105);
    send_foreign_flits(4);
    ring_expect(HUB, REG_ROOT_FLUSH, 32'h5678);
    ring_expect(HUB, REG_PACKET, 32'h0007);
    ring_expect(HUB, REG_PACE_RATE, 32'h33);
    ring_expect(HUB, REG_PACE_BURST, 32'h05);
    for (int index = REG_WRITTEN; index <= REG_RESTARTS; index++)
      ring_status(1'b1, HUB, index, 32'd9, 2, 1'b0, 32'd0);
    ring_status(1'b0, HUB, 8'h07, 32'd0, 2, 1'b0, 32'd0);
    ring_status(1'b0, HUB, 8'hff, 32'd0, 2, 1'b0, 32'd0);
    for (int node = 5; node <= 7; node++)
      ring_status(1'b0, node, REG_CONTROL, 32'd0, 2, 1'b0, 32'd0);
    ring_write(HUB, REG_ROOT_FLUSH, 32'h40);
    ring_write(HUB, REG_PACKET, 32'h10);
    ring_write(HUB, REG_PACE_RATE, 32'h0);
    ring_write(HUB, REG_PACE_BURST, 32'h10);
    for (int node = 1; node <= SLICES; node++)
      ring_write(node, REG_FLUSH, 32'h40);

    // disabled slices take nothing, slice 1 enabled again
    for (int slice = 0; slice < SLICES; slice++)
      slice_enable[slice] = 1'b0;
    set_density(100);
    run_traffic(50);
    ring_write(2, REG_CONTROL, 32'h1);
    slice_enable[1] = 1'b1;
    run_traffic(50);
    send_foreign_flits(5);
    for (int node = 1; node <= SLICES; node++) begin
      ring_expect(node, REG_SEEN, matcher[node-1].offered - epoch_offered[node-1]);
      ring_expect(node, REG_INTAKE, matcher[node-1].intake_drops - epoch_intake[node-1]);
    end
    if (matcher[1].offered - epoch_offered[1] != 50 || matcher[1].taken - epoch_start[1] != 25)
      fail($sformatf("bench offered %0d and took %0d instructions on slice 1, expected 50 and 25",
                     matcher[1].offered - epoch_offered[1], matcher[1].taken - epoch_start[1]));
    for (int node = 1; node <= SLICES; node++)
      if (node != 2)
        ring_write(node, REG_CONTROL, 32'h1);
    for (int slice = 0; slice < SLICES; slice++)
      slice_enable[slice] = 1'b1;

    // core reset: core registers answer with status 1, trace ones do not
    core_rst_n        = 1'b0;
    restart_pending   = 1'b1;
    old_words_allowed = 16;
    core_cycles(60);
    for (int node = 1; node <= SLICES; node++) begin
      ring_status(1'b0, node, REG_FLUSH, 32'd0, 1, 1'b0, 32'd0);
      ring_status(1'b1, node, REG_CONTROL, 32'd0, 1, 1'b0, 32'd0);
      send_foreign_flits(1);
    end
    ring_status(1'b0, HUB, REG_ROOT_FLUSH, 32'd0, 1, 1'b0, 32'd0);
    ring_status(1'b0, HUB, REG_WRITTEN, 32'd0, 1, 1'b0, 32'd0);
    ring_status(1'b0, HUB, REG_PACKET, 32'd0, 0, 1'b1, 32'h10);
    ring_status(1'b0, HUB, REG_SENT, 32'd0, 0, 1'b0, 32'd0);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    core_cycles(80);
    for (int node = 1; node <= SLICES; node++) begin
      ring_expect(node, REG_FLUSH, 32'h40);
      ring_expect(node, REG_CONTROL, 32'h1);
      ring_expect(node, REG_SEEN, 32'h0);
      ring_expect(node, REG_INTAKE, 32'h0);
    end
    ring_expect(HUB, REG_ROOT_FLUSH, 32'h40);

    // trace reset: trace registers answer with status 1, core ones do not
    ring_write(HUB, REG_PACKET, 32'h9);
    ring_write(HUB, REG_PACE_RATE, 32'h40);
    trace_reset_length     = 400;
    trace_reset_on_stall   = 1'b0;
    trace_reset_holds_core = 1'b0;
    trace_reset_arm        = 1'b1;
    trace_cycles(40);
    ring_status(1'b0, HUB, REG_PACKET, 32'd0, 1, 1'b0, 32'd0);
    ring_status(1'b1, HUB, REG_PACE_RATE, 32'd7, 1, 1'b0, 32'd0);
    ring_status(1'b0, HUB, REG_PACE_BURST, 32'd0, 1, 1'b0, 32'd0);
    ring_status(1'b0, HUB, REG_SENT, 32'd0, 1, 1'b0, 32'd0);
    ring_status(1'b0, HUB, REG_ROOT_FLUSH, 32'd0, 0, 1'b1, 32'h40);
    ring_status(1'b0, 1, REG_FLUSH, 32'd0, 0, 1'b1, 32'h40);
    send_foreign_flits(2);
    while (trace_reset_arm || trace_reset_left > 0)
      @(posedge trace_clk);
    trace_cycles(60);
    ring_expect(HUB, REG_PACKET, 32'h10);
    ring_expect(HUB, REG_PACE_RATE, 32'h0);
    ring_expect(HUB, REG_SENT, 32'h0);

    // traffic after both resets
    set_density(50);
    run_traffic(200);
    drain(6000);
    check_drained();
    u_ring.wait_idle(100);
    check_accounting(1'b0);
  endtask

  // The workload with scan_in toggling from power-up to the end, every input
  // bit rising and falling at least once. The gate on the slices' scan_in is
  // not seen at the ports, since the slices' flops ignore it in func.
  task automatic test_scan_func();
    scan_toggle = 1'b1;
    scan_check  = 1'b1;
    start_up();
    set_density(100);
    run_traffic(1200);
    drain(6000);
    check_drained();
    check_accounting(1'b1);
    scan_toggle = 1'b0;
    core_cycles(2);
    scan_check = 1'b0;
    $display("scan_in changed %0d times, scan_out sampled %0d times", scan_changes, scan_samples);
    if (scan_rose !== {85{1'b1}} || scan_fell !== {85{1'b1}})
      fail($sformatf("scan_in bits that never rose %022h or never fell %022h", ~scan_rose, ~scan_fell));
  endtask

  // ==========================================================================
  // Reads cut by a short reset of their target domain
  // ==========================================================================
  localparam int BRIDGE_HUB_CORE  = 0;
  localparam int BRIDGE_HUB_TRACE = 1;
  localparam int BRIDGE_SLICE     = 2;

  int bridge_before;
  int bridge_in_reset;
  int bridge_reset_value;

  // A read whose access was made before the reset is answered with status 1
  // or with the value that it read. It is not made again.
  task automatic bridge_answer(input logic got, input logic [63:0] response, input int node, input int index,
                               input logic [12:0] tag, input logic [31:0] old_value,
                               input logic [31:0] reset_value, input bit made_before, input string label);
    logic [1:0] status;
    if (!got) begin
      fail($sformatf("%s: no answer to the read of node %0d register %0h", label, node, index));
      return;
    end
    status = response[48:47];
    u_ring.check_response(response, 1'b0, 3'd0, 8'(index), tag, status, status != 2'd0, 32'd0);
    if (status == 2'd1)
      bridge_in_reset++;
    else if (status != 2'd0)
      fail($sformatf("%s: node %0d register %0h answered with status %0d", label, node, index, status));
    else if (response[31:0] == old_value)
      bridge_before++;
    else if (response[31:0] == reset_value && !made_before)
      bridge_reset_value++;
    else if (made_before)
      fail($sformatf("%s: node %0d register %0h answered %08h, its access before the reset read %08h", label,
                     node, index, response[31:0], old_value));
    else
      fail($sformatf("%s: node %0d register %0h answered %08h, neither %08h before the reset nor %08h after it",
                     label, node, index, response[31:0], old_value, reset_value));
  endtask

  // A field written, or a counter after some traffic, read once to take the
  // value and the round trip in ring cycles
  task automatic bridge_prepare(input int node, input int index, input int trial, output logic [31:0] old_value,
                                output logic [31:0] reset_value, output int latency);
    realtime start;
    if (node == HUB && index == REG_PACKET) begin
      set_packet_words(3 + trial % 7);
      reset_value = 32'h10;
    end
    else if (index == REG_ROOT_FLUSH || (node != HUB && index == REG_FLUSH)) begin
      ring_write(node, index, 32'h100 + 32'(trial));
      reset_value = 32'h40;
    end
    else begin
      set_density(30);
      run_traffic(20 + trial % 7);
      drain(3000);
      reset_value = 32'h0;
    end
    start = $realtime;
    ring_read(node, index, old_value);
    latency = int'((u_ring.response_time - start) / ring_period);
    if (old_value == reset_value)
      fail($sformatf("bridge trial %0d: node %0d register %0h holds its reset value", trial, node, index));
  endtask

  task automatic hold_target(input bit trace, input bit hold);
    if (trace)
      trace_hold = hold;
    else
      core_hold = hold;
  endtask

  // Exactly the given number of target edges, then the target clock held
  task automatic target_edges(input bit trace, input int edges);
    hold_target(trace, 1'b0);
    if (trace)
      trace_cycles(edges);
    else
      core_cycles(edges);
    hold_target(trace, 1'b1);
  endtask

  // Reset of two target cycles after delay cycles
  task automatic short_target_reset(input bit trace, input int delay);
    if (trace) begin
      trace_cycles(delay);
      pulse_trace_reset(2, 1'b0, 1'b0);
    end
    else begin
      core_cycles(delay);
      pulse_core_reset(2, 1'b0);
    end
  endtask

  // The bench sees only the ports, so it orders the access, the reset and the
  // answer by stopping clocks. The target clock is stopped before the request
  // arrives, so the request waits at the bridge, and then runs three cycles
  // with the ring clock stopped: two for the synchronizer and one for the
  // access. The ring clock then gives ring_edges edges to the acknowledge, and
  // the reset comes and goes with the ring clock stopped again. The reset thus
  // lies between the access and the answer and ends with the synchronized
  // request at 1. With pulse clear the answer must come with the target clock
  // still stopped, which shows that the three cycles made the access.
  task automatic bridge_stopped_trial(input int node, input int index, input bit trace, input int trial,
                                      input int ring_edges, input int delay, input bit pulse);
    logic [31:0] old_value;
    logic [31:0] reset_value;
    int          latency;
    int          waited;
    logic        got;
    logic [63:0] response;
    string       label;

    label = $sformatf("bridge trial %0d", trial);
    bridge_prepare(node, index, trial, old_value, reset_value, latency);
    hold_target(trace, 1'b1);
    repeat (2) @(posedge ring_clk);
    ring_tag++;
    fork
      u_ring.access(1'b0, 4'd0, 3'(node), 8'(index), 32'd0, ring_tag, 1'b0, got, response);
      begin
        // request raised, access not yet made
        repeat (latency + 2) @(negedge ring_clk);
        if (!u_ring.outstanding)
          fail($sformatf("%s: answer with the target clock stopped before the access", label));
        ring_hold = 1'b1;

        // access
        target_edges(trace, 3);

        if (!pulse) begin
          ring_hold = 1'b0;
          waited    = 0;
          while (u_ring.outstanding && waited < latency + 4) begin
            @(posedge ring_clk);
            waited++;
          end
          if (u_ring.outstanding)
            fail($sformatf("%s: no answer with the target clock stopped three cycles after the request", label));
          hold_target(trace, 1'b0);
        end
        else begin
          // acknowledge on its way
          if (ring_edges > 0) begin
            ring_hold = 1'b0;
            repeat (ring_edges) @(posedge ring_clk);
            ring_hold = 1'b1;
          end

          // reset and release, then the answer
          hold_target(trace, 1'b0);
          short_target_reset(trace, delay);
          if (trace)
            trace_cycles(6);
          else
            core_cycles(10);
          ring_hold = 1'b0;
        end
      end
    join
    bridge_answer(got, response, node, index, ring_tag, old_value, reset_value, 1'b1, label);
    core_cycles(60);
  endtask

  // All clocks running, the reset placed delay target cycles after the
  // request leaves the master. Whether the access came first is not known.
  task automatic bridge_running_trial(input int node, input int index, input bit trace, input int trial,
                                      input int delay);
    logic [31:0] old_value;
    logic [31:0] reset_value;
    int          latency;
    logic        got;
    logic [63:0] response;

    bridge_prepare(node, index, trial, old_value, reset_value, latency);
    ring_tag++;
    fork
      u_ring.access(1'b0, 4'd0, 3'(node), 8'(index), 32'd0, ring_tag, 1'b0, got, response);
      begin
        while (ring_in_valid !== 1'b1)
          @(negedge ring_clk);
        short_target_reset(trace, delay);
      end
    join
    bridge_answer(got, response, node, index, ring_tag, old_value, reset_value, 1'b0,
                  $sformatf("bridge trial %0d", trial));
    core_cycles(60);
  endtask

  // The hub's core and trace bridges, then slice 0's bridge
  task automatic test_bridge_reset();
    int trial;
    int node;
    int field;
    int counter;
    bit trace;
    int span;
    int answered;

    start_up();
    bridge_before      = 0;
    bridge_in_reset    = 0;
    bridge_reset_value = 0;
    trial              = 0;
    for (int bridge = BRIDGE_HUB_CORE; bridge <= BRIDGE_SLICE; bridge++) begin
      case (bridge)
        BRIDGE_HUB_CORE: begin
          node    = HUB;
          field   = REG_ROOT_FLUSH;
          counter = REG_WRITTEN;
          trace   = 1'b0;
          span    = 48;
        end
        BRIDGE_HUB_TRACE: begin
          node    = HUB;
          field   = REG_PACKET;
          counter = REG_SENT;
          trace   = 1'b1;
          span    = 36;
        end
        default: begin
          node    = 1;
          field   = REG_FLUSH;
          counter = REG_SEEN;
          trace   = 1'b0;
          span    = 96;
        end
      endcase

      // access made by three target cycles
      answered = bridge_before;
      bridge_stopped_trial(node, counter, trace, trial, 0, 0, 1'b0);
      trial++;

      // reset right after the access, later, and with the acknowledge one
      // and two ring edges on its way
      bridge_stopped_trial(node, counter, trace, trial, 0, 0, 1'b1);
      trial++;
      bridge_stopped_trial(node, field, trace, trial, 0, 0, 1'b1);
      trial++;
      bridge_stopped_trial(node, counter, trace, trial, 0, 4, 1'b1);
      trial++;
      bridge_stopped_trial(node, field, trace, trial, 1, 0, 1'b1);
      trial++;
      bridge_stopped_trial(node, counter, trace, trial, 2, 0, 1'b1);
      trial++;
      bridge_stopped_trial(node, field, trace, trial, 2, 3, 1'b1);
      trial++;
      if (bridge_before - answered != 7)
        fail($sformatf("bridge: %0d of 7 reads of node %0d with stopped clocks returned the value before the reset",
                       bridge_before - answered, node));

      // placements across the whole transaction
      for (int step = 0; step < 8; step++) begin
        bridge_running_trial(node, field, trace, trial, step * span / 8);
        trial++;
      end
    end
    $display("bridge reset: %0d reads, %0d with the value before the reset, %0d with status 1, %0d reset values",
             trial, bridge_before, bridge_in_reset, bridge_reset_value);

    // traffic after the resets
    set_density(30);
    run_traffic(200);
    drain(8000);
    check_drained();
    check_accounting(1'b0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    int seed;
    bench_errors          = 0;
    decoder               = new("trace");
    monitor               = new("axis");
    for (int slice = 0; slice < SLICES; slice++) begin
      matcher[slice]         = new($sformatf("slice %0d", slice));
      density[slice]         = 0;
      slice_enable[slice]    = 1'b1;
      epoch_start[slice]     = 0;
      epoch_offered[slice]   = 0;
      epoch_intake[slice]    = 0;
      delivered_epoch[slice] = 0;
      presented[slice]       = '0;
      broken_rank[slice]     = 0;
      directed_wait[slice]   = 0;
      for (int index = 0; index < 4; index++)
        recent_warp[slice][index] = index;
      for (int warp = 0; warp < 512; warp++)
        warp_base[slice][warp] = 48'h0000_1000_0000 + 48'(warp) * 48'h10_0000;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int slice = 0; slice < SLICES; slice++)
      slice_random[slice] = 64'h9e37_79b9_7f4a_7c15 * longint'(seed * 8 + slice + 1);
    ready_random            = 64'h2545_f491_4f6c_dd1d * longint'(seed + 77);
    main_random             = 64'h5851_f42d_4c95_7f2d * longint'(seed + 99);
    traffic_on              = 1'b0;
    stride_percent          = 65;
    bitmap_percent          = 20;
    raw_allowed             = 1'b1;
    empty_mask_percent      = 0;
    core_cycle              = 0;
    offered_cycles          = 0;
    last_take_cycle         = 0;
    core_sync_stage1        = 1'b0;
    core_sync_stage2        = 1'b0;
    trace_resets_in_epoch   = 0;
    restarts_base           = 0;
    ready_mode              = READY_ALWAYS;
    ready_percent           = 100;
    ready_low_cycles        = 1;
    ready_high_cycles       = 1;
    ready_phase             = 0;
    trace_reset_arm         = 1'b0;
    trace_reset_on_stall    = 1'b0;
    trace_reset_length      = 0;
    trace_reset_left        = 0;
    trace_reset_holds_core  = 1'b0;
    trace_cycle             = 0;
    trace_idle_cycles       = 0;
    transfers_since_restart = 0;
    restart_pending         = 1'b1;
    old_words_allowed       = 0;
    last_close_core_cycle   = 0;
    close_words_seen        = 0;
    stall_seen              = 1'b0;
    ring_tag                = 13'h1000;
    ring_monitor_enable     = 1'b0;
    scan_toggle             = 1'b0;
    scan_check              = 1'b0;
    scan_random             = 64'h3c6e_f372_fe94_f82b * longint'(seed + 55);
    scan_rose               = '0;
    scan_fell               = '0;
    scan_changes            = 0;
    scan_samples            = 0;
    scan_in                 = '0;
    core_rst_n              = 1'b0;
    trace_rst_n             = 1'b0;
    ring_rst_n              = 1'b0;
    trace_tready            = 1'b0;
    obs_valid               = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      obs_mask[slice] = '0;
      obs_warp[slice] = '0;
      obs_op[slice]   = '0;
      obs_addr[slice] = '0;
    end

    verbose = $test$plusargs("verbose");
    u_ring.verbose = verbose;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s seed %0d core period %0.4f ns", test_name, seed, core_period);
    case (test_name)
      "workload":     test_workload();
      "full_chunks":  test_full_chunks();
      "flush_tlast":  test_flush_tlast();
      "pacing":       test_pacing();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "trace_reset":  test_trace_reset();
      "ring_reset":   test_ring_reset();
      "short_reset":  test_short_reset();
      "ring_nodes":   test_ring_nodes();
      "scan_func":    test_scan_func();
      "bridge_reset": test_bridge_reset();
      default:        fail($sformatf("no run named %s", test_name));
    endcase
    u_ring.wait_idle(100);

    $display("words %0d close %0d restart %0d pad tags %0d, core cycles %0d", decoder.words,
             decoder.close_words, decoder.restart_words, decoder.pad_tags, core_cycle);
    if (decoder.words == 0)
      fail("no trace word was transferred");
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL: watchdog at %0t", $time);
    $finish;
  end

endmodule
