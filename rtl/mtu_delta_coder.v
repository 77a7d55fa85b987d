// ----------------------------------------------------------------------------
// mtu_delta_coder.v  admission, base delta coding and record assembly
// ----------------------------------------------------------------------------
module mtu_delta_coder (
  input  wire           core_clk,
  input  wire           core_reset,
  input  wire           scan_en,
  input  wire           restart_request,
  input  wire           restart_active,

  input  wire           class_valid,
  input  wire [8:0]     class_warp,
  input  wire [3:0]     class_op,
  input  wire [31:0]    class_mask,
  input  wire [1:0]     class_form,
  input  wire [47:0]    class_base,
  input  wire [15:0]    class_stride,
  input  wire           class_multi,
  input  wire [63:0]    class_bitmap,
  input  wire [1487:0]  class_offsets,
  input  wire [5:0]     class_count,

  input  wire           entry_release,
  input  wire           raw_release,

  output reg            count_admitted,
  output reg            count_drop,

  output wire           record_valid,
  output wire           record_raw,
  output wire [10:0]    record_length,
  output wire [161:0]   record_data,
  output wire [1585:0]  raw_record_data
);

  localparam [1:0] FORM_STRIDE = 2'd0;
  localparam [1:0] FORM_BITMAP = 2'd1;
  localparam [1:0] FORM_RAW    = 2'd2;

  // --------------------------------------------------------------------------
  // D1 admission
  // --------------------------------------------------------------------------
  reg  [3:0] reserved_entries;
  reg        raw_reserved;

  wire class_raw = class_form == FORM_RAW;

  wire admissible = class_valid
                 && !restart_active
                 && !reserved_entries[3]
                 && !(class_raw && raw_reserved);

  wire admit = admissible && !restart_request;

  // The restart pin has little of the cycle left, so the reservation counts
  // ignore it. What they count in the first restart cycle is cleared with
  // them in the next one.
  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      reserved_entries <= 4'd0;
    end else if (admissible && !entry_release) begin
      reserved_entries <= reserved_entries + 4'd1;
    end else if (!admissible && entry_release) begin
      reserved_entries <= reserved_entries - 4'd1;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      raw_reserved <= 1'b0;
    end else if (admissible && class_raw) begin
      raw_reserved <= 1'b1;
    end else if (raw_release) begin
      raw_reserved <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset) begin
      count_admitted <= 1'b0;
      count_drop     <= 1'b0;
    end else begin
      count_admitted <= admit;
      count_drop     <= class_valid && !admit;
    end
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------
  reg             d2_valid;
  reg [8:0]       d2_warp;
  reg [3:0]       d2_op;
  reg [31:0]      d2_mask;
  reg [1:0]       d2_form;
  reg [47:0]      d2_base;
  reg [15:0]      d2_stride;
  reg             d2_multi;
  reg [63:0]      d2_bitmap;
  reg [5:0]       d2_count;
  reg [1487:0]    d2_offsets;
  reg             d2_match_younger;
  reg             d2_match_older;

  reg             d3_valid;
  reg [8:0]       d3_warp;
  reg [3:0]       d3_op;
  reg [31:0]      d3_mask;
  reg [1:0]       d3_form;
  reg [47:0]      d3_base;
  reg [15:0]      d3_stride;
  reg             d3_multi;
  reg [63:0]      d3_bitmap;
  reg [5:0]       d3_count;
  reg [1487:0]    d3_offsets;
  reg [47:0]      d3_reference_base;
  reg [15:0]      d3_reference_stride;

  reg             d4_valid;
  reg [8:0]       d4_warp;
  reg [3:0]       d4_op;
  reg [31:0]      d4_mask;
  reg [1:0]       d4_form;
  reg [47:0]      d4_base;
  reg [15:0]      d4_stride;
  reg [15:0]      d4_table_stride;
  reg             d4_stride_present;
  reg [63:0]      d4_bitmap;
  reg [1487:0]    d4_offsets;
  reg [47:0]      d4_delta;
  reg [1:0]       d4_length_code;
  reg [10:0]      d4_payload_bits;

  // --------------------------------------------------------------------------
  // D1 warp compare against D2 and D3
  // --------------------------------------------------------------------------
  wire match_d2 = d2_valid && d2_warp == class_warp;
  wire match_d3 = d3_valid && d3_warp == class_warp;

  // --------------------------------------------------------------------------
  // Warp table
  // --------------------------------------------------------------------------
  wire [47:0] table_read_base;
  wire [15:0] table_read_stride;
  wire        table_read_valid;
  wire [15:0] d3_table_stride;

  mtu_warp_table u_warp_table (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .clear        (restart_active),
    .read_enable  (class_valid),
    .read_warp    (class_warp),
    .read_base    (table_read_base),
    .read_stride  (table_read_stride),
    .read_valid   (table_read_valid),
    .write_enable (d3_valid),
    .write_warp   (d3_warp),
    .write_base   (d3_base),
    .write_stride (d3_table_stride)
  );

  // --------------------------------------------------------------------------
  // D2 registers
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= admit;
    end
  end

  always @(posedge core_clk) begin
    d2_warp          <= class_warp;
    d2_op            <= class_op;
    d2_mask          <= class_mask;
    d2_form          <= class_form;
    d2_base          <= class_base;
    d2_stride        <= class_stride;
    d2_multi         <= class_multi;
    d2_bitmap        <= class_bitmap;
    d2_count         <= class_count;
    d2_match_younger <= match_d2;
    d2_match_older   <= match_d3;
  end

  // Offsets only matter to raw records, so their stage registers load only
  // for those.
  wire d2_offsets_clk;

  mtu_clock_gate u_d2_offsets_gate (
    .clk         (core_clk),
    .enable      (class_valid && class_raw),
    .test_enable (scan_en),
    .gated_clk   (d2_offsets_clk)
  );

  always @(posedge d2_offsets_clk) begin
    d2_offsets <= class_offsets;
  end

  // --------------------------------------------------------------------------
  // D2 forward select
  // --------------------------------------------------------------------------
  reg [47:0] reference_base;
  reg [15:0] reference_stride;

  always @(*) begin
    if (d2_match_younger) begin
      reference_base   = d3_base;
      reference_stride = d3_table_stride;
    end else if (d2_match_older) begin
      reference_base   = d4_base;
      reference_stride = d4_table_stride;
    end else if (table_read_valid) begin
      reference_base   = table_read_base;
      reference_stride = table_read_stride;
    end else begin
      reference_base   = 48'd0;
      reference_stride = 16'd0;
    end
  end

  // --------------------------------------------------------------------------
  // D3 registers
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      d3_valid <= 1'b0;
    end else begin
      d3_valid <= d2_valid;
    end
  end

  always @(posedge core_clk) begin
    d3_warp             <= d2_warp;
    d3_op               <= d2_op;
    d3_mask             <= d2_mask;
    d3_form             <= d2_form;
    d3_base             <= d2_base;
    d3_stride           <= d2_stride;
    d3_multi            <= d2_multi;
    d3_bitmap           <= d2_bitmap;
    d3_count            <= d2_count;
    d3_reference_base   <= reference_base;
    d3_reference_stride <= reference_stride;
  end

  wire d3_offsets_clk;

  mtu_clock_gate u_d3_offsets_gate (
    .clk         (core_clk),
    .enable      (d2_valid && d2_form == FORM_RAW),
    .test_enable (scan_en),
    .gated_clk   (d3_offsets_clk)
  );

  always @(posedge d3_offsets_clk) begin
    d3_offsets <= d2_offsets;
  end

  // --------------------------------------------------------------------------
  // D3 base delta and length code
  // --------------------------------------------------------------------------
  wire [47:0] delta = d3_base - d3_reference_base;

  // The length tests run beside the subtraction, not behind it.
  wire fits_8;
  wire fits_16;
  wire fits_32;

  mtu_coder_fit #(.WIDTH(8)) u_fit_8 (
    .base           (d3_base),
    .reference_base (d3_reference_base),
    .fits           (fits_8)
  );

  mtu_coder_fit #(.WIDTH(16)) u_fit_16 (
    .base           (d3_base),
    .reference_base (d3_reference_base),
    .fits           (fits_16)
  );

  mtu_coder_fit #(.WIDTH(32)) u_fit_32 (
    .base           (d3_base),
    .reference_base (d3_reference_base),
    .fits           (fits_32)
  );

  wire [1:0] length_code = fits_8  ? 2'd0 :
                           fits_16 ? 2'd1 :
                           fits_32 ? 2'd2 :
                                     2'd3;

  // --------------------------------------------------------------------------
  // D3 stride and payload length
  // --------------------------------------------------------------------------
  wire stride_update  = d3_form == FORM_STRIDE && d3_multi;
  wire stride_present = stride_update && d3_stride != d3_reference_stride;

  assign d3_table_stride = stride_update ? d3_stride : d3_reference_stride;

  wire [5:0]  raw_offset_count = d3_count - 6'd1;
  wire [10:0] raw_payload_bits = {raw_offset_count, 5'b0} + {1'b0, raw_offset_count, 4'b0};

  reg [10:0] payload_bits;

  always @(*) begin
    case (d3_form)
      FORM_STRIDE: payload_bits = stride_present ? 11'd16 : 11'd0;
      FORM_BITMAP: payload_bits = 11'd64;
      default:     payload_bits = raw_payload_bits;
    endcase
  end

  // --------------------------------------------------------------------------
  // D4 registers
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    if (core_reset || restart_active) begin
      d4_valid <= 1'b0;
    end else begin
      d4_valid <= d3_valid;
    end
  end

  always @(posedge core_clk) begin
    d4_warp           <= d3_warp;
    d4_op             <= d3_op;
    d4_mask           <= d3_mask;
    d4_form           <= d3_form;
    d4_base           <= d3_base;
    d4_stride         <= d3_stride;
    d4_table_stride   <= d3_table_stride;
    d4_stride_present <= stride_present;
    d4_bitmap         <= d3_bitmap;
    d4_delta          <= delta;
    d4_length_code    <= length_code;
    d4_payload_bits   <= payload_bits;
  end

  wire d4_offsets_clk;

  mtu_clock_gate u_d4_offsets_gate (
    .clk         (core_clk),
    .enable      (d3_valid && d3_form == FORM_RAW),
    .test_enable (scan_en),
    .gated_clk   (d4_offsets_clk)
  );

  always @(posedge d4_offsets_clk) begin
    d4_offsets <= d3_offsets;
  end

  // --------------------------------------------------------------------------
  // D4 record assembly
  // --------------------------------------------------------------------------
  // Stride and bitmap records fit in 162 bits. The raw layout is assembled
  // apart with the offsets as its payload, so that the form select stays off
  // the wide path.
  wire [49:0] record_header = {d4_stride_present, d4_length_code, d4_mask, d4_op, d4_warp, d4_form};

  wire [63:0] short_payload = (d4_form == FORM_BITMAP) ? d4_bitmap :
                              d4_stride_present        ? {48'b0, d4_stride} :
                                                         64'b0;

  reg [111:0]  short_tail;
  reg [1535:0] raw_tail;
  reg [5:0]    delta_bits;

  always @(*) begin
    case (d4_length_code)
      2'd0: begin
        short_tail = {40'b0, short_payload, d4_delta[7:0]};
        raw_tail   = {40'b0, d4_offsets, d4_delta[7:0]};
        delta_bits = 6'd8;
      end
      2'd1: begin
        short_tail = {32'b0, short_payload, d4_delta[15:0]};
        raw_tail   = {32'b0, d4_offsets, d4_delta[15:0]};
        delta_bits = 6'd16;
      end
      2'd2: begin
        short_tail = {16'b0, short_payload, d4_delta[31:0]};
        raw_tail   = {16'b0, d4_offsets, d4_delta[31:0]};
        delta_bits = 6'd32;
      end
      default: begin
        short_tail = {short_payload, d4_delta[47:0]};
        raw_tail   = {d4_offsets, d4_delta[47:0]};
        delta_bits = 6'd48;
      end
    endcase
  end

  assign record_valid    = d4_valid;
  assign record_raw      = d4_form == FORM_RAW;
  assign record_length   = 11'd50 + {5'b0, delta_bits} + d4_payload_bits;
  assign record_data     = {short_tail, record_header};
  assign raw_record_data = {raw_tail, record_header};

endmodule
