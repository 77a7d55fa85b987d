// ----------------------------------------------------------------------------
// mtu_model_pkg.sv  reference model of a slice's record stream
// ----------------------------------------------------------------------------
package mtu_model_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int LANES           = 32;
  localparam int WARPS           = 512;
  localparam int HEADER_BITS     = 50;
  localparam int RECORD_BITS_MAX = 1586;
  localparam int CHUNK_BITS      = 256;

  localparam bit [1:0] FORM_STRIDE = 2'd0;
  localparam bit [1:0] FORM_BITMAP = 2'd1;
  localparam bit [1:0] FORM_RAW    = 2'd2;

  typedef bit [RECORD_BITS_MAX-1:0] mtu_record_bits_t;

  // ==========================================================================
  // Types
  // ==========================================================================
  // Instruction as offered on the observation port
  typedef struct packed {
    bit          valid;
    bit [31:0]   mask;
    bit [8:0]    warp;
    bit [3:0]    op;
    bit [1535:0] address;    // lane i at 48i+47:48i
  } mtu_instruction_t;

  // Per-warp reference of the delta coder
  typedef struct packed {
    bit        valid;
    bit [47:0] base;
    bit [15:0] stride;
  } mtu_reference_t;

  // Classification of one instruction
  typedef struct packed {
    bit [1:0]    form;
    bit [5:0]    count;
    bit [47:0]   base;
    bit [15:0]   stride;
    bit [63:0]   bitmap;
    bit [1535:0] offsets;    // o(k) at 48k+47:48k, o(0) = 0
  } mtu_class_t;

  // Record bits, least significant bit sent first
  typedef struct packed {
    bit [10:0]        length;
    mtu_record_bits_t bits;
  } mtu_record_t;

  // ==========================================================================
  // Field functions
  // ==========================================================================
  function automatic bit [47:0] mtu_lane_address(input mtu_instruction_t instruction, input int lane);
    return instruction.address[48*lane +: 48];
  endfunction

  function automatic void mtu_set_lane_address(inout mtu_instruction_t instruction, input int lane,
                                               input bit [47:0] address);
    instruction.address[48*lane +: 48] = address;
  endfunction

  function automatic int mtu_delta_bits(input bit [1:0] length_code);
    case (length_code)
      2'd0:    return 8;
      2'd1:    return 16;
      2'd2:    return 32;
      default: return 48;
    endcase
  endfunction

  // Shortest two's complement length code that holds a 48-bit delta
  function automatic bit [1:0] mtu_delta_code(input bit [47:0] delta);
    if (delta[47:7] == '0 || delta[47:7] == '1)
      return 2'd0;
    if (delta[47:15] == '0 || delta[47:15] == '1)
      return 2'd1;
    if (delta[47:31] == '0 || delta[47:31] == '1)
      return 2'd2;
    return 2'd3;
  endfunction

  function automatic bit [47:0] mtu_sign_extend(input bit [47:0] value, input int width);
    bit [47:0] result;
    result = value;
    for (int position = width; position < 48; position++)
      result[position] = value[width-1];
    return result;
  endfunction

  // Record length from its 50 header bits, 0 for a header that no record has
  function automatic int mtu_record_length(input bit [49:0] header);
    int count;
    int delta;
    count = $countones(header[46:15]);
    delta = mtu_delta_bits(header[48:47]);
    case (header[1:0])
      FORM_STRIDE: return HEADER_BITS + delta + (header[49] ? 16 : 0);
      FORM_BITMAP: return HEADER_BITS + delta + 64;
      FORM_RAW:    return (count == 0) ? 0 : HEADER_BITS + delta + 48 * (count - 1);
      default:     return 0;
    endcase
  endfunction

  // ==========================================================================
  // Classification
  // ==========================================================================
  function automatic mtu_class_t mtu_classify(input mtu_instruction_t instruction);
    mtu_class_t result;
    int         count;
    bit         stride_form;
    bit         bitmap_form;
    bit [47:0]  step;
    bit [47:0]  size;
    bit [47:0]  offset;
    bit [47:0]  previous;

    result = '0;
    count  = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (instruction.mask[lane]) begin
        if (count == 0)
          result.base = mtu_lane_address(instruction, lane);
        result.offsets[48*count +: 48] = mtu_lane_address(instruction, lane) - result.base;
        count++;
      end
    end
    result.count = 6'(count);

    // stride test
    step        = result.offsets[48 +: 48];
    stride_form = (count == 1) || (step[47:15] == '0) || (step[47:15] == '1);
    for (int k = 2; k < count; k++)
      if (result.offsets[48*k +: 48] != 48'(48'(k) * step))
        stride_form = 1'b0;
    result.stride = step[15:0];

    // bitmap test
    size        = 48'd1 << instruction.op[1:0];
    bitmap_form = 1'b1;
    result.bitmap[0] = 1'b1;
    for (int k = 1; k < count; k++) begin
      offset   = result.offsets[48*k +: 48];
      previous = result.offsets[48*(k-1) +: 48];
      if ((offset & (size - 48'd1)) != '0 || offset >= (size << 6) || offset <= previous)
        bitmap_form = 1'b0;
      else
        result.bitmap[6'(offset >> instruction.op[1:0])] = 1'b1;
    end

    if (stride_form)
      result.form = FORM_STRIDE;
    else if (bitmap_form)
      result.form = FORM_BITMAP;
    else
      result.form = FORM_RAW;
    if (result.form != FORM_BITMAP)
      result.bitmap = '0;
    return result;
  endfunction

  // ==========================================================================
  // Encoding and reference update
  // ==========================================================================
  // Record of an instruction coded against the warp's reference
  function automatic mtu_record_t mtu_encode(input mtu_instruction_t instruction,
                                             input mtu_reference_t reference);
    mtu_class_t  class_result;
    mtu_record_t record;
    bit [47:0]   reference_base;
    bit [15:0]   reference_stride;
    bit [47:0]   delta;
    bit [1:0]    length_code;
    bit          stride_present;
    int          position;

    class_result     = mtu_classify(instruction);
    reference_base   = reference.valid ? reference.base : 48'd0;
    reference_stride = reference.valid ? reference.stride : 16'd0;
    delta            = class_result.base - reference_base;
    length_code      = mtu_delta_code(delta);
    stride_present   = (class_result.form == FORM_STRIDE) && (class_result.count >= 2) &&
                       (class_result.stride != reference_stride);

    // header
    record = '0;
    record.bits[1:0]   = class_result.form;
    record.bits[10:2]  = instruction.warp;
    record.bits[14:11] = instruction.op;
    record.bits[46:15] = instruction.mask;
    record.bits[48:47] = length_code;
    record.bits[49]    = stride_present;

    // base delta
    position = HEADER_BITS;
    for (int bit_index = 0; bit_index < mtu_delta_bits(length_code); bit_index++)
      record.bits[position + bit_index] = delta[bit_index];
    position += mtu_delta_bits(length_code);

    // payload
    case (class_result.form)
      FORM_STRIDE: begin
        if (stride_present) begin
          record.bits[position +: 16] = class_result.stride;
          position += 16;
        end
      end
      FORM_BITMAP: begin
        record.bits[position +: 64] = class_result.bitmap;
        position += 64;
      end
      default: begin
        for (int k = 1; k < class_result.count; k++) begin
          record.bits[position +: 48] = class_result.offsets[48*k +: 48];
          position += 48;
        end
      end
    endcase
    record.length = 11'(position);
    return record;
  endfunction

  // Warp reference after an admitted record of this instruction
  function automatic mtu_reference_t mtu_next_reference(input mtu_instruction_t instruction,
                                                        input mtu_reference_t reference);
    mtu_class_t     class_result;
    mtu_reference_t result;
    class_result  = mtu_classify(instruction);
    result.valid  = 1'b1;
    result.base   = class_result.base;
    result.stride = reference.valid ? reference.stride : 16'd0;
    if (class_result.form == FORM_STRIDE && class_result.count >= 2)
      result.stride = class_result.stride;
    return result;
  endfunction

  // True when the instruction's active lanes and fields are the ones given
  function automatic bit mtu_same_access(input mtu_instruction_t instruction, input bit [8:0] warp,
                                         input bit [3:0] op, input bit [31:0] mask,
                                         input bit [1535:0] address);
    if (instruction.warp != warp || instruction.op != op || instruction.mask != mask)
      return 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (mask[lane] && instruction.address[48*lane +: 48] != address[48*lane +: 48])
        return 1'b0;
    return 1'b1;
  endfunction

  // One-line summary of a record's fields
  function automatic string mtu_describe(input mtu_record_t record);
    int        delta_bits;
    bit [47:0] delta;
    string     text;
    delta_bits = mtu_delta_bits(record.bits[48:47]);
    delta      = '0;
    for (int bit_index = 0; bit_index < delta_bits; bit_index++)
      delta[bit_index] = record.bits[HEADER_BITS + bit_index];
    text = $sformatf("form %0d warp %0d op %h mask %08h lb %0d sp %0d delta %0h length %0d",
                     record.bits[1:0], record.bits[10:2], record.bits[14:11], record.bits[46:15],
                     delta_bits, record.bits[49], delta, record.length);
    if (record.bits[1:0] == FORM_STRIDE && record.bits[49])
      text = {text, $sformatf(" stride %h", 16'(record.bits >> (HEADER_BITS + delta_bits)))};
    if (record.bits[1:0] == FORM_BITMAP)
      text = {text, $sformatf(" bitmap %h", 64'(record.bits >> (HEADER_BITS + delta_bits)))};
    return text;
  endfunction

  // ==========================================================================
  // Decoded record
  // ==========================================================================
  class mtu_decoded_record;
    mtu_record_t    record;
    mtu_reference_t reference;       // decoder's warp state before the record
    bit [1:0]       form;
    bit [8:0]       warp;
    bit [3:0]       op;
    bit [31:0]      mask;
    bit [1:0]       length_code;
    bit             stride_present;
    int             count;
    bit [47:0]      base;
    bit [15:0]      stride;
    bit [63:0]      bitmap;
    bit [1535:0]    address;         // rebuilt lanes, 0 where inactive
    int unsigned    stream_index;
    string          error;           // empty for a well-formed record
  endclass

  // ==========================================================================
  // Record decoder
  // ==========================================================================
  // Fed with one slice's chunk bits in the order sent. Keeps the per-warp
  // reference as the slice's table holds it for delivered records.
  class mtu_record_decoder;
    bit                stream[$];
    mtu_reference_t    references[WARPS];
    mtu_decoded_record records[$];
    int unsigned       decoded;
    int unsigned       malformed;
    longint unsigned   bits_received;

    function new();
      decoded       = 0;
      malformed     = 0;
      bits_received = 0;
      restart();
    endfunction

    // Drop the partial record and every warp reference
    function void restart();
      stream.delete();
      foreach (references[warp])
        references[warp] = '0;
    endfunction

    function void append_bits(input bit [CHUNK_BITS-1:0] data, input int count);
      for (int bit_index = 0; bit_index < count; bit_index++)
        stream.push_back(data[bit_index]);
      bits_received += longint'(count);
      decode();
    endfunction

    function int pending_bits();
      return stream.size();
    endfunction

    function int available();
      return records.size();
    endfunction

    function mtu_decoded_record pop();
      return records.pop_front();
    endfunction

    local function void decode();
      bit [49:0]        header;
      int               length;
      mtu_record_bits_t bits;
      while (stream.size() >= HEADER_BITS) begin
        for (int bit_index = 0; bit_index < HEADER_BITS; bit_index++)
          header[bit_index] = stream[bit_index];
        length = mtu_record_length(header);
        if (length == 0) begin
          unpack_malformed(header);
          return;
        end
        if (stream.size() < length)
          return;
        bits = '0;
        for (int bit_index = 0; bit_index < length; bit_index++)
          bits[bit_index] = stream.pop_front();
        unpack(bits, length);
      end
    endfunction

    // A header with no length leaves no way to find the next record, so the
    // rest of the stream is dropped with it.
    local function void unpack_malformed(input bit [49:0] header);
      mtu_decoded_record result;
      result = new();
      result.record      = '0;
      result.record.bits[49:0] = header;
      result.record.length     = 11'(HEADER_BITS);
      result.form        = header[1:0];
      result.warp        = header[10:2];
      result.op          = header[14:11];
      result.mask        = header[46:15];
      result.stream_index    = decoded;
      result.error       = $sformatf("header %013h has no record length (form %0d, mask %08h)",
                                     header, header[1:0], header[46:15]);
      stream.delete();
      decoded++;
      malformed++;
      records.push_back(result);
    endfunction

    local function void unpack(input mtu_record_bits_t bits, input int length);
      mtu_decoded_record result;
      mtu_reference_t    reference;
      bit [47:0]         reference_base;
      bit [15:0]         reference_stride;
      bit [47:0]         delta;
      bit [47:0]         size;
      bit [47:0]         step;
      mtu_record_bits_t  payload;
      int                delta_bits;
      int                set_bits;
      int                lane_rank;

      result = new();
      result.record.bits     = bits;
      result.record.length   = 11'(length);
      result.form            = bits[1:0];
      result.warp            = bits[10:2];
      result.op              = bits[14:11];
      result.mask            = bits[46:15];
      result.length_code     = bits[48:47];
      result.stride_present  = bits[49];
      result.count           = $countones(bits[46:15]);
      result.stream_index    = decoded;
      result.error           = "";
      reference              = references[result.warp];
      result.reference       = reference;
      reference_base         = reference.valid ? reference.base : 48'd0;
      reference_stride       = reference.valid ? reference.stride : 16'd0;
      size                   = 48'd1 << result.op[1:0];

      delta_bits    = mtu_delta_bits(result.length_code);
      delta         = mtu_sign_extend(48'(bits >> HEADER_BITS), delta_bits);
      payload       = bits >> (HEADER_BITS + delta_bits);
      result.base   = reference_base + delta;
      result.stride = reference_stride;
      result.bitmap = '0;
      result.address = '0;

      if (result.count == 0)
        result.error = "record with an empty mask";

      // lane addresses
      lane_rank = 0;
      case (result.form)
        FORM_STRIDE: begin
          if (result.stride_present)
            result.stride = payload[15:0];
          step = mtu_sign_extend(48'(result.stride), 16);
          for (int lane = 0; lane < LANES; lane++)
            if (result.mask[lane]) begin
              result.address[48*lane +: 48] = result.base + 48'(48'(lane_rank) * step);
              lane_rank++;
            end
        end
        FORM_BITMAP: begin
          result.bitmap = payload[63:0];
          set_bits      = $countones(result.bitmap);
          if (!result.bitmap[0] || set_bits != result.count)
            result.error = $sformatf("bitmap %016h does not fit mask %08h", result.bitmap, result.mask);
          else begin
            int position;
            position = 0;
            for (int lane = 0; lane < LANES; lane++)
              if (result.mask[lane]) begin
                while (!result.bitmap[position])
                  position++;
                result.address[48*lane +: 48] = result.base + 48'(48'(position) * size);
                position++;
              end
          end
        end
        FORM_RAW: begin
          for (int lane = 0; lane < LANES; lane++)
            if (result.mask[lane]) begin
              if (lane_rank == 0)
                result.address[48*lane +: 48] = result.base;
              else
                result.address[48*lane +: 48] = result.base + 48'(payload >> (48 * (lane_rank - 1)));
              lane_rank++;
            end
        end
        default: result.error = "record of form 3";
      endcase

      // warp reference after the record
      references[result.warp].valid  = 1'b1;
      references[result.warp].base   = result.base;
      references[result.warp].stride = reference_stride;
      if (result.form == FORM_STRIDE && result.count >= 2)
        references[result.warp].stride = result.stride;

      decoded++;
      if (result.error != "")
        malformed++;
      records.push_back(result);
    endfunction
  endclass

  // ==========================================================================
  // In-order matcher
  // ==========================================================================
  // One per slice, told of every core cycle at the intake. An offered
  // instruction is taken when none was taken in the cycle before, else it is
  // dropped there. Each decoded record must match the oldest pending taken
  // instruction with the same access, and the instructions passed over are
  // gaps. The record's bits must equal the model's record for that
  // instruction against the decoder's own reference.
  class mtu_record_matcher;
    string            name;
    mtu_instruction_t pending[$];
    int unsigned      pending_sequence[$];
    mtu_instruction_t dropped[$];
    int unsigned      offered;
    int unsigned      intake_drops;
    bit               taken_before;
    int unsigned      taken;
    int unsigned      delivered;
    int unsigned      gaps;
    int unsigned      mismatches;
    int unsigned      skipped_sequence[$];
    int unsigned      last_sequence;
    string            last_error;

    function new(input string slice_name = "slice");
      name = slice_name;
      clear();
    endfunction

    // Forget everything (a new count, as after a core reset)
    function void clear();
      pending.delete();
      pending_sequence.delete();
      skipped_sequence.delete();
      dropped.delete();
      offered       = 0;
      intake_drops  = 0;
      taken_before  = 1'b0;
      taken         = 0;
      delivered     = 0;
      gaps          = 0;
      mismatches    = 0;
      last_sequence = 0;
      last_error    = "";
    endfunction

    function void push(input mtu_instruction_t instruction);
      pending.push_back(instruction);
      pending_sequence.push_back(taken);
      taken++;
    endfunction

    // One core cycle at the intake, with offered clear in a cycle that
    // offers nothing (idle, empty mask, disabled or in reset). Returns 1 when
    // the instruction is taken.
    function bit intake(input mtu_instruction_t instruction, input bit offered_now);
      bit taken_now;
      taken_now    = offered_now && !taken_before;
      taken_before = taken_now;
      if (!offered_now)
        return 1'b0;
      offered++;
      if (taken_now)
        push(instruction);
      else begin
        intake_drops++;
        dropped.push_back(instruction);
        if (dropped.size() > 16)
          void'(dropped.pop_front());
      end
      return taken_now;
    endfunction

    function int pending_count();
      return pending.size();
    endfunction

    // Returns 1 when the record is the next expected one, bit for bit
    function bit check(input mtu_decoded_record record);
      int          found;
      mtu_record_t expected;

      if (record.error != "") begin
        mismatches++;
        last_error = $sformatf("%s: record %0d malformed: %s", name, record.stream_index, record.error);
        return 1'b0;
      end

      found = -1;
      foreach (pending[position])
        if (found < 0 && mtu_same_access(pending[position], record.warp, record.op, record.mask,
                                         record.address))
          found = position;
      if (found < 0) begin
        mismatches++;
        last_error = $sformatf("%s: record %0d (%s) rebuilds to base %h and matches no pending instruction",
                               name, record.stream_index, mtu_describe(record.record), record.base);
        foreach (dropped[position])
          if (found < 0 && mtu_same_access(dropped[position], record.warp, record.op, record.mask,
                                           record.address))
            found = position;
        if (found >= 0)
          last_error = {last_error, ", but one offered right after a taken one, which the intake drops"};
        if (pending.size() > 0)
          last_error = {last_error, $sformatf("; next pending %0d is warp %0d op %h mask %08h base %h",
                                              pending_sequence[0], pending[0].warp, pending[0].op,
                                              pending[0].mask, mtu_classify(pending[0]).base)};
        return 1'b0;
      end

      for (int skipped = 0; skipped < found; skipped++) begin
        skipped_sequence.push_back(pending_sequence.pop_front());
        void'(pending.pop_front());
        gaps++;
      end
      last_sequence = pending_sequence.pop_front();
      expected      = mtu_encode(pending.pop_front(), record.reference);
      delivered++;

      if (expected.length != record.record.length || expected.bits != record.record.bits) begin
        mismatches++;
        last_error = $sformatf("%s: record %0d for instruction %0d: seen (%s), expected (%s)",
                               name, record.stream_index, last_sequence, mtu_describe(record.record),
                               mtu_describe(expected));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // Count every instruction still pending as a gap, once no more records
    // can come
    function int unsigned close_gaps();
      int unsigned closed;
      closed = pending.size();
      while (pending.size() > 0) begin
        skipped_sequence.push_back(pending_sequence.pop_front());
        void'(pending.pop_front());
        gaps++;
      end
      return closed;
    endfunction
  endclass

endpackage
