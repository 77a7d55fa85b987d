// ----------------------------------------------------------------------------
// mtu_slice_tb.sv  self-checking testbench of the slice partition
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module mtu_slice_tb;
  import mtu_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam bit [2:0] SLICE_NODE         = 3'd1;
  localparam bit [7:0] INDEX_CONTROL      = 8'h00;
  localparam bit [7:0] INDEX_FLUSH_CYCLES = 8'h01;
  localparam bit [7:0] INDEX_SEEN         = 8'h02;
  localparam bit [7:0] INDEX_ADMITTED     = 8'h03;
  localparam bit [7:0] INDEX_DROPS        = 8'h04;
  localparam bit [7:0] INDEX_INTAKE_DROPS = 8'h05;

  localparam real RING_PERIOD_NS   = 5.0;
  localparam real WATCHDOG_NS      = 150000.0;
  localparam int  ERROR_LIMIT      = 25;
  localparam int  DRAIN_LIMIT      = 30000;

  localparam int READY_ALWAYS      = 0;
  localparam int READY_NEVER       = 1;
  localparam int READY_RANDOM      = 2;
  localparam int READY_ALTERNATE   = 3;
  localparam int READY_BURSTS      = 4;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic          core_clk;
  logic          ring_clk;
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
  wire           ring_in_valid;
  wire  [63:0]   ring_in_data;
  wire           ring_out_valid;
  wire  [63:0]   ring_out_data;
  logic          scan_en;
  logic [19:0]   scan_in;
  wire  [19:0]   scan_out;
  logic          ring_monitor_enable;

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

  mtu_ring_master #(
    .TIMEOUT_CYCLES (80)
  ) ring_master (
    .ring_clk       (ring_clk),
    .monitor_enable (ring_monitor_enable),
    .send_valid     (ring_in_valid),
    .send_data      (ring_in_data),
    .receive_valid  (ring_out_valid),
    .receive_data   (ring_out_data)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real core_period_ns;
  real core_high_ns;
  real core_low_ns;
  bit  core_hold;
  bit  ring_hold;

  initial begin
    core_period_ns = 0.7407;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.7407;
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns  = core_period_ns - core_high_ns;
    core_clk     = 1'b0;
    core_hold    = 1'b0;
    forever begin
      #(core_low_ns);
      if (!core_hold)
        core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  end

  // The ring clock starts at an offset so that its edges drift against the
  // core clock's. A held clock stays low, so that one domain can be stopped
  // while the other runs.
  initial begin
    ring_clk  = 1'b0;
    ring_hold = 1'b0;
    #(1.3);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      if (ring_clk)
        ring_clk = 1'b0;
      else if (!ring_hold)
        ring_clk = 1'b1;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int     error_count;
  string  test_name;
  longint core_cycle;

  task automatic fail(input string message);
    if (error_count >= ERROR_LIMIT)
      return;
    error_count++;
    $display("ERROR %0d ns, core cycle %0d: %s", $time, core_cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog at %0t in run %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Generators live in a class so that each is compiled once rather than at
  // every call.
  class slice_stimulus;
    bit [63:0]      random_state;
    bit [47:0]      warp_base[512];
    bit [47:0]      warp_stride[512];
    mtu_reference_t expected_reference[512];

    function new(input bit [31:0] seed);
      random_state = {32'h9e37_79b9, seed} ^ 64'h0123_4567_89ab_cdef;
      foreach (warp_base[warp]) begin
        warp_base[warp]          = '0;
        warp_stride[warp]        = '0;
        expected_reference[warp] = '0;
      end
    endfunction

    // random numbers
    function bit [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    function bit [47:0] random48();
      bit [31:0] high;
      bit [31:0] low;
      high = random32();
      low  = random32();
      return {high[15:0], low};
    endfunction

    function int random_range(input int low, input int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function bit chance(input int percent);
      return random_range(0, 99) < percent;
    endfunction

    // Active lane k gets base + o(k); inactive lanes carry noise
    function mtu_instruction_t build(input bit [8:0] warp, input bit [3:0] op, input bit [31:0] mask,
                                     input bit [47:0] base, input bit [1535:0] offsets);
      mtu_instruction_t instruction;
      int               rank;
      instruction       = '0;
      instruction.valid = 1'b1;
      instruction.mask  = mask;
      instruction.warp  = warp;
      instruction.op    = op;
      rank              = 0;
      for (int lane = 0; lane < 32; lane++) begin
        if (mask[lane]) begin
          instruction.address[48*lane +: 48] = base + offsets[48*rank +: 48];
          rank++;
        end
        else
          instruction.address[48*lane +: 48] = random48();
      end
      return instruction;
    endfunction

    function mtu_instruction_t build_stride(input bit [8:0] warp, input bit [3:0] op,
                                            input bit [31:0] mask, input bit [47:0] base,
                                            input bit [47:0] stride);
      bit [1535:0] offsets;
      for (int k = 0; k < 32; k++)
        offsets[48*k +: 48] = 48'(48'(k) * stride);
      return build(warp, op, mask, base, offsets);
    endfunction

    // Increasing offsets below 64 z, each a multiple of z
    function mtu_instruction_t build_bitmap(input bit [8:0] warp, input bit [3:0] op,
                                            input bit [31:0] mask, input bit [47:0] base);
      bit [63:0]   chosen;
      bit [1535:0] offsets;
      int          rank;
      int          count;
      int          position;
      count  = $countones(mask);
      chosen = 64'd1;
      while ($countones(chosen) < count) begin
        position         = random_range(1, 63);
        chosen[position] = 1'b1;
      end
      offsets = '0;
      rank    = 0;
      for (int bit_index = 0; bit_index < 64; bit_index++)
        if (chosen[bit_index]) begin
          offsets[48*rank +: 48] = 48'(bit_index) << op[1:0];
          rank++;
        end
      return build(warp, op, mask, base, offsets);
    endfunction

    function mtu_instruction_t build_raw(input bit [8:0] warp, input bit [3:0] op,
                                         input bit [31:0] mask, input bit [47:0] base);
      bit [1535:0] offsets;
      offsets = '0;
      for (int k = 1; k < 32; k++)
        offsets[48*k +: 48] = random48();
      return build(warp, op, mask, base, offsets);
    endfunction

    // Offsets o(1) to o(4) listed
    function mtu_instruction_t build_list(input bit [8:0] warp, input bit [3:0] op,
                                          input bit [31:0] mask, input bit [47:0] base,
                                          input bit [47:0] o1, input bit [47:0] o2,
                                          input bit [47:0] o3, input bit [47:0] o4);
      bit [1535:0] offsets;
      offsets          = '0;
      offsets[48 +: 48]  = o1;
      offsets[96 +: 48]  = o2;
      offsets[144 +: 48] = o3;
      offsets[192 +: 48] = o4;
      return build(warp, op, mask, base, offsets);
    endfunction

    function bit [31:0] mask_of_count(input int count);
      bit [31:0] mask;
      int        lane;
      mask = '0;
      while ($countones(mask) < count) begin
        lane       = random_range(0, 31);
        mask[lane] = 1'b1;
      end
      return mask;
    endfunction

    function bit [31:0] random_mask();
      int choice;
      int first;
      int last;
      choice = random_range(0, 9);
      if (choice < 2)
        return 32'hffff_ffff;
      if (choice < 4)
        return 32'd1 << random_range(0, 31);
      if (choice < 6) begin
        first = random_range(0, 31);
        last  = random_range(first, 31);
        return (32'hffff_ffff >> (31 - last)) & (32'hffff_ffff << first);
      end
      return mask_of_count(random_range(1, 32));
    endfunction

    function mtu_instruction_t idle_instruction();
      mtu_instruction_t instruction;
      instruction      = '0;
      instruction.mask = random32();
      instruction.warp = 9'(random32());
      instruction.op   = 4'(random32());
      for (int lane = 0; lane < 32; lane++)
        instruction.address[48*lane +: 48] = random48();
      return instruction;
    endfunction

    // Bases near the warp's last one, so that every delta length occurs
    function bit [47:0] near_base(input bit [8:0] warp);
      case (random_range(0, 5))
        0:       return warp_base[warp] + mtu_sign_extend(48'(random32()), 8);
        1:       return warp_base[warp] + mtu_sign_extend(48'(random32()), 16);
        2:       return warp_base[warp] + mtu_sign_extend(48'(random32()), 32);
        3:       return warp_base[warp];
        4:       return warp_base[warp] + mtu_sign_extend(48'(random32()), 12);
        default: return random48();
      endcase
    endfunction

    function mtu_instruction_t workload(input bit [8:0] warp, input int raw_percent);
      mtu_instruction_t instruction;
      bit [47:0]        base;
      bit [47:0]        stride;
      bit [31:0]        mask;
      bit [3:0]         op;
      int               choice;
      base   = near_base(warp);
      op     = 4'(random32());
      mask   = random_mask();
      choice = random_range(0, 99);
      if (choice < raw_percent)
        instruction = build_raw(warp, op, ($countones(mask) < 2) ? 32'hffff_ffff : mask, base);
      else if (choice < 55) begin
        case (random_range(0, 3))
          0:       stride = warp_stride[warp];
          1:       stride = mtu_sign_extend(48'(random32()), 16);
          2:       stride = 48'(1) << op[1:0];
          default: stride = mtu_sign_extend(48'(random32()), 6);
        endcase
        instruction = build_stride(warp, op, mask, base, stride);
        warp_stride[warp] = stride;
      end
      else
        instruction = build_bitmap(warp, op, mask, base);
      warp_base[warp] = base;
      return instruction;
    endfunction

    // Checks a directed case against its hand-derived form and length code,
    // assuming that every earlier directed case of the warp was admitted
    function string expect_form(input mtu_instruction_t instruction, input bit [1:0] form,
                                input int length_code, input string label);
      mtu_record_t record;
      mtu_class_t  class_result;
      string       message;
      class_result = mtu_classify(instruction);
      record       = mtu_encode(instruction, expected_reference[instruction.warp]);
      message      = "";
      if (class_result.form != form)
        message = $sformatf("model: %s classified as form %0d, expected %0d", label, class_result.form, form);
      else if (length_code >= 0 && int'(record.bits[48:47]) != length_code)
        message = $sformatf("model: %s has length code %0d, expected %0d", label, record.bits[48:47],
                            length_code);
      expected_reference[instruction.warp] = mtu_next_reference(instruction,
                                                                 expected_reference[instruction.warp]);
      return message;
    endfunction

    function bit [1:0] form_of(input mtu_instruction_t instruction);
      mtu_class_t class_result;
      class_result = mtu_classify(instruction);
      return class_result.form;
    endfunction

    function int record_length(input mtu_instruction_t instruction, input mtu_reference_t reference);
      mtu_record_t record;
      record = mtu_encode(instruction, reference);
      return int'(record.length);
    endfunction
  endclass

  slice_stimulus stimulus;

  // ==========================================================================
  // Core domain driver and chunk link monitor
  // ==========================================================================
  typedef struct {
    mtu_instruction_t instruction;
    bit               restart;
    bit               reset;
    int               tag;
  } core_step_t;

  core_step_t        core_steps[$];
  bit                hold_core_reset;
  int                ready_mode;
  int                ready_percent;
  int                ready_burst_left;
  bit                ready_burst_value;

  bit                driven_rst_n;
  bit                driven_restart;
  bit                rst_n_history[3];
  bit                reset_history[2];
  bit                restart_history[2];
  bit                core_judged;
  bit                enable_state;
  bit [15:0]         flush_state;

  bit                presented_valid;
  bit [255:0]        presented_data;
  bit [8:0]          presented_bits;
  bit                presented_ready;

  longint            last_transfer_cycle;
  int                last_transfer_bits;
  int                transfers;
  int                transfers_ignored;
  longint            last_taken_cycle;
  int                restarts_in_epoch;
  int                epochs;

  mtu_record_decoder decoder;
  mtu_record_matcher matcher;
  int                taken_tags[$];
  bit                tag_taken[int];
  bit                tag_intake_dropped[int];
  bit                tag_delivered[int];
  longint            tag_cycle[int];
  int                next_tag;

  // Intake counts at each core cycle, so that a counter read during traffic
  // can be held to the count at a given time
  typedef struct {
    realtime     at;
    int unsigned offered;
    int unsigned intake_drops;
  } count_sample_t;

  count_sample_t count_history[$];

  function automatic count_sample_t count_at(input realtime moment);
    count_sample_t sample;
    sample = count_history[0];
    foreach (count_history[position])
      if (count_history[position].at <= moment)
        sample = count_history[position];
    return sample;
  endfunction

  function automatic bit [255:0] valid_bits_mask(input bit [8:0] count);
    return {256{1'b1}} >> (9'd256 - count);
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_NEVER:     return 1'b0;
      READY_RANDOM:    return stimulus.chance(ready_percent);
      READY_ALTERNATE: return core_cycle[0];
      READY_BURSTS: begin
        if (ready_burst_left == 0) begin
          ready_burst_value = !ready_burst_value;
          ready_burst_left  = ready_burst_value ? stimulus.random_range(1, 12) : stimulus.random_range(1, 40);
        end
        ready_burst_left--;
        return ready_burst_value;
      end
      default:         return 1'b1;
    endcase
  endfunction

  // Decoded records go to the matcher in stream order
  task automatic take_records();
    mtu_decoded_record record;
    int unsigned       delivered_before;
    while (decoder.available() > 0) begin
      record           = decoder.pop();
      delivered_before = matcher.delivered;
      if (!matcher.check(record))
        fail(matcher.last_error);
      if (matcher.delivered != delivered_before)
        tag_delivered[taken_tags[matcher.last_sequence]] = 1'b1;
    end
  endtask

  // Outputs after the edge just passed
  task automatic check_chunk_link();
    if (!core_judged)
      return;
    if ($isunknown(chunk_valid))
      fail("chunk_valid is unknown");
    if ((reset_history[0] && reset_history[1]) || (restart_history[0] && restart_history[1]))
      if (chunk_valid !== 1'b0)
        fail($sformatf("chunk_valid is %b during %s", chunk_valid,
                       reset_history[0] ? "the core reset" : "chunk_restart"));
    if (chunk_valid === 1'b1) begin
      if ($isunknown(chunk_bits) || chunk_bits == 9'd0 || chunk_bits > 9'd256)
        fail($sformatf("chunk_bits is %0d", chunk_bits));
      else if ($isunknown(chunk_data & valid_bits_mask(chunk_bits)))
        fail("chunk_data has unknown valid bits");
    end
    if (presented_valid && !presented_ready && !reset_history[0] && !restart_history[0]) begin
      if (chunk_valid !== 1'b1 || chunk_bits !== presented_bits ||
          ((chunk_data ^ presented_data) & valid_bits_mask(presented_bits)) != '0)
        fail($sformatf("presented chunk changed before it was taken: valid %b bits %0d (was %0d)",
                       chunk_valid, chunk_bits, presented_bits));
    end
  endtask

  // A core reset that acts ends an epoch, and counters, table and stream
  // start again
  task automatic begin_core_epoch();
    decoder.restart();
    matcher.clear();
    taken_tags.delete();
    enable_state      = 1'b1;
    flush_state       = 16'h0040;
    restarts_in_epoch = 0;
    epochs++;
  endtask

  always @(negedge core_clk) begin
    core_step_t step;
    bit         reset_next;
    bit         ready;
    bit         offered;
    bit         taken;

    core_cycle++;

    // edge just passed
    rst_n_history[2]   = rst_n_history[1];
    rst_n_history[1]   = rst_n_history[0];
    rst_n_history[0]   = driven_rst_n;
    reset_history[1]   = reset_history[0];
    reset_history[0]   = !rst_n_history[2];
    restart_history[1] = restart_history[0];
    restart_history[0] = driven_restart;

    check_chunk_link();
    if (reset_history[0] && !reset_history[1])
      begin_core_epoch();
    if (reset_history[0])
      core_judged = 1'b1;

    // inputs for the next edge
    if (core_steps.size() > 0)
      step = core_steps.pop_front();
    else begin
      step.instruction = stimulus.idle_instruction();
      step.restart     = 1'b0;
      step.reset       = hold_core_reset;
      step.tag         = -1;
    end
    reset_next = !rst_n_history[1];

    obs_valid     <= step.instruction.valid;
    obs_mask      <= step.instruction.mask;
    obs_warp      <= step.instruction.warp;
    obs_op        <= step.instruction.op;
    obs_addr      <= step.instruction.address;
    chunk_restart <= step.restart;
    core_rst_n    <= !step.reset;

    offered = step.instruction.valid && step.instruction.mask != '0 && enable_state && !reset_next;
    taken   = matcher.intake(step.instruction, offered);
    if (taken) begin
      taken_tags.push_back(step.tag);
      last_taken_cycle = core_cycle;
      if (step.tag >= 0)
        tag_taken[step.tag] = 1'b1;
    end
    else if (offered && step.tag >= 0)
      tag_intake_dropped[step.tag] = 1'b1;
    count_history.push_back('{$realtime, matcher.offered, matcher.intake_drops});
    if (count_history.size() > 400)
      void'(count_history.pop_front());
    if (step.tag >= 0)
      tag_cycle[step.tag] = core_cycle;

    if (step.restart && !driven_restart) begin
      decoder.restart();
      restarts_in_epoch++;
    end

    // The top is in reset with the slice, so nothing moves at an edge in reset
    ready = next_ready();
    chunk_ready <= ready;
    if (core_judged && chunk_valid === 1'b1 && ready && !reset_next) begin
      if (step.restart)
        transfers_ignored++;
      else begin
        decoder.append_bits(chunk_data, int'(chunk_bits));
        take_records();
        transfers++;
        last_transfer_cycle = core_cycle;
        last_transfer_bits  = int'(chunk_bits);
      end
    end

    presented_valid = (chunk_valid === 1'b1);
    presented_data  = chunk_data;
    presented_bits  = chunk_bits;
    presented_ready = ready;
    driven_restart  = step.restart;
    driven_rst_n    = !step.reset;
  end

  // ==========================================================================
  // Ring domain monitor
  // ==========================================================================
  bit ring_rst_n_history[3];
  bit ring_reset_history[2];
  bit ring_judged;

  always @(posedge ring_clk) begin
    ring_rst_n_history[2] = ring_rst_n_history[1];
    ring_rst_n_history[1] = ring_rst_n_history[0];
    ring_rst_n_history[0] = ring_rst_n;
    ring_reset_history[1] = ring_reset_history[0];
    ring_reset_history[0] = !ring_rst_n_history[2];
    if (ring_reset_history[0])
      ring_judged = 1'b1;
    if (ring_reset_history[0] && ring_reset_history[1])
      ring_monitor_enable = 1'b1;
  end

  // The synchronized reset acts at the third ring edge of the raw reset, and
  // the output flop is clear from that edge on.
  always @(negedge ring_clk) begin
    if (ring_judged) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
      if (ring_reset_history[0] && ring_out_valid !== 1'b0)
        fail("ring_out_valid is 1 during the ring reset");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        fail("ring_out_data is unknown");
    end
  end

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================
  function automatic int offer(input mtu_instruction_t instruction);
    core_step_t step;
    step.instruction = instruction;
    step.restart     = 1'b0;
    step.reset       = 1'b0;
    step.tag         = next_tag;
    next_tag++;
    core_steps.push_back(step);
    return step.tag;
  endfunction

  function automatic void offer_step(input mtu_instruction_t instruction, input bit restart,
                                     input bit reset);
    core_step_t step;
    step.instruction = instruction;
    step.restart     = restart;
    step.reset       = reset;
    step.tag         = instruction.valid ? next_tag : -1;
    if (instruction.valid)
      next_tag++;
    core_steps.push_back(step);
  endfunction

  function automatic void idle(input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++)
      offer_step(stimulus.idle_instruction(), 1'b0, 1'b0);
  endfunction

  // Offered with an idle cycle behind it, so that the next one is taken too
  function automatic int offer_alone(input mtu_instruction_t instruction);
    int tag;
    tag = offer(instruction);
    idle(1);
    return tag;
  endfunction

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_steps_done();
    while (core_steps.size() > 0)
      @(negedge core_clk);
    @(negedge core_clk);
  endtask

  // Wait until the link has been quiet for longer than a flush takes
  task automatic drain();
    longint start;
    int     quiet;
    wait_steps_done();
    ready_mode = READY_ALWAYS;
    quiet      = int'(flush_state) + 80;
    start      = core_cycle;
    while (core_cycle - last_transfer_cycle < quiet || core_cycle - last_taken_cycle < quiet ||
           chunk_valid === 1'b1) begin
      @(negedge core_clk);
      if (core_cycle - start > DRAIN_LIMIT) begin
        fail("the chunk link does not go quiet");
        return;
      end
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================
  // One process carries every register access, so that the master's tasks
  // are expanded once. A response carries the request's fields but for the
  // response bit, the status and read data. A write's data therefore comes
  // back unchanged, and a read is sent with zero data, which a read answered
  // with status 1 or 2 returns.
  typedef struct {
    bit        write;
    bit [7:0]  index;
    bit [31:0] data;
    bit [1:0]  status;
  } ring_request_t;

  ring_request_t ring_requests[$];
  int            ring_issued;
  int            ring_completed;
  bit [31:0]     ring_read_data;

  initial begin
    ring_request_t request;
    logic          got;
    logic [63:0]   response;
    logic [12:0]   tag;
    ring_issued    = 0;
    ring_completed = 0;
    forever begin
      @(negedge ring_clk);
      while (ring_requests.size() > 0) begin
        request = ring_requests.pop_front();
        tag     = ring_master.next_tag;
        ring_master.next_tag++;
        ring_master.access(request.write, 4'd0, SLICE_NODE, request.index, request.data, tag, 1'b0,
                           got, response);
        if (got) begin
          ring_master.check_response(response, request.write, 3'd0, request.index, tag, request.status,
                                     request.write || request.status != 2'd0,
                                     request.write ? request.data : 32'd0);
          ring_read_data = response[31:0];
        end
        else
          ring_read_data = '0;
        ring_completed++;
      end
    end
  end

  task automatic ring_transaction(input bit write, input bit [7:0] index, input bit [31:0] data,
                                  input bit [1:0] status, output bit [31:0] read_data);
    int ticket;
    ticket = ring_issued;
    ring_issued++;
    ring_requests.push_back('{write, index, data, status});
    while (ring_completed <= ticket)
      @(posedge ring_clk);
    read_data = ring_read_data;
  endtask

  task automatic reg_read(input bit [7:0] index, output bit [31:0] data);
    ring_transaction(1'b0, index, 32'd0, 2'd0, data);
  endtask

  task automatic reg_write(input bit [7:0] index, input bit [31:0] data);
    bit [31:0] unused;
    ring_transaction(1'b1, index, data, 2'd0, unused);
    if (index == INDEX_CONTROL)
      enable_state = data[0];
    if (index == INDEX_FLUSH_CYCLES)
      flush_state = data[15:0];
  endtask

  task automatic reg_check(input bit [7:0] index, input bit [31:0] expected, input string label);
    bit [31:0] data;
    reg_read(index, data);
    if (data != expected)
      fail($sformatf("%s: register %0h reads %08h, expected %08h", label, index, data, expected));
  endtask

  // Access that must be answered with the given status
  task automatic reg_status(input bit write, input bit [7:0] index, input bit [31:0] data,
                            input bit [1:0] status);
    bit [31:0] unused;
    ring_transaction(write, index, data, status, unused);
  endtask

  // Counters against the stream. Seen counts every offered instruction and
  // equals admitted plus intake drops plus admission drops, the intake drops
  // are the instructions offered right after a taken one, and every taken
  // record not delivered is an admission drop or was discarded by a restart.
  task automatic check_accounting(input string label);
    bit [31:0]   seen;
    bit [31:0]   admitted;
    bit [31:0]   drops;
    bit [31:0]   intake_drops;
    int unsigned discarded;
    void'(matcher.close_gaps());
    if (decoder.pending_bits() != 0)
      fail($sformatf("%s: %0d bits of a partial record left in the stream", label,
                     decoder.pending_bits()));
    reg_read(INDEX_SEEN, seen);
    reg_read(INDEX_ADMITTED, admitted);
    reg_read(INDEX_DROPS, drops);
    reg_read(INDEX_INTAKE_DROPS, intake_drops);
    discarded = admitted - matcher.delivered;
    $display("%s: offered %0d taken %0d seen %0d intake drops %0d admitted %0d drops %0d", label,
             matcher.offered, matcher.taken, seen, intake_drops, admitted, drops);
    $display("%s: delivered %0d gaps %0d restarts %0d", label, matcher.delivered, matcher.gaps,
             restarts_in_epoch);
    if (seen != matcher.offered)
      fail($sformatf("%s: seen is %0d, %0d instructions were offered", label, seen, matcher.offered));
    if (intake_drops != matcher.intake_drops)
      fail($sformatf("%s: intake_drops is %0d, %0d instructions met a busy intake", label, intake_drops,
                     matcher.intake_drops));
    if (seen != admitted + intake_drops + drops)
      fail($sformatf("%s: seen %0d is not admitted %0d plus intake drops %0d plus drops %0d", label, seen,
                     admitted, intake_drops, drops));
    if (admitted < matcher.delivered)
      fail($sformatf("%s: admitted %0d is below delivered %0d", label, admitted, matcher.delivered));
    else if (restarts_in_epoch == 0 && discarded != 0)
      fail($sformatf("%s: %0d admitted records were not delivered without a restart", label, discarded));
    if (matcher.gaps != drops + discarded)
      fail($sformatf("%s: %0d instructions skipped, drops %0d and discarded %0d", label,
                     matcher.gaps, drops, discarded));
  endtask

  task automatic expect_delivered(input int tag, input string label);
    if (!tag_taken.exists(tag))
      fail($sformatf("%s: instruction %0d was not taken", label, tag));
    else if (!tag_delivered.exists(tag))
      fail($sformatf("%s: instruction %0d offered at cycle %0d was not delivered", label, tag,
                     tag_cycle[tag]));
  endtask

  task automatic expect_dropped(input int tag, input string label);
    if (!tag_taken.exists(tag))
      fail($sformatf("%s: instruction %0d was not taken", label, tag));
    else if (tag_delivered.exists(tag))
      fail($sformatf("%s: instruction %0d offered at cycle %0d was delivered", label, tag,
                     tag_cycle[tag]));
  endtask

  task automatic expect_not_offered(input int tag, input string label);
    if (tag_taken.exists(tag) || tag_intake_dropped.exists(tag))
      fail($sformatf("%s: instruction %0d was offered", label, tag));
  endtask

  task automatic expect_intake_dropped(input int tag, input string label);
    if (!tag_intake_dropped.exists(tag))
      fail($sformatf("%s: instruction %0d offered at cycle %0d did not meet a busy intake", label, tag,
                     tag_cycle[tag]));
  endtask

  // Delivered unless it met a busy intake
  task automatic expect_delivered_or_busy(input int tag, input string label);
    if (!tag_intake_dropped.exists(tag))
      expect_delivered(tag, label);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Counter read during traffic. The snapshot is taken before the
  // acknowledge, which crosses into the ring domain through two flops ahead
  // of the node's output flop, so the response arrives at least three ring
  // cycles after it. The count read lies between the count when the request
  // was sent and the count three ring cycles before the response.
  task automatic read_during_traffic(input bit [7:0] index);
    bit [31:0]     value;
    int unsigned   lowest;
    count_sample_t latest;
    lowest = (index == INDEX_SEEN) ? matcher.offered : matcher.intake_drops;
    reg_read(index, value);
    latest = count_at(ring_master.response_time - 3.0 * RING_PERIOD_NS);
    if (value < lowest || value > ((index == INDEX_SEEN) ? latest.offered : latest.intake_drops))
      fail($sformatf("register %0h read %0d during traffic, outside %0d to %0d", index, value, lowest,
                     (index == INDEX_SEEN) ? latest.offered : latest.intake_drops));
  endtask

  // One instruction offered a cycle over every warp, mixed forms, mild
  // back-pressure. Every other one is taken.
  task automatic run_workload();
    bit [31:0] seen_before;
    bit [31:0] seen_after;
    bit [31:0] intake_before;
    bit [31:0] intake_after;
    bit [31:0] taken;
    int        window;
    int        first_tag;
    int        last_tag;
    longint    window_cycles;
    real       figure;

    reg_read(INDEX_SEEN, seen_before);
    reg_read(INDEX_INTAKE_DROPS, intake_before);
    window        = 2400;
    ready_mode    = READY_RANDOM;
    ready_percent = 85;
    for (int index = 0; index < window; index++) begin
      bit [8:0] warp;
      warp     = (index < 1024) ? 9'((index / 2) * 173 + 29) : 9'(stimulus.random32());
      last_tag = offer(stimulus.workload(warp, 5));
      if (index == 0)
        first_tag = last_tag;
    end

    // counter reads while the traffic runs, at several phases
    core_wait(500);
    for (int index = 0; index < 4; index++) begin
      core_wait(17 + 23 * index);
      read_during_traffic(INDEX_SEEN);
      read_during_traffic(INDEX_INTAKE_DROPS);
    end

    // lanes per cycle over the window of consecutive offers
    wait_steps_done();
    reg_read(INDEX_SEEN, seen_after);
    reg_read(INDEX_INTAKE_DROPS, intake_after);
    window_cycles = tag_cycle[last_tag] - tag_cycle[first_tag] + 1;
    taken         = (seen_after - seen_before) - (intake_after - intake_before);
    if (window_cycles != longint'(window))
      fail($sformatf("%0d instructions took %0d cycles to offer", window, window_cycles));
    if (seen_after - seen_before != 32'(window))
      fail($sformatf("the slice saw %0d of %0d instructions", seen_after - seen_before, window));
    if (taken != 32'(window / 2))
      fail($sformatf("the slice took %0d of %0d instructions offered in consecutive cycles", taken, window));
    figure = 32.0 * real'(taken) / real'(window_cycles);
    $display("FIGURE classified_lanes_per_cycle %0.2f", figure);

    drain();
    check_accounting("workload");
  endtask

  // Directed classification cases, every one delivered
  int directed_tags[$];

  function automatic mtu_instruction_t make_stride(input bit [8:0] warp, input bit [3:0] op,
                                                   input bit [31:0] mask, input bit [47:0] base,
                                                   input bit [47:0] stride);
    return stimulus.build_stride(warp, op, mask, base, stride);
  endfunction

  function automatic mtu_instruction_t make_list(input bit [8:0] warp, input bit [3:0] op,
                                                 input bit [31:0] mask, input bit [47:0] base,
                                                 input bit [47:0] o1, input bit [47:0] o2,
                                                 input bit [47:0] o3);
    return stimulus.build_list(warp, op, mask, base, o1, o2, o3, 48'd0);
  endfunction

  int busy_tags[$];

  // The next instruction follows after distance cycles, so a distance of 1
  // puts it into the intake's busy cycle
  task automatic directed(input mtu_instruction_t instruction, input bit [1:0] form,
                          input int length_code, input string label, input int distance);
    string message;
    message = stimulus.expect_form(instruction, form, length_code, label);
    if (message != "")
      fail(message);
    directed_tags.push_back(offer(instruction));
    idle(distance - 1);
  endtask

  // Offered in the cycle after a taken one, so dropped at the intake
  task automatic directed_busy(input mtu_instruction_t instruction, input int distance);
    busy_tags.push_back(offer(instruction));
    idle(distance - 1);
  endtask

  task automatic run_forms();
    mtu_instruction_t instruction;
    bit [47:0]        top;
    int               tag;
    bit [8:0]         warp;

    top = 48'hffff_ffff_ffff;

    // stride form
    directed(make_stride(9'd1, 4'h2, 32'hffff_ffff, 48'h1234_5678_9000, 48'd4),
             FORM_STRIDE, 3, "stride +4", 2);
    directed(make_stride(9'd1, 4'h2, 32'hffff_ffff, 48'h1234_5678_9010, 48'd4),
             FORM_STRIDE, 0, "stride +4 again", 2);
    directed(make_stride(9'd2, 4'h7, 32'h8421_8421, 48'h0000_0000_0400, -48'd8),
             FORM_STRIDE, 1, "stride -8", 3);
    directed(make_stride(9'd3, 4'h1, 32'h0f0f_0f0f, 48'h0000_0000_0050, 48'd0),
             FORM_STRIDE, 0, "stride 0", 2);
    directed(make_stride(9'd3, 4'h1, 32'h0f0f_0f0f, 48'h0000_0000_0050, 48'd0),
             FORM_STRIDE, 0, "stride 0 again", 2);
    directed(make_stride(9'd4, 4'h3, 32'h0000_0007, 48'h0000_8000_0000, 48'd32767),
             FORM_STRIDE, 3, "stride 32767", 2);
    directed(make_stride(9'd5, 4'h3, 32'h0000_0f00, 48'h0000_8000_0000, -48'd32768),
             FORM_STRIDE, -1, "stride -32768", 2);
    directed(make_stride(9'd6, 4'h3, 32'h0000_0003, 48'h0000_0000_1000, 48'd32768),
             FORM_RAW, 1, "stride 32768 n 2", 12);
    directed(make_stride(9'd6, 4'h0, 32'h0000_0007, 48'h0000_0000_1000, 48'd32768),
             FORM_RAW, 0, "stride 32768 n 3", 12);
    directed(make_stride(9'd7, 4'h0, 32'h0000_0003, 48'h0000_0001_0000, -48'd32769),
             FORM_RAW, 2, "stride -32769", 12);
    directed(make_stride(9'd8, 4'h3, 32'h0000_000f, 48'h0000_0000_0800, 48'd16),
             FORM_STRIDE, 1, "stride 16 below 64 z", 2);
    directed(make_stride(9'd9, 4'h0, 32'h0001_0001, 48'h0000_0000_0800, 48'd100),
             FORM_STRIDE, 1, "two lanes", 2);
    directed(make_stride(9'd10, 4'h2, 32'hffff_ffff, top - 48'd40, 48'd16),
             FORM_STRIDE, 0, "stride wrapping up", 2);
    directed(make_stride(9'd11, 4'h3, 32'hffff_ffff, 48'd24, -48'd8),
             FORM_STRIDE, 0, "stride wrapping down", 2);
    directed(make_stride(9'd12, 4'h1, 32'h0000_0003, 48'h7fff_0000_0000, -48'd4),
             FORM_STRIDE, 3, "stride -4 n 2", 2);

    // bitmap form at each size code
    directed(make_list(9'd20, 4'h0, 32'h0000_000f, 48'h10, 48'd4, 48'd8, 48'd13),
             FORM_BITMAP, 0, "almost stride", 2);
    directed(make_list(9'd21, 4'h4, 32'h0000_000f, 48'h20, 48'd1, 48'd5, 48'd63),
             FORM_BITMAP, 0, "bitmap z 1", 2);
    directed(make_list(9'd22, 4'h5, 32'h0000_000f, 48'h30, 48'd2, 48'd10, 48'd126),
             FORM_BITMAP, 0, "bitmap z 2", 2);
    directed(make_list(9'd23, 4'ha, 32'h8000_0007, 48'h40, 48'd12, 48'd160, 48'd252),
             FORM_BITMAP, 0, "bitmap z 4", 2);
    directed(make_list(9'd24, 4'hf, 32'h0001_0103, 48'h50, 48'd8, 48'd24, 48'd504),
             FORM_BITMAP, 0, "bitmap z 8", 2);
    directed(stimulus.build_bitmap(9'd25, 4'h3, 32'hffff_ffff, 48'h1_0000),
             FORM_BITMAP, 2, "bitmap all lanes", 2);
    directed(stimulus.build_bitmap(9'd26, 4'h0, 32'hffff_ffff, top - 48'd20),
             FORM_BITMAP, 0, "bitmap wrapping", 2);
    directed(make_list(9'd27, 4'h3, 32'h0000_0007, 48'h60, 48'd8, 48'd512, 0),
             FORM_RAW, 0, "offset 64 z", 12);
    directed(make_list(9'd27, 4'h3, 32'h0000_0007, 48'h60, 48'd8, 48'd504, 0),
             FORM_BITMAP, 0, "offset 63 z", 2);

    // misaligned and out-of-order lanes
    directed(make_list(9'd28, 4'h2, 32'h0000_0007, 48'h70, 48'd4, 48'd9, 0),
             FORM_RAW, 0, "misaligned z 4", 12);
    directed(make_list(9'd29, 4'h3, 32'h0000_0007, 48'h80, 48'd8, 48'd20, 0),
             FORM_RAW, 1, "misaligned z 8", 12);
    directed(make_list(9'd30, 4'h0, 32'h0000_0007, 48'h90, 48'd10, 48'd5, 0),
             FORM_RAW, 1, "out of order", 12);
    directed(make_list(9'd31, 4'h0, 32'h0000_0007, 48'ha0, 48'd6, 48'd6, 0),
             FORM_RAW, 1, "equal offsets", 12);
    directed(make_list(9'd32, 4'h2, 32'h0000_0007, 48'hb0, -48'd4, 48'd8, 0),
             FORM_RAW, 1, "lane below base", 12);
    directed(stimulus.build_raw(9'd33, 4'h3, 32'hffff_ffff, top), FORM_RAW, 0, "raw all lanes", 12);

    // Ranks 2 to 31 in turn: the stride broken only above bit 16 of the
    // step to rank k, o(k) at 64 z and at 63 z behind a stride of z, and o(k)
    // equal to o(k-1)
    for (int rank = 2; rank < 32; rank++) begin
      bit [1535:0] offsets;
      bit [31:0]   mask;
      mask    = 32'hffff_ffff >> (31 - rank);
      offsets = '0;
      for (int k = 1; k < 32; k++)
        offsets[48*k +: 48] = 48'(k * (rank + 3)) + ((k >= rank) ? 48'd1 << (17 + rank % 31) : 48'd0);
      directed(stimulus.build(9'(200 + rank), 4'h1, 32'hffff_ffff, stimulus.random48(), offsets),
               FORM_RAW, -1, "step broken above bit 16", 12);
      for (int k = 1; k < rank; k++)
        offsets[48*k +: 48] = 48'(k * 8);
      offsets[48*rank +: 48] = 48'd512;
      directed(stimulus.build(9'(240 + rank), 4'h3, mask, stimulus.random48(), offsets),
               FORM_RAW, -1, "o(k) at 64 z", 12);
      offsets[48*rank +: 48] = 48'd504;
      directed(stimulus.build(9'(240 + rank), 4'h3, mask, stimulus.random48(), offsets),
               FORM_BITMAP, -1, "o(k) at 63 z", 2);
      offsets[48*rank +: 48] = offsets[48*(rank-1) +: 48];
      directed(stimulus.build(9'(280 + rank), 4'h3, mask, stimulus.random48(), offsets),
               FORM_RAW, -1, "o(k) equal to o(k-1)", 12);
    end

    // Lanes 0, k and k + 1 on a stride, with o(1) carrying bits above bit 20
    // as well. Every step matches the stride in its low 21 bits, so only the
    // width of lane k's offset makes the record raw.
    for (int lane = 1; lane < 32; lane++) begin
      bit [1535:0] offsets;
      bit [31:0]   mask;
      bit [47:0]   stride;
      bit [47:0]   high;
      mask    = 32'd1 | (32'd1 << lane) | ((lane < 31) ? 32'd2 << lane : 32'd0);
      stride  = mtu_sign_extend(48'(stimulus.random32()), 16);
      high    = (stimulus.random48() | (48'd1 << (21 + lane % 27))) & ~48'h1f_ffff;
      offsets = '0;
      offsets[48 +: 48] = stride + high;
      offsets[96 +: 48] = 2 * stride;
      directed(stimulus.build(9'(320 + lane), 4'(lane), mask, stimulus.random48(), offsets),
               FORM_RAW, -1, "one offset wider than 21 bits", 12);
    end

    // single lanes and every base delta length
    warp = 9'd40;
    directed(make_stride(warp, 4'h2, 32'h0000_0001, 48'h0000_4000_0000, 0), FORM_STRIDE, 2, "lane 0", 2);
    directed(make_stride(warp, 4'h2, 32'h8000_0000, 48'h0000_4000_007f, 0), FORM_STRIDE, 0, "delta 127", 2);
    directed(make_stride(warp, 4'h2, 32'h0002_0000, 48'h0000_4000_00ff, 0), FORM_STRIDE, 1, "delta 128", 2);
    directed(make_stride(warp, 4'h2, 32'h0000_0400, 48'h0000_4000_007f, 0), FORM_STRIDE, 0, "delta -128", 2);
    directed(make_stride(warp, 4'h2, 32'h0000_0001, 48'h0000_3fff_fffe, 0), FORM_STRIDE, 1, "delta -129", 2);
    directed(make_stride(warp, 4'h6, 32'h0000_0001, 48'h0000_4000_7ffd, 0), FORM_STRIDE, 1, "delta 32767", 2);
    directed(make_stride(warp, 4'h6, 32'h0000_0001, 48'h0000_4000_fffd, 0), FORM_STRIDE, 2, "delta 32768", 2);
    directed(make_stride(warp, 4'h6, 32'h0000_0001, 48'h0000_4000_7ffd, 0),
             FORM_STRIDE, 1, "delta -32768", 2);
    directed(make_stride(warp, 4'h6, 32'h0000_0001, 48'h0000_3fff_fffc, 0),
             FORM_STRIDE, 2, "delta -32769", 2);
    directed(make_stride(warp, 4'h9, 32'h0000_0001, 48'h0000_bfff_fffb, 0),
             FORM_STRIDE, 2, "delta 2^31-1", 2);
    directed(make_stride(warp, 4'h9, 32'h0000_0001, 48'h0001_3fff_fffb, 0), FORM_STRIDE, 3, "delta 2^31", 2);
    directed(make_stride(warp, 4'h9, 32'h0000_0001, 48'h0000_bfff_fffb, 0), FORM_STRIDE, 2, "delta -2^31", 2);
    directed(make_stride(warp, 4'h9, 32'h0000_0001, 48'h0000_3fff_fffa, 0),
             FORM_STRIDE, 3, "delta -2^31-1", 2);
    directed(make_stride(warp, 4'hc, 32'h0000_0001, 48'h8000_3fff_fff9, 0),
             FORM_STRIDE, 3, "delta 2^47-1", 2);
    directed(make_stride(warp, 4'hc, 32'h0000_0001, 48'h0000_3fff_fff9, 0), FORM_STRIDE, 3, "delta -2^47", 2);
    directed(make_stride(warp, 4'hc, 32'h0000_0001, 48'h0000_3fff_fff9, 0), FORM_STRIDE, 0, "delta 0", 2);
    directed(make_stride(9'd41, 4'hd, 32'h0000_0200, top, 0), FORM_STRIDE, 0, "delta -1 from zero", 2);

    // every opcode on one warp
    for (int op = 0; op < 16; op++)
      directed(make_stride(9'd50, 4'(op), 32'h00ff_ff00, 48'h2_0000 + 48'(op * 64), 48'(op + 1)),
               FORM_STRIDE, -1, "opcode", 2);

    // Instructions that are not offered, each right after a taken one. They
    // leave the intake free, so the one after them is taken.
    directed(make_stride(9'd61, 4'h1, 32'h0000_0f0f, 48'h300, 48'd2), FORM_STRIDE, 1, "before empty mask", 1);
    instruction      = stimulus.build_stride(9'd60, 4'h0, 32'h0, 48'h100, 48'd4);
    tag              = offer(instruction);
    directed(make_stride(9'd61, 4'h1, 32'h0000_0f0f, 48'h340, 48'd2), FORM_STRIDE, 0, "after empty mask", 1);
    instruction      = stimulus.build_stride(9'd60, 4'h0, 32'hffff_ffff, 48'h100, 48'd4);
    instruction.valid = 1'b0;
    offer_step(instruction, 1'b0, 1'b0);
    directed(make_stride(9'd60, 4'h0, 32'hffff_ffff, 48'h100, 48'd4), FORM_STRIDE, 1, "after invalid", 2);

    // random cases against the model, two and three cycles apart
    for (int index = 0; index < 150; index++) begin
      instruction = stimulus.workload(9'(stimulus.random_range(64, 127)), 0);
      directed(instruction, stimulus.form_of(instruction), -1, "random", stimulus.random_range(2, 3));
    end

    drain();
    foreach (directed_tags[index])
      expect_delivered(directed_tags[index], "forms");
    expect_not_offered(tag, "forms: empty mask");
    check_accounting("forms");
  endtask

  // Records of one warp at distances 2 to 6, and instructions offered right
  // after a taken one
  task automatic run_back_to_back();
    mtu_instruction_t instruction;
    bit [8:0]  warp;
    bit [8:0]  others[4];
    bit [8:0]  chosen;
    bit [47:0] base;
    int        mix_tags[$];

    warp      = 9'h0a5;
    others[0] = warp ^ 9'h004;
    others[1] = warp ^ 9'h001;
    others[2] = warp ^ 9'h100;
    others[3] = warp ^ 9'h0fc;
    base      = 48'h0000_1234_0000;

    // One warp offered in every cycle, stride changing. Every other
    // instruction is taken, and each record codes against the one two cycles
    // before it, not against the dropped one between.
    for (int step = 0; step < 8; step++) begin
      base = base + 48'(stimulus.random_range(1, 100));
      case (step % 4)
        0, 1:    directed(stimulus.build_stride(warp, 4'h2, 32'hffff_ffff, base, 48'(4 * (step + 1))),
                          FORM_STRIDE, -1, "distance 2", 1);
        2:       directed(stimulus.build_bitmap(warp, 4'h2, 32'h0000_ffff, base),
                          FORM_BITMAP, -1, "distance 2 bitmap", 1);
        default: directed(stimulus.build_stride(warp, 4'h2, 32'h0000_00ff, base, 48'(4 * step)),
                          FORM_STRIDE, -1, "distance 2", 1);
      endcase
      directed_busy(stimulus.build_stride(warp, 4'h2, 32'hffff_ffff, base + 48'd8, 48'(4 * step + 12)), 1);
    end
    idle(10);

    // Distances 2 to 6. The cycle after each taken instruction holds one
    // that is dropped at the intake, and the others hold records of warps
    // that share the bank or the row, or nothing.
    for (int distance = 2; distance <= 6; distance++) begin
      for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
        base = base + 48'(stimulus.random_range(1, 60));
        directed(make_stride(warp, 4'h3, 32'h0000_ffff, base, 48'(8 + repeat_index)),
                 FORM_STRIDE, -1, "distance", 1);
        for (int position = 1; position < distance; position++) begin
          chosen = others[(position + repeat_index) % 4];
          if (position % 2 == 1)
            directed_busy(make_stride((position == 1) ? warp : chosen, 4'h3, 32'h0000_00ff,
                                      base + 48'(position * 32 + 8192), 48'd24), 1);
          else if (position < distance - 1)
            directed(make_stride(chosen, 4'h3, 32'h0000_000f, base + 48'(position * 64 + 4096),
                                 48'(2 + position)),
                     FORM_STRIDE, -1, "between", 1);
          else
            idle(1);
        end
      end
      idle(10);
    end

    // random mix of five related warps, offered in runs of consecutive cycles
    for (int index = 0; index < 600; index++) begin
      int pick;
      pick   = stimulus.random_range(0, 4);
      chosen = (pick == 4) ? warp : others[pick];
      base   = stimulus.warp_base[chosen] + 48'(stimulus.random_range(1, 200));
      stimulus.warp_base[chosen] = base;
      if (stimulus.chance(30))
        instruction = stimulus.build_bitmap(chosen, 4'(stimulus.random32()),
                                            stimulus.mask_of_count(stimulus.random_range(2, 16)), base);
      else
        instruction = stimulus.build_stride(chosen, 4'(stimulus.random32()), stimulus.random_mask(), base,
                                            48'(stimulus.random_range(0, 3) * 4));
      mix_tags.push_back(offer(instruction));
      if (stimulus.chance(35))
        idle(stimulus.random_range(1, 2));
    end

    drain();
    foreach (directed_tags[index])
      expect_delivered(directed_tags[index], "back_to_back");
    foreach (busy_tags[index])
      expect_intake_dropped(busy_tags[index], "back_to_back");
    foreach (mix_tags[index])
      expect_delivered_or_busy(mix_tags[index], "back_to_back mix");
    check_accounting("back_to_back");
  endtask

  // Raw records back to back, and raw records among short ones
  task automatic run_raw_burst();
    int        burst[$];
    int        busy[$];
    int        tag;
    bit [8:0]  warp;
    bit [47:0] base;
    bit [31:0] drops_before;
    bit [31:0] drops_after;

    warp = 9'h1c3;

    // Burst of raw records offered in every cycle. Every other one is taken,
    // and the second and third taken meet the first in D3 and B.
    void'(offer(stimulus.build_stride(warp, 4'h3, 32'hffff_ffff, 48'h0000_7777_0000, 48'd8)));
    idle(12);
    for (int index = 0; index < 28; index++) begin
      base = 48'h0000_7777_0000 + 48'(index * 4096);
      tag  = offer(stimulus.build_raw((index % 3 == 0) ? warp : 9'(index), 4'h3, 32'hffff_ffff, base));
      if (index % 2 == 0)
        burst.push_back(tag);
      else
        busy.push_back(tag);
    end
    idle(1);
    void'(offer_alone(stimulus.build_stride(warp, 4'h3, 32'hffff_ffff, 48'h0000_7777_0040, 48'd8)));
    void'(offer_alone(stimulus.build_stride(warp, 4'h3, 32'h0000_00ff, 48'h0000_7777_0080, 48'd8)));
    drain();
    expect_delivered(burst[0], "raw burst: first raw");
    for (int index = 1; index <= 2; index++)
      expect_dropped(burst[index], "raw burst: raw behind a reserved raw");
    foreach (busy[index])
      expect_intake_dropped(busy[index], "raw burst");
    check_accounting("raw_burst: burst");

    // one full raw record and seven short ones behind it, two cycles apart
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      int tags[$];
      tags.push_back(offer_alone(stimulus.build_raw(9'(repeat_index), 4'h2, 32'hffff_ffff,
                                                    stimulus.random48())));
      for (int index = 0; index < 7; index++)
        tags.push_back(offer_alone(make_stride(9'(100 + index), 4'h2, stimulus.random_mask(),
                                               stimulus.random48(), 48'd4)));
      idle(40);
      wait_steps_done();
      drain();
      foreach (tags[index])
        expect_delivered(tags[index], "raw then seven short records");
    end

    // a small raw record in a long run of short records
    begin
      int tags[$];
      tags.push_back(offer_alone(stimulus.build_raw(9'd200, 4'h1, 32'h0000_000f, stimulus.random48())));
      for (int index = 0; index < 60; index++)
        tags.push_back(offer_alone(make_stride(9'(300 + index), 4'h1, stimulus.random_mask(),
                                               stimulus.random48(), 48'd2)));
      drain();
      foreach (tags[index])
        expect_delivered(tags[index], "small raw among short records");
    end

    // raw records at random spacing among short ones
    reg_read(INDEX_DROPS, drops_before);
    for (int index = 0; index < 500; index++) begin
      if (stimulus.chance(20))
        void'(offer(stimulus.build_raw(9'(stimulus.random32()), 4'(stimulus.random32()),
                                       stimulus.mask_of_count(stimulus.random_range(2, 32)),
                                       stimulus.random48())));
      else
        void'(offer(stimulus.workload(9'(stimulus.random32()), 0)));
    end
    drain();
    reg_read(INDEX_DROPS, drops_after);
    if (drops_after == drops_before)
      fail("raw records at one in five dropped none");
    check_accounting("raw_burst");
  endtask

  // Partial chunks close after flush_cycles, and 0 turns the flush off

  task automatic flush_trial(input bit [15:0] flush_cycles, input int key, output longint latency,
                             output int bits);
    mtu_instruction_t instruction;
    longint           last_offer;
    int               expected_bits;
    int               transfers_before;

    reg_write(INDEX_FLUSH_CYCLES, {16'h0, flush_cycles});
    core_wait(20);
    expected_bits = 0;
    for (int index = 0; index < 2; index++) begin
      instruction   = make_stride(9'(key * 2 + index), 4'h2, 32'h0000_000f, 48'h10 * 48'(index + 1), 48'd4);
      expected_bits = expected_bits + stimulus.record_length(instruction, '0);
      void'(offer_alone(instruction));
    end
    transfers_before = transfers;
    wait_steps_done();
    last_offer = last_taken_cycle;
    while (transfers == transfers_before && core_cycle - last_offer < 4000 + longint'(flush_cycles))
      @(negedge core_clk);
    latency = last_transfer_cycle - last_offer;
    bits    = last_transfer_bits;
    if (transfers != transfers_before + 1)
      fail($sformatf("flush %0d: %0d chunks arrived", flush_cycles, transfers - transfers_before));
    else if (bits != expected_bits)
      fail($sformatf("flush %0d: chunk of %0d bits, the records hold %0d", flush_cycles, bits,
                     expected_bits));
    $display("flush_cycles %0d: partial chunk %0d cycles after the last instruction", flush_cycles, latency);
    if (latency <= longint'(flush_cycles))
      fail($sformatf("flush %0d: partial chunk after only %0d cycles", flush_cycles, latency));
    if (latency > longint'(flush_cycles) + 40)
      fail($sformatf("flush %0d: partial chunk after %0d cycles", flush_cycles, latency));
  endtask

  task automatic run_flush();
    longint latency;
    longint reference_latency;
    int     bits;
    int     transfers_before;
    longint start;
    bit [15:0] values[7];

    values = '{16'h0040, 16'd200, 16'd1, 16'd17, 16'd2, 16'd1027, 16'd2560};
    for (int index = 0; index < 7; index++) begin
      flush_trial(values[index], index, latency, bits);
      if (index == 0)
        reference_latency = latency;
      else if (latency - reference_latency != longint'(values[index]) - 64)
        fail($sformatf("flush %0d took %0d cycles against %0d at 64", values[index], latency,
                       reference_latency));
    end

    // no partial chunk with the flush off until it is turned on again
    reg_write(INDEX_FLUSH_CYCLES, 32'h0000_0000);
    void'(offer(stimulus.build_stride(9'd20, 4'h1, 32'h0000_0003, 48'h1000, 48'd2)));
    transfers_before = transfers;
    wait_steps_done();
    core_wait(1500);
    if (transfers != transfers_before)
      fail("a partial chunk arrived with flush_cycles at 0");
    start = core_cycle;
    reg_write(INDEX_FLUSH_CYCLES, 32'hffff_0010);
    reg_check(INDEX_FLUSH_CYCLES, 32'h0000_0010, "flush");
    while (transfers == transfers_before && core_cycle - start < 500)
      @(negedge core_clk);
    if (transfers == transfers_before)
      fail("no partial chunk after flush_cycles was set again");

    // a full chunk does not wait for the flush
    reg_write(INDEX_FLUSH_CYCLES, 32'd300);
    transfers_before = transfers;
    for (int index = 0; index < 4; index++)
      void'(offer_alone(stimulus.build_bitmap(9'(30 + index), 4'h0, 32'hffff_ffff, stimulus.random48())));
    wait_steps_done();
    start = core_cycle;
    while (transfers == transfers_before && core_cycle - start < 400)
      @(negedge core_clk);
    if (transfers == transfers_before || core_cycle - start > 40 || last_transfer_bits != 256)
      fail($sformatf("full chunk after %0d cycles with %0d bits", core_cycle - start, last_transfer_bits));

    // flush under a steady trickle and back-pressure
    reg_write(INDEX_FLUSH_CYCLES, 32'd5);
    ready_mode = READY_BURSTS;
    for (int index = 0; index < 300; index++) begin
      void'(offer(stimulus.workload(9'(stimulus.random32()), 3)));
      idle(stimulus.random_range(0, 8));
    end
    drain();
    check_accounting("flush");
  endtask

  // chunk_restart in mid-traffic
  task automatic restart_window(input int length, input int leading, input int trailing,
                                output int first_after);
    mtu_instruction_t instruction;
    for (int index = 0; index < leading; index++)
      void'(offer(stimulus.workload(9'(stimulus.random32()), 0)));
    for (int index = 0; index < length; index++) begin
      instruction = stimulus.workload(9'(stimulus.random32()), 0);
      offer_step(instruction, 1'b1, 1'b0);
    end
    first_after = next_tag;
    for (int index = 0; index < trailing; index++)
      void'(offer(stimulus.workload(9'(stimulus.random32()), 0)));
  endtask

  task automatic run_restart();
    int        first_after;
    int        tags_after[$];
    int        warp_tags[$];
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    int        lengths[4];
    bit [8:0]  warp;

    lengths = '{4, 5, 9, 16};
    warp    = 9'h077;

    // stride reference before the restart
    void'(offer(stimulus.build_stride(warp, 4'h2, 32'h0000_00ff, 48'h5555_0000, 48'd20)));
    drain();

    // Instructions are offered in every cycle through the restart, so every
    // other one is taken and about half the restart's cycles bring a record
    // to D1.
    for (int index = 0; index < 4; index++) begin
      reg_read(INDEX_DROPS, drops_before);
      restart_window(lengths[index], 30, 2, first_after);
      idle(1);
      warp_tags.push_back(offer_alone(stimulus.build_bitmap(warp, 4'h2, 32'h0000_000f, 48'h5555_0100)));
      warp_tags.push_back(offer_alone(stimulus.build_stride(warp, 4'h2, 32'h0000_00ff, 48'h5555_0200,
                                                            48'd20)));
      warp_tags.push_back(offer_alone(stimulus.build_stride(warp, 4'h2, 32'h0000_00ff, 48'h5555_0300,
                                                            48'd20)));
      for (int step = 0; step < 20; step++)
        tags_after.push_back(offer(stimulus.workload(9'(stimulus.random32()), 0)));
      drain();
      reg_read(INDEX_DROPS, drops_after);
      $display("restart of %0d cycles: %0d drops", lengths[index], drops_after - drops_before);
      if (drops_after - drops_before < 32'(lengths[index] / 2) ||
          drops_after - drops_before > 32'((lengths[index] + 2) / 2))
        fail($sformatf("restart of %0d cycles: %0d drops", lengths[index], drops_after - drops_before));
      if (tag_intake_dropped.exists(first_after) == tag_intake_dropped.exists(first_after + 1))
        fail("restart: the two instructions after the restart were not one taken and one dropped");
      expect_delivered_or_busy(first_after, "first cycle after the restart");
      expect_delivered_or_busy(first_after + 1, "second cycle after the restart");
      foreach (warp_tags[position])
        expect_delivered(warp_tags[position], "after restart");
      foreach (tags_after[position])
        expect_delivered_or_busy(tags_after[position], "after restart");
      warp_tags.delete();
      tags_after.delete();
    end
    check_accounting("restart: light traffic");

    // restart while the chunk queue is full
    ready_mode = READY_NEVER;
    for (int index = 0; index < 700; index++)
      void'(offer(stimulus.workload(9'(stimulus.random32()), 2)));
    wait_steps_done();
    restart_window(6, 0, 0, first_after);
    ready_mode = READY_ALWAYS;
    idle(1);
    warp_tags.push_back(offer_alone(stimulus.build_stride(warp, 4'h2, 32'h0000_00ff, 48'h5555_0400, 48'd20)));
    for (int step = 0; step < 30; step++)
      tags_after.push_back(offer(stimulus.workload(9'(stimulus.random32()), 0)));
    drain();
    expect_delivered(warp_tags[0], "after a restart with a full queue");
    foreach (tags_after[position])
      expect_delivered_or_busy(tags_after[position], "after a restart with a full queue");
    warp_tags.delete();
    tags_after.delete();

    // restart during a raw record and with random back-pressure
    ready_mode    = READY_RANDOM;
    ready_percent = 50;
    for (int round = 0; round < 6; round++) begin
      void'(offer(stimulus.build_raw(9'(stimulus.random32()), 4'h3, 32'hffff_ffff, stimulus.random48())));
      restart_window(stimulus.random_range(4, 8), stimulus.random_range(0, 10), 40, first_after);
    end
    drain();
    check_accounting("restart");
  endtask

  // Core reset alone in mid-traffic. The two instructions after the release
  // meet the synchronizer's two flops and are ignored, the third is taken
  // and the fourth is dropped at the intake.
  task automatic run_core_reset();
    int       tags_after[$];
    int       warp_tags[$];
    int       lengths[3];
    bit [8:0] warp;
    int       epoch_before;

    lengths = '{2, 3, 7};
    warp    = 9'h133;
    for (int round = 0; round < 3; round++) begin
      reg_write(INDEX_FLUSH_CYCLES, 32'h0000_0021);
      void'(offer(stimulus.build_stride(warp, 4'h2, 32'h0000_00ff, 48'h5555_0000, 48'd20)));
      if (round == 2)
        ready_mode = READY_NEVER;
      for (int index = 0; index < 300; index++)
        void'(offer(stimulus.workload(9'(stimulus.random32()), 3)));
      epoch_before = epochs;
      for (int index = 0; index < lengths[round]; index++)
        offer_step(stimulus.workload(9'(stimulus.random32()), 0), 1'b0, 1'b1);
      tags_after.delete();
      for (int index = 0; index < 8; index++)
        tags_after.push_back(offer(stimulus.workload(9'(stimulus.random32()), 0)));
      wait_steps_done();
      if (epochs != epoch_before + 1)
        fail("the core reset did not act");
      ready_mode = READY_ALWAYS;
      expect_not_offered(tags_after[0], "first cycle of the release");
      expect_not_offered(tags_after[1], "second cycle of the release");
      expect_intake_dropped(tags_after[3], "fourth cycle of the release");
      warp_tags.delete();
      warp_tags.push_back(tags_after[2]);
      void'(tags_after.pop_front());
      void'(tags_after.pop_front());

      // registers back at their reset values, counters with the six offered since
      ring_wait(4);
      reg_check(INDEX_CONTROL, 32'h1, "after core reset");
      reg_check(INDEX_FLUSH_CYCLES, 32'h40, "after core reset");
      reg_check(INDEX_SEEN, 32'd6, "after core reset");
      reg_check(INDEX_INTAKE_DROPS, 32'd3, "after core reset");

      // the warp's first record codes absolutely and carries its stride again
      warp_tags.push_back(offer_alone(stimulus.build_bitmap(warp, 4'h2, 32'h0000_000f, 48'h5555_0100)));
      warp_tags.push_back(offer_alone(stimulus.build_stride(warp, 4'h2, 32'h0000_00ff, 48'h5555_0200,
                                                            48'd20)));
      for (int index = 0; index < 100; index++)
        tags_after.push_back(offer(stimulus.workload(9'(stimulus.random32()), 0)));
      drain();
      foreach (warp_tags[index])
        expect_delivered(warp_tags[index], "after core reset");
      foreach (tags_after[index])
        expect_delivered_or_busy(tags_after[index], "after core reset");
      check_accounting($sformatf("core_reset %0d", round));
    end
  endtask

  // Ring reset at several phases of a transaction. Once the reset has acted
  // the transaction is dropped, and a response after that is an error.
  task automatic ring_reset_during(input bit write, input bit [7:0] index, input bit [31:0] data,
                                   input int delay, input int length, output bit got);
    logic        response_seen;
    logic [63:0] response;
    logic [12:0] tag;
    tag = ring_master.next_tag;
    ring_master.next_tag++;
    fork
      ring_master.access(write, 4'd0, SLICE_NODE, index, data, tag, 1'b1, response_seen, response);
      begin
        ring_wait(delay);
        ring_rst_n = 1'b0;
        ring_wait(length);
        ring_rst_n = 1'b1;
      end
      begin
        ring_wait(1);
        while (!ring_reset_history[0])
          ring_wait(1);
        ring_master.cancel();
      end
    join
    got = response_seen;
    if (got)
      ring_master.check_response(response, write, 3'd0, index, tag, 2'd0, write, data);
    ring_master.cancel();
    ring_wait(4);
  endtask

  task automatic run_ring_reset();
    bit        got;
    bit [31:0] flush_value;
    bit [31:0] data;
    bit [31:0] seen;
    int        lengths[3];

    lengths = '{2, 3, 5};
    reg_write(INDEX_FLUSH_CYCLES, 32'h0000_0055);
    flush_value = 32'h55;

    // core traffic runs through every ring reset
    for (int index = 0; index < 4000; index++) begin
      void'(offer(stimulus.workload(9'(stimulus.random32()), 2)));
      if (index % 3 == 0)
        idle(1);
    end

    for (int delay = 0; delay < 8; delay++) begin
      bit [31:0] value;
      value = 32'h0060 + 32'(delay);
      ring_reset_during(1'b1, INDEX_FLUSH_CYCLES, value, delay, lengths[delay % 3], got);
      reg_read(INDEX_FLUSH_CYCLES, data);
      if (got && data != value)
        fail($sformatf("write answered before the ring reset did not land: %08h", data));
      if (data != value && data != flush_value)
        fail($sformatf("flush_cycles reads %08h after a ring reset, neither %08h nor %08h", data,
                       flush_value, value));
      flush_value = data;
      flush_state = data[15:0];
      ring_reset_during(1'b0, INDEX_SEEN, 32'h0, delay, 2, got);
      reg_check(INDEX_CONTROL, 32'h1, "after ring reset");
    end

    // a request during the ring reset is not taken
    ring_rst_n = 1'b0;
    ring_wait(3);
    begin
      logic [63:0] flit;
      flit = ring_master.make_flit(1'b1, 1'b0, 2'd0, 4'd0, SLICE_NODE, INDEX_FLUSH_CYCLES, 32'h77, 13'h1abc);
      ring_master.send_queue.push_back(flit);
    end
    ring_wait(4);
    ring_rst_n = 1'b1;
    ring_wait(40);
    reg_check(INDEX_FLUSH_CYCLES, flush_value, "write sent during the ring reset");

    // every register kept its value
    wait_steps_done();
    drain();
    reg_check(INDEX_CONTROL, 32'h1, "after ring resets");
    reg_read(INDEX_SEEN, seen);
    if (seen != matcher.offered)
      fail($sformatf("seen %0d after ring resets, %0d instructions were offered", seen, matcher.offered));
    check_accounting("ring_reset");
  endtask

  // Every register, status 2 and status 1
  task automatic run_ring_access();
    bit [31:0]   counters[4];
    bit [12:0]   tag;
    int          tags[$];
    logic [63:0] flit;

    // reset values
    reg_check(INDEX_CONTROL, 32'h1, "reset value");
    reg_check(INDEX_FLUSH_CYCLES, 32'h40, "reset value");
    reg_check(INDEX_SEEN, 32'h0, "reset value");
    reg_check(INDEX_ADMITTED, 32'h0, "reset value");
    reg_check(INDEX_DROPS, 32'h0, "reset value");
    reg_check(INDEX_INTAKE_DROPS, 32'h0, "reset value");

    // read-write registers and their unused bits
    reg_write(INDEX_FLUSH_CYCLES, 32'hdead_1234);
    reg_check(INDEX_FLUSH_CYCLES, 32'h0000_1234, "flush_cycles");
    reg_write(INDEX_FLUSH_CYCLES, 32'h0000_edcb);
    reg_check(INDEX_FLUSH_CYCLES, 32'h0000_edcb, "flush_cycles");
    reg_write(INDEX_FLUSH_CYCLES, 32'h0000_0030);
    reg_write(INDEX_CONTROL, 32'hffff_fffe);
    reg_check(INDEX_CONTROL, 32'h0, "control");

    // nothing taken while disabled
    for (int index = 0; index < 40; index++)
      tags.push_back(offer(stimulus.workload(9'(stimulus.random32()), 0)));
    drain();
    foreach (tags[index])
      expect_not_offered(tags[index], "disabled");
    tags.delete();
    reg_check(INDEX_SEEN, 32'h0, "disabled");
    reg_check(INDEX_INTAKE_DROPS, 32'h0, "disabled");
    if (transfers != 0)
      fail("chunks arrived while the slice was disabled");

    reg_write(INDEX_CONTROL, 32'hffff_ffff);
    reg_check(INDEX_CONTROL, 32'h1, "control");
    for (int index = 0; index < 300; index++)
      tags.push_back(offer(stimulus.workload(9'(stimulus.random32()), 10)));
    drain();
    reg_read(INDEX_SEEN, counters[0]);
    reg_read(INDEX_ADMITTED, counters[1]);
    reg_read(INDEX_DROPS, counters[2]);
    reg_read(INDEX_INTAKE_DROPS, counters[3]);
    if (counters[0] != 300)
      fail($sformatf("seen is %0d after 300 instructions", counters[0]));
    if (counters[3] != 150)
      fail($sformatf("intake_drops is %0d after 300 instructions in consecutive cycles", counters[3]));

    // read-only registers and unused indexes answer status 2
    for (int index = 2; index <= 5; index++)
      reg_status(1'b1, 8'(index), 32'hffff_ffff, 2'd2);
    reg_check(INDEX_SEEN, counters[0], "after a write to seen");
    reg_check(INDEX_ADMITTED, counters[1], "after a write to admitted");
    reg_check(INDEX_DROPS, counters[2], "after a write to admission_drops");
    reg_check(INDEX_INTAKE_DROPS, counters[3], "after a write to intake_drops");
    for (int index = 6; index < 256; index = index + ((index < 16) ? 1 : 23)) begin
      reg_status(1'b0, 8'(index), 32'h0, 2'd2);
      reg_status(1'b1, 8'(index), 32'h0000_0001, 2'd2);
    end
    reg_status(1'b0, 8'hff, 32'h0, 2'd2);
    reg_status(1'b1, 8'h81, 32'h0, 2'd2);
    reg_check(INDEX_CONTROL, 32'h1, "after writes to unused indexes");
    reg_check(INDEX_FLUSH_CYCLES, 32'h30, "after writes to unused indexes");

    // flits for other nodes pass with the node hop count lowered, responses unchanged
    for (int hop = 2; hop <= 4; hop++) begin
      flit = ring_master.make_flit(1'(hop % 2), 1'b0, 2'd0, 4'(hop * 5), 3'(hop), 8'(hop * 85),
                                   stimulus.random32(), 13'h1555 << hop);
      ring_master.expected_pass.push_back({flit[63:43], 3'(hop - 1), flit[39:0]});
      ring_master.send_queue.push_back(flit);
      ring_master.wait_idle(60);
      flit = ring_master.make_flit(1'(hop % 2), 1'b1, 2'(hop % 3), 4'(hop), 3'(hop), 8'(hop),
                                   stimulus.random32(), 13'(hop + 77));
      ring_master.send_foreign(flit);
      ring_master.wait_idle(60);
    end
    flit = ring_master.make_flit(1'b0, 1'b1, 2'd0, 4'd0, SLICE_NODE, INDEX_CONTROL, 32'h1234_5678, 13'h0555);
    ring_master.send_foreign(flit);
    ring_master.wait_idle(60);
    reg_check(INDEX_CONTROL, 32'h1, "after a foreign response");

    // a passing flit at every distance behind a request, so that one meets
    // the response at the node's output and the response waits for a slot
    for (int delay = 0; delay <= 12; delay++) begin
      fork
        reg_check(INDEX_FLUSH_CYCLES, 32'h30, "read with a passing flit");
        begin
          ring_wait(delay);
          flit = ring_master.make_flit(1'b1, 1'b1, 2'd1, 4'd3, 3'd4, 8'(delay), stimulus.random32(),
                                       13'(delay + 900));
          ring_master.send_foreign(flit);
        end
      join
      ring_master.wait_idle(60);
    end

    // accesses during and right after a core reset answer status 1
    hold_core_reset = 1'b1;
    core_wait(40);
    reg_status(1'b0, INDEX_CONTROL, 32'h0, 2'd1);
    reg_status(1'b1, INDEX_FLUSH_CYCLES, 32'h99, 2'd1);
    reg_status(1'b0, INDEX_SEEN, 32'h0, 2'd1);
    reg_status(1'b1, INDEX_CONTROL, 32'h0, 2'd1);
    reg_status(1'b0, 8'h33, 32'h0, 2'd1);

    // the request reaches the node in the ring cycle of the release
    @(negedge ring_clk);
    tag  = 13'h0777;
    flit = ring_master.make_flit(1'b0, 1'b0, 2'd0, 4'd0, SLICE_NODE, INDEX_SEEN, 32'h0, tag);
    ring_master.outstanding_tag  = tag;
    ring_master.response_arrived = 1'b0;
    ring_master.outstanding      = 1'b1;
    ring_master.send_queue.push_back(flit);
    @(posedge ring_clk);
    #(RING_PERIOD_NS - 1.6);
    hold_core_reset = 1'b0;
    begin
      int waited;
      waited = 0;
      while (!ring_master.response_arrived && waited < 80) begin
        @(posedge ring_clk);
        waited++;
      end
      if (!ring_master.response_arrived)
        fail("no response to the access right after the core reset");
      else
        ring_master.check_response(ring_master.response_flit, 1'b0, 3'd0, INDEX_SEEN, tag, 2'd1,
                                   1'b1, 32'd0);
      ring_master.response_arrived = 1'b0;
      ring_master.outstanding      = 1'b0;
    end
    ring_wait(10);

    // reset values after the release, the write in reset lost
    reg_check(INDEX_CONTROL, 32'h1, "after core reset");
    reg_check(INDEX_FLUSH_CYCLES, 32'h40, "after core reset");
    reg_check(INDEX_SEEN, 32'h0, "after core reset");
    reg_check(INDEX_ADMITTED, 32'h0, "after core reset");
    reg_check(INDEX_DROPS, 32'h0, "after core reset");
    reg_check(INDEX_INTAKE_DROPS, 32'h0, "after core reset");

    for (int index = 0; index < 200; index++)
      void'(offer(stimulus.workload(9'(stimulus.random32()), 5)));
    drain();
    check_accounting("ring_access");
  endtask

  // chunk_ready low long enough that records are dropped at admission
  task automatic run_backpressure();
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    int        modes[4];

    modes = '{READY_NEVER, READY_ALTERNATE, READY_BURSTS, READY_RANDOM};
    for (int round = 0; round < 4; round++) begin
      reg_read(INDEX_DROPS, drops_before);
      ready_mode    = modes[round];
      ready_percent = 30;
      for (int index = 0; index < 900; index++)
        void'(offer(stimulus.workload(9'(stimulus.random32()), 1)));
      wait_steps_done();
      drain();
      reg_read(INDEX_DROPS, drops_after);
      $display("backpressure mode %0d: %0d drops", modes[round], drops_after - drops_before);
      if (round == 0 && drops_after == drops_before)
        fail("chunk_ready held low dropped no record");
    end
    check_accounting("backpressure");
  endtask

  // Answers to reads cut by a short core reset, by kind
  int bridge_before;
  int bridge_in_reset;
  int bridge_reset_value;

  // A read whose access was made before the reset is answered with status 1
  // or with the value that it read. It is not made again.
  task automatic bridge_answer(input logic got, input logic [63:0] response, input bit [7:0] index,
                               input logic [12:0] tag, input bit [31:0] old_value, input bit [31:0] reset_value,
                               input bit made_before, input string label);
    bit [1:0] status;
    if (!got) begin
      fail($sformatf("%s: no answer to the read of register %0h", label, index));
      return;
    end
    status = response[48:47];
    ring_master.check_response(response, 1'b0, 3'd0, index, tag, status, status != 2'd0, 32'd0);
    if (status == 2'd1)
      bridge_in_reset++;
    else if (status != 2'd0)
      fail($sformatf("%s: register %0h answered with status %0d", label, index, status));
    else if (response[31:0] == old_value)
      bridge_before++;
    else if (response[31:0] == reset_value && !made_before)
      bridge_reset_value++;
    else if (made_before)
      fail($sformatf("%s: register %0h answered %08h, its access before the reset read %08h", label, index,
                     response[31:0], old_value));
    else
      fail($sformatf("%s: register %0h answered %08h, neither %08h before the reset nor %08h after it", label,
                     index, response[31:0], old_value, reset_value));
  endtask

  // flush_cycles written, or seen counting some instructions, and read once
  // to take the value and the round trip in ring cycles
  task automatic bridge_prepare(input bit [7:0] index, input int trial, output bit [31:0] old_value,
                                output bit [31:0] reset_value, output int latency);
    realtime start;
    if (index == INDEX_FLUSH_CYCLES) begin
      reg_write(INDEX_FLUSH_CYCLES, 32'h0100 + 32'(trial));
      reset_value = 32'h40;
    end
    else begin
      for (int count = 0; count < 4 + trial % 5; count++)
        void'(offer_alone(stimulus.workload(9'(stimulus.random32()), 0)));
      drain();
      reset_value = 32'h0;
    end
    start = $realtime;
    reg_read(index, old_value);
    latency = int'((ring_master.response_time - start) / RING_PERIOD_NS);
    if (old_value == reset_value)
      fail($sformatf("bridge trial %0d: register %0h holds its reset value", trial, index));
  endtask

  // Core reset of two cycles after delay idle cycles, on the queue of core steps
  function automatic void queue_short_reset(input int delay);
    idle(delay);
    offer_step(stimulus.idle_instruction(), 1'b0, 1'b1);
    offer_step(stimulus.idle_instruction(), 1'b0, 1'b1);
  endfunction

  // The bench sees only the ports, so it orders the access, the reset and the
  // answer by stopping clocks. The core clock is stopped before the request
  // arrives, so the request waits at the bridge, and then runs three cycles
  // with the ring clock stopped: two for the synchronizer and one for the
  // access. The ring clock then gives ring_edges edges to the acknowledge, and
  // the reset comes and goes with the ring clock stopped again. The reset thus
  // lies between the access and the answer and ends with the synchronized
  // request at 1. With pulse clear the answer must come with the core clock
  // still stopped, which shows that the three cycles made the access.
  task automatic bridge_stopped_trial(input bit [7:0] index, input int trial, input int ring_edges,
                                      input int delay, input bit pulse);
    bit [31:0]   old_value;
    bit [31:0]   reset_value;
    int          latency;
    int          waited;
    logic        got;
    logic [63:0] response;
    logic [12:0] tag;
    string       label;

    label = $sformatf("bridge trial %0d", trial);
    bridge_prepare(index, trial, old_value, reset_value, latency);
    tag = ring_master.next_tag;
    ring_master.next_tag++;
    core_hold = 1'b1;
    ring_wait(2);
    fork
      ring_master.access(1'b0, 4'd0, SLICE_NODE, index, 32'd0, tag, 1'b0, got, response);
      begin
        // request raised, access not yet made
        ring_wait(latency + 2);
        if (!ring_master.outstanding)
          fail($sformatf("%s: answer with the core clock stopped before the access", label));
        ring_hold = 1'b1;

        // access
        core_hold = 1'b0;
        repeat (3) @(posedge core_clk);
        core_hold = 1'b1;

        if (!pulse) begin
          ring_hold = 1'b0;
          waited    = 0;
          while (ring_master.outstanding && waited < latency + 4) begin
            ring_wait(1);
            waited++;
          end
          if (ring_master.outstanding)
            fail($sformatf("%s: no answer with the core clock stopped three cycles after the request", label));
          core_hold = 1'b0;
        end
        else begin
          // acknowledge on its way
          if (ring_edges > 0) begin
            ring_hold = 1'b0;
            repeat (ring_edges) @(posedge ring_clk);
            ring_hold = 1'b1;
          end

          // reset and release, then the answer
          queue_short_reset(delay);
          idle(12);
          core_hold = 1'b0;
          wait_steps_done();
          ring_hold = 1'b0;
        end
      end
    join
    bridge_answer(got, response, index, tag, old_value, reset_value, 1'b1, label);
  endtask

  // Both clocks running, the reset queued delay core cycles after the
  // request leaves the master. Whether the access came first is not known.
  task automatic bridge_running_trial(input int trial, input int delay);
    bit [31:0]   old_value;
    bit [31:0]   reset_value;
    int          latency;
    logic        got;
    logic [63:0] response;
    logic [12:0] tag;

    bridge_prepare(INDEX_FLUSH_CYCLES, trial, old_value, reset_value, latency);
    tag = ring_master.next_tag;
    ring_master.next_tag++;
    fork
      ring_master.access(1'b0, 4'd0, SLICE_NODE, INDEX_FLUSH_CYCLES, 32'd0, tag, 1'b0, got, response);
      begin
        while (ring_in_valid !== 1'b1)
          @(negedge core_clk);
        queue_short_reset(delay);
        wait_steps_done();
      end
    join
    bridge_answer(got, response, INDEX_FLUSH_CYCLES, tag, old_value, reset_value, 1'b0,
                  $sformatf("bridge trial %0d", trial));
    ring_wait(4);
  endtask

  task automatic run_bridge_reset();
    int trial;

    bridge_before      = 0;
    bridge_in_reset    = 0;
    bridge_reset_value = 0;

    // access made by three core cycles
    bridge_stopped_trial(INDEX_SEEN, 0, 0, 0, 1'b0);

    // reset right after the access, later, and with the acknowledge one and
    // two ring edges on its way
    bridge_stopped_trial(INDEX_SEEN, 1, 0, 0, 1'b1);
    bridge_stopped_trial(INDEX_FLUSH_CYCLES, 2, 0, 0, 1'b1);
    bridge_stopped_trial(INDEX_SEEN, 3, 0, 5, 1'b1);
    bridge_stopped_trial(INDEX_FLUSH_CYCLES, 4, 1, 0, 1'b1);
    bridge_stopped_trial(INDEX_SEEN, 5, 2, 0, 1'b1);
    bridge_stopped_trial(INDEX_FLUSH_CYCLES, 6, 2, 3, 1'b1);
    if (bridge_before != 7)
      fail($sformatf("bridge: %0d of 7 reads with stopped clocks returned the value before the reset",
                     bridge_before));

    // placements across the whole transaction
    trial = 7;
    for (int delay = 0; delay < 60; delay += 3) begin
      bridge_running_trial(trial, delay);
      trial++;
    end
    $display("bridge reset: %0d reads, %0d with the value before the reset, %0d with status 1, %0d reset values",
             trial, bridge_before, bridge_in_reset, bridge_reset_value);

    // traffic after the resets
    for (int index = 0; index < 200; index++)
      void'(offer(stimulus.workload(9'(stimulus.random32()), 3)));
    drain();
    check_accounting("bridge_reset");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    bit [31:0] seed;

    // bench state
    $timeformat(-9, 3, " ns", 0);
    error_count         = 0;
    core_cycle          = 0;
    next_tag            = 0;
    hold_core_reset     = 1'b1;
    ready_mode          = READY_ALWAYS;
    ready_percent       = 100;
    ready_burst_left    = 0;
    ready_burst_value   = 1'b0;
    driven_rst_n        = 1'b0;
    driven_restart      = 1'b0;
    rst_n_history       = '{1'b1, 1'b1, 1'b1};
    reset_history       = '{1'b0, 1'b0};
    restart_history     = '{1'b0, 1'b0};
    core_judged         = 1'b0;
    enable_state        = 1'b1;
    flush_state         = 16'h0040;
    presented_valid     = 1'b0;
    presented_data      = '0;
    presented_bits      = '0;
    presented_ready     = 1'b0;
    last_transfer_cycle = 0;
    last_transfer_bits  = 0;
    last_taken_cycle    = 0;
    transfers           = 0;
    transfers_ignored   = 0;
    restarts_in_epoch   = 0;
    epochs              = 0;
    ring_rst_n_history  = '{1'b1, 1'b1, 1'b1};
    ring_reset_history  = '{1'b0, 1'b0};
    ring_judged         = 1'b0;
    ring_monitor_enable = 1'b0;
    decoder             = new();
    matcher             = new("slice");

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stimulus = new(seed);
    void'(stimulus.random32());

    // ports and both resets
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    obs_valid     = 1'b0;
    obs_mask      = '0;
    obs_warp      = '0;
    obs_op        = '0;
    obs_addr      = '0;
    chunk_ready   = 1'b0;
    chunk_restart = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    $display("run %s, core clock %0.4f ns, ring clock %0.1f ns", test_name, core_period_ns, RING_PERIOD_NS);

    ring_wait(4);
    hold_core_reset = 1'b0;
    ring_rst_n      = 1'b1;
    ring_wait(6);

    // tags start high so that every tag bit is seen at 1 and at 0
    ring_master.next_tag = 13'h1f80;

    case (test_name)
      "workload":     run_workload();
      "forms":        run_forms();
      "back_to_back": run_back_to_back();
      "raw_burst":    run_raw_burst();
      "flush":        run_flush();
      "restart":      run_restart();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "ring_access":  run_ring_access();
      "backpressure": run_backpressure();
      "bridge_reset": run_bridge_reset();
      default:        fail($sformatf("no run named %s", test_name));
    endcase

    ring_master.wait_idle(40);
    if (ring_master.error_count != 0)
      fail($sformatf("%0d ring errors", ring_master.error_count));
    if (!core_judged || !ring_judged)
      fail("a reset never acted");
    $display("run %s: %0d core cycles, %0d chunks, %0d records, %0d errors", test_name, core_cycle,
             transfers, decoder.decoded, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
