// ----------------------------------------------------------------------------
// mtu_tree_link.v  top-side chunk link register of one slice
// ----------------------------------------------------------------------------
module mtu_tree_link (
  input  wire         core_clk,
  input  wire         core_reset,
  input  wire         scan_en,
  input  wire         restart,

  input  wire         chunk_valid,
  input  wire [255:0] chunk_data,
  input  wire [8:0]   chunk_bits,
  output reg          chunk_ready,
  output reg          chunk_restart,

  output wire         head_valid,
  output wire [255:0] head_data,
  output wire [8:0]   head_bits,
  input  wire         head_take
);

  // --------------------------------------------------------------------------
  // Two entries
  // --------------------------------------------------------------------------
  // chunk_ready comes from a flop, so a chunk can arrive in the cycle after
  // the buffer has filled its first entry. The second entry takes it.
  reg         write_pointer;
  reg         read_pointer;
  reg  [1:0]  entry_count;
  reg  [264:0] entry0;
  reg  [264:0] entry1;
  wire        entry0_clk;
  wire        entry1_clk;

  wire        push = chunk_valid & chunk_ready;
  wire        pop  = head_take;
  wire [1:0]  count_next = entry_count + {1'b0, push} - {1'b0, pop};

  // pointers and count
  always @(posedge core_clk) begin
    if (core_reset | restart) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      entry_count   <= 2'd0;
      chunk_ready   <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      entry_count <= count_next;
      chunk_ready <= (count_next != 2'd2);
    end
  end

  // restart towards the slice
  always @(posedge core_clk) begin
    if (core_reset) begin
      chunk_restart <= 1'b0;
    end else begin
      chunk_restart <= restart;
    end
  end

  // entry registers
  mtu_clock_gate u_entry0_gate (
    .clk         (core_clk),
    .enable      (push & ~write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  mtu_clock_gate u_entry1_gate (
    .clk         (core_clk),
    .enable      (push & write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0 <= {chunk_bits, chunk_data};
  end

  always @(posedge entry1_clk) begin
    entry1 <= {chunk_bits, chunk_data};
  end

  // head towards the leaf
  assign head_valid = (entry_count != 2'd0);
  assign head_data  = read_pointer ? entry1[255:0] : entry0[255:0];
  assign head_bits  = read_pointer ? entry1[264:256] : entry0[264:256];

endmodule
