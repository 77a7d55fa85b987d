// ----------------------------------------------------------------------------
// mtu_record_buffer.v  eight record entries and the raw record slot
// ----------------------------------------------------------------------------
module mtu_record_buffer (
  input  wire           core_clk,
  input  wire           core_reset,
  input  wire           scan_en,
  input  wire           restart_active,

  input  wire           record_valid,
  input  wire           record_raw,
  input  wire [10:0]    record_length,
  input  wire [161:0]   record_data,
  input  wire [1585:0]  raw_record_data,

  output wire           piece_valid,
  output wire [255:0]   piece_data,
  output wire [8:0]     piece_bits,
  input  wire           piece_take,

  output wire           entry_release,
  output wire           raw_release
);

  // --------------------------------------------------------------------------
  // Entry pointers
  // --------------------------------------------------------------------------
  // Head and tail are one-hot, so that the head select needs no decoder.
  reg [7:0] head;
  reg [7:0] tail;
  reg [3:0] entry_count;

  wire pop;

  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      tail <= 8'd1;
    end else if (record_valid) begin
      tail <= {tail[6:0], tail[7]};
    end
  end

  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      head <= 8'd1;
    end else if (pop) begin
      head <= {head[6:0], head[7]};
    end
  end

  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      entry_count <= 4'd0;
    end else if (record_valid && !pop) begin
      entry_count <= entry_count + 4'd1;
    end else if (!record_valid && pop) begin
      entry_count <= entry_count - 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Record entries
  // --------------------------------------------------------------------------
  wire [161:0] entry_data   [0:7];
  wire [7:0]   entry_length [0:7];
  wire [7:0]   entry_raw;

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_entry
      wire        entry_clk;
      reg [161:0] data;
      reg [7:0]   length;
      reg         raw;

      mtu_clock_gate u_entry_gate (
        .clk         (core_clk),
        .enable      (record_valid && tail[index]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data   <= record_data;
        length <= record_length[7:0];
        raw    <= record_raw;
      end

      assign entry_data[index]   = data;
      assign entry_length[index] = length;
      assign entry_raw[index]    = raw;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Raw record slot
  // --------------------------------------------------------------------------
  wire          raw_clk;
  reg [1585:0]  raw_data;
  reg [6:0]     raw_last_piece;
  reg [7:0]     raw_tail_bits;

  mtu_clock_gate u_raw_gate (
    .clk         (core_clk),
    .enable      (record_valid && record_raw),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  // A raw record is 2 bits more than a multiple of 8 long, so its last piece
  // is never a whole 256 bits and the low length bits give its size.
  always @(posedge raw_clk) begin
    raw_data       <= raw_record_data;
    raw_last_piece <= 7'd1 << record_length[10:8];
    raw_tail_bits  <= record_length[7:0];
  end

  // --------------------------------------------------------------------------
  // Piece select
  // --------------------------------------------------------------------------
  reg [6:0]   raw_piece;
  reg [255:0] raw_piece_data;
  reg [161:0] head_data;
  reg [7:0]   head_length;
  integer     slot;

  always @(*) begin
    raw_piece_data = {206'b0, {50{raw_piece[6]}} & raw_data[1585:1536]};
    for (slot = 0; slot < 6; slot = slot + 1) begin
      raw_piece_data = raw_piece_data | ({256{raw_piece[slot]}} & raw_data[256*slot +: 256]);
    end
  end

  always @(*) begin
    head_data   = 162'b0;
    head_length = 8'b0;
    for (slot = 0; slot < 8; slot = slot + 1) begin
      head_data   = head_data   | ({162{head[slot]}} & entry_data[slot]);
      head_length = head_length | ({8{head[slot]}}   & entry_length[slot]);
    end
  end

  wire head_raw = |(head & entry_raw);
  wire raw_last = |(raw_piece & raw_last_piece);

  wire [8:0] raw_piece_bits = raw_last ? {1'b0, raw_tail_bits} : 9'd256;

  assign piece_valid = entry_count != 4'd0;
  assign piece_data  = head_raw ? raw_piece_data : {94'b0, head_data};
  assign piece_bits  = head_raw ? raw_piece_bits : {1'b0, head_length};

  // --------------------------------------------------------------------------
  // Take and release
  // --------------------------------------------------------------------------
  wire take = piece_take && piece_valid;

  assign pop = take && (!head_raw || raw_last);

  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      raw_piece <= 7'd1;
    end else if (take && head_raw) begin
      raw_piece <= raw_last ? 7'd1 : {raw_piece[5:0], 1'b0};
    end
  end

  assign entry_release = pop;
  assign raw_release   = pop && head_raw;

endmodule
