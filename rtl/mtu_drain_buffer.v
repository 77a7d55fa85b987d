// ----------------------------------------------------------------------------
// mtu_drain_buffer.v  two-clock drain FIFO with flush handshake
// ----------------------------------------------------------------------------
module mtu_drain_buffer (
  input  wire         core_clk,
  input  wire         core_reset,
  input  wire         trace_clk,
  input  wire         trace_reset,

  input  wire         write_valid,
  input  wire [255:0] write_data,
  output reg          write_ready,
  input  wire         restart_active,
  output wire         restart_start,
  output wire         core_idle,
  output reg          count_word_written,

  input  wire         read_allow,
  output wire         read_leave,
  output reg          read_valid,
  output wire [255:0] read_data,
  input  wire         read_ready
);

  // --------------------------------------------------------------------------
  // Core side: flush handshake
  // --------------------------------------------------------------------------
  // Each side leaves its reset with its own request raised and runs again
  // only when that request and its answers to the other side are complete.
  // The core side answers a request of the trace side with a restart.
  reg          core_flush_request;
  reg          core_flush_answer;
  reg          core_running;
  wire         trace_request_synced;
  wire         trace_answer_synced;

  always @(posedge core_clk) begin
    if (core_reset) begin
      core_flush_request <= 1'b1;
      core_flush_answer  <= 1'b0;
    end else begin
      if (trace_answer_synced) begin
        core_flush_request <= 1'b0;
      end
      core_flush_answer <= trace_request_synced;
    end
  end

  assign restart_start = trace_request_synced & ~core_flush_answer;
  assign core_idle     = ~(core_flush_request | trace_answer_synced
                           | core_flush_answer | trace_request_synced);

  always @(posedge core_clk) begin
    if (core_reset) begin
      core_running <= 1'b0;
    end else begin
      core_running <= core_idle & ~restart_active;
    end
  end

  // --------------------------------------------------------------------------
  // Core side: write pointer
  // --------------------------------------------------------------------------
  reg  [8:0]   write_pointer;
  reg  [8:0]   write_pointer_gray;
  wire [8:0]   read_pointer_synced;

  wire         write_fire = write_valid & write_ready;
  wire [8:0]   write_pointer_next = core_running ? write_pointer + {8'd0, write_fire} : 9'd0;
  wire [8:0]   write_gray_next    = write_pointer_next ^ {1'b0, write_pointer_next[8:1]};

  // full flag for each outcome, chosen late by the write
  wire [8:0]   full_pattern  = {~read_pointer_synced[8:7], read_pointer_synced[6:0]};
  wire [8:0]   pointer_step  = write_pointer + 9'd1;
  wire [8:0]   gray_step     = pointer_step ^ {1'b0, pointer_step[8:1]};
  wire [8:0]   gray_hold     = write_pointer ^ {1'b0, write_pointer[8:1]};
  wire         full_step     = (gray_step == full_pattern);
  wire         full_hold     = (gray_hold == full_pattern);
  wire         full_cleared  = (full_pattern == 9'd0);

  wire         full_next = ~core_running ? full_cleared
                         : write_fire    ? full_step
                         : full_hold;

  always @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer      <= 9'd0;
      write_ready        <= 1'b0;
      count_word_written <= 1'b0;
    end else begin
      write_pointer      <= write_pointer_next;
      write_ready        <= core_idle & ~restart_active & ~full_next;
      count_word_written <= write_fire;
    end
  end

  // The pointer seen by the trace side is not reset. It keeps its value until
  // the trace side is known to have stopped reading, and only then goes to
  // zero. A jump to zero seen while the trace side still runs would make it
  // read stale words.
  always @(posedge core_clk) begin
    if (core_running) begin
      write_pointer_gray <= write_gray_next;
    end else if (trace_answer_synced | trace_request_synced) begin
      write_pointer_gray <= 9'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Trace side: flush handshake
  // --------------------------------------------------------------------------
  reg          trace_flush_request;
  reg          trace_flush_answer;
  reg          trace_running;
  wire         core_request_synced;
  wire         core_answer_synced;

  always @(posedge trace_clk) begin
    if (trace_reset) begin
      trace_flush_request <= 1'b1;
      trace_flush_answer  <= 1'b0;
    end else begin
      if (core_answer_synced) begin
        trace_flush_request <= 1'b0;
      end
      trace_flush_answer <= core_request_synced;
    end
  end

  wire trace_idle = ~(trace_flush_request | core_answer_synced
                      | trace_flush_answer | core_request_synced);

  always @(posedge trace_clk) begin
    if (trace_reset) begin
      trace_running <= 1'b0;
    end else begin
      trace_running <= trace_idle;
    end
  end

  // --------------------------------------------------------------------------
  // Trace side: read pointer and read stage
  // --------------------------------------------------------------------------
  // The words already in the port stay there through a flush.
  reg  [8:0]   read_pointer;
  reg  [8:0]   read_pointer_gray;
  reg          read_bank;
  wire [8:0]   write_pointer_synced;

  wire         read_empty = (read_pointer_gray == write_pointer_synced);
  wire         read_issue = trace_running & ~read_empty & read_allow & (~read_valid | read_ready);
  wire [8:0]   read_pointer_next = trace_running ? read_pointer + {8'd0, read_issue} : 9'd0;

  assign read_leave = read_issue;

  always @(posedge trace_clk) begin
    if (trace_reset) begin
      read_pointer      <= 9'd0;
      read_pointer_gray <= 9'd0;
      read_valid        <= 1'b0;
    end else begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ {1'b0, read_pointer_next[8:1]};
      read_valid        <= trace_running & (read_issue | (read_valid & ~read_ready));
    end
  end

  always @(posedge trace_clk) begin
    if (read_issue) begin
      read_bank <= read_pointer[7];
    end
  end

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  mtu_sync2 #(.WIDTH(9)) u_write_pointer_sync (
    .clk (trace_clk),
    .d   (write_pointer_gray),
    .q   (write_pointer_synced)
  );

  mtu_sync2 #(.WIDTH(9)) u_read_pointer_sync (
    .clk (core_clk),
    .d   (read_pointer_gray),
    .q   (read_pointer_synced)
  );

  mtu_sync2 #(.WIDTH(2)) u_core_handshake_sync (
    .clk (trace_clk),
    .d   ({core_flush_answer, core_flush_request}),
    .q   ({core_answer_synced, core_request_synced})
  );

  mtu_sync2 #(.WIDTH(2)) u_trace_handshake_sync (
    .clk (core_clk),
    .d   ({trace_flush_answer, trace_flush_request}),
    .q   ({trace_answer_synced, trace_request_synced})
  );

  // --------------------------------------------------------------------------
  // Register files
  // --------------------------------------------------------------------------
  // Bank 0 holds words 0 to 127 and bank 1 words 128 to 255. Each bank is
  // four macros wide, column k holding word bits 64k+63:64k.
  wire         bank0_write = write_fire & ~write_pointer[7];
  wire         bank1_write = write_fire & write_pointer[7];
  wire         bank0_read  = read_issue & ~read_pointer[7];
  wire         bank1_read  = read_issue & read_pointer[7];
  wire [255:0] bank0_data;
  wire [255:0] bank1_data;

  assign read_data = read_bank ? bank1_data : bank0_data;

  mtu_regfile_128x64 u_regfile_bank0_column0 (
    .read_clk      (trace_clk),
    .read_enable   (bank0_read),
    .read_address  (read_pointer[6:0]),
    .read_data     (bank0_data[63:0]),
    .write_clk     (core_clk),
    .write_enable  (bank0_write),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  mtu_regfile_128x64 u_regfile_bank0_column1 (
    .read_clk      (trace_clk),
    .read_enable   (bank0_read),
    .read_address  (read_pointer[6:0]),
    .read_data     (bank0_data[127:64]),
    .write_clk     (core_clk),
    .write_enable  (bank0_write),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data[127:64]),
    .write_mask    ({64{1'b1}})
  );

  mtu_regfile_128x64 u_regfile_bank0_column2 (
    .read_clk      (trace_clk),
    .read_enable   (bank0_read),
    .read_address  (read_pointer[6:0]),
    .read_data     (bank0_data[191:128]),
    .write_clk     (core_clk),
    .write_enable  (bank0_write),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data[191:128]),
    .write_mask    ({64{1'b1}})
  );

  mtu_regfile_128x64 u_regfile_bank0_column3 (
    .read_clk      (trace_clk),
    .read_enable   (bank0_read),
    .read_address  (read_pointer[6:0]),
    .read_data     (bank0_data[255:192]),
    .write_clk     (core_clk),
    .write_enable  (bank0_write),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data[255:192]),
    .write_mask    ({64{1'b1}})
  );

  mtu_regfile_128x64 u_regfile_bank1_column0 (
    .read_clk      (trace_clk),
    .read_enable   (bank1_read),
    .read_address  (read_pointer[6:0]),
    .read_data     (bank1_data[63:0]),
    .write_clk     (core_clk),
    .write_enable  (bank1_write),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  mtu_regfile_128x64 u_regfile_bank1_column1 (
    .read_clk      (trace_clk),
    .read_enable   (bank1_read),
    .read_address  (read_pointer[6:0]),
    .read_data     (bank1_data[127:64]),
    .write_clk     (core_clk),
    .write_enable  (bank1_write),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data[127:64]),
    .write_mask    ({64{1'b1}})
  );

  mtu_regfile_128x64 u_regfile_bank1_column2 (
    .read_clk      (trace_clk),
    .read_enable   (bank1_read),
    .read_address  (read_pointer[6:0]),
    .read_data     (bank1_data[191:128]),
    .write_clk     (core_clk),
    .write_enable  (bank1_write),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data[191:128]),
    .write_mask    ({64{1'b1}})
  );

  mtu_regfile_128x64 u_regfile_bank1_column3 (
    .read_clk      (trace_clk),
    .read_enable   (bank1_read),
    .read_address  (read_pointer[6:0]),
    .read_data     (bank1_data[255:192]),
    .write_clk     (core_clk),
    .write_enable  (bank1_write),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data[255:192]),
    .write_mask    ({64{1'b1}})
  );

endmodule
