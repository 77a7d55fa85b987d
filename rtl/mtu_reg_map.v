// ----------------------------------------------------------------------------
// mtu_reg_map.v  registers and counters of one domain
// ----------------------------------------------------------------------------
module mtu_reg_map #(
  parameter FIELDS          = 1,
  parameter FIELD_INDEXES   = 8'h00,
  parameter FIELD_WIDTHS    = 8'd16,
  parameter FIELD_RESETS    = 16'h0000,
  parameter FIELD_NONZERO   = 1'b0,
  parameter VALUES_WIDTH    = 16,
  parameter COUNTERS        = 1,
  parameter COUNTER_INDEXES = 8'h01
) (
  input  wire                    clk,
  input  wire                    reset,

  input  wire                    access_valid,
  input  wire [7:0]              access_index,
  input  wire                    access_write,
  input  wire [15:0]             access_data,
  output reg  [31:0]             access_read_data,
  output wire                    access_error,

  input  wire [COUNTERS-1:0]     counts,
  output wire [VALUES_WIDTH-1:0] values
);

  wire [32*FIELDS-1:0]   field_reads;
  wire [FIELDS-1:0]      field_hits;
  wire [32*COUNTERS-1:0] counter_reads;
  wire [COUNTERS-1:0]    counter_hits;

  function integer field_offset(input integer field);
    integer previous;
    begin
      field_offset = 0;
      for (previous = 0; previous < field; previous = previous + 1)
        field_offset = field_offset + {24'd0, FIELD_WIDTHS[8*previous +: 8]};
    end
  endfunction

  genvar number;

  // ==========================================================================
  // Read-write fields
  // ==========================================================================

  generate
    for (number = 0; number < FIELDS; number = number + 1) begin : field
      localparam        WIDTH   = FIELD_WIDTHS[8*number +: 8];
      localparam        OFFSET  = field_offset(number);
      localparam [15:0] INITIAL = FIELD_RESETS[16*number +: 16];

      reg  [WIDTH-1:0] value;
      wire [WIDTH-1:0] written;
      wire             hit = (access_index == FIELD_INDEXES[8*number +: 8]);

      // A field that must not be 0 stores a written 0 as 1
      if (FIELD_NONZERO[number]) begin : nonzero
        assign written = (access_data[WIDTH-1:0] == {WIDTH{1'b0}}) ? {{(WIDTH-1){1'b0}}, 1'b1} : access_data[WIDTH-1:0];
      end
      else begin : plain
        assign written = access_data[WIDTH-1:0];
      end

      always @(posedge clk) begin
        if (reset)
          value <= INITIAL[WIDTH-1:0];
        else if (access_valid & access_write & hit)
          value <= written;
      end

      assign values[OFFSET +: WIDTH]      = value;
      assign field_hits[number]           = hit;
      assign field_reads[32*number +: 32] = hit ? {{(32-WIDTH){1'b0}}, value} : 32'd0;
    end
  endgenerate

  // ==========================================================================
  // Counters
  // ==========================================================================

  // The count pulses come from far across the level, so each is registered
  // here and the increment starts from a local flop.
  reg [COUNTERS-1:0] count_pulses;

  always @(posedge clk) begin
    if (reset)
      count_pulses <= {COUNTERS{1'b0}};
    else
      count_pulses <= counts;
  end

  generate
    for (number = 0; number < COUNTERS; number = number + 1) begin : counter
      reg  [31:0] value;
      wire        hit = (access_index == COUNTER_INDEXES[8*number +: 8]);

      always @(posedge clk) begin
        if (reset)
          value <= 32'd0;
        else if (count_pulses[number])
          value <= value + 32'd1;
      end

      assign counter_hits[number]           = hit;
      assign counter_reads[32*number +: 32] = hit ? value : 32'd0;
    end
  endgenerate

  // ==========================================================================
  // Read data and status
  // ==========================================================================

  integer slot;

  always @* begin
    access_read_data = 32'd0;
    for (slot = 0; slot < FIELDS; slot = slot + 1)
      access_read_data = access_read_data | field_reads[32*slot +: 32];
    for (slot = 0; slot < COUNTERS; slot = slot + 1)
      access_read_data = access_read_data | counter_reads[32*slot +: 32];
  end

  // Unused index, or a write to a counter
  assign access_error = ~(|field_hits) & (~(|counter_hits) | access_write);

endmodule
