// ----------------------------------------------------------------------------
// mtu_trace_pkg.sv  trace port sink and trace word decoder
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

package mtu_trace_pkg;

  import mtu_model_pkg::*;

  // ==========================================================================
  // Word and tag layout
  // ==========================================================================
  localparam int PAYLOAD_BITS = 246;
  localparam int TAG_BITS     = 11;
  localparam int SLICES       = 4;

  // ==========================================================================
  // Word decoder
  // ==========================================================================
  // Takes transferred words in order, splits them into the chunks of the
  // four slices and feeds each slice's record decoder. The parse state
  // carries a tag or chunk that continues into the next word. Every header
  // field is checked against the payload.
  class trace_word_decoder;

    string             name;
    int                error_count;
    int                error_limit;
    int                words;
    int                close_words;
    int                restart_words;
    int                pad_tags;
    int                chunks[SLICES];
    int                full_chunks[SLICES];
    longint            chunk_bits_total[SLICES];
    bit                first_tag_seen[PAYLOAD_BITS+1];
    mtu_record_decoder records[SLICES];
    int                chunk_order[$];

    // parse state
    int                tag_have;
    logic [10:0]       tag_value;
    int                chunk_slice;
    int                chunk_bits;
    int                chunk_have;
    logic [255:0]      chunk_data;

    function new(string name = "trace");
      this.name        = name;
      this.error_limit = 20;
      error_count      = 0;
      words            = 0;
      close_words      = 0;
      restart_words    = 0;
      pad_tags         = 0;
      foreach (first_tag_seen[position])
        first_tag_seen[position] = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        records[slice]          = new();
        chunks[slice]           = 0;
        full_chunks[slice]      = 0;
        chunk_bits_total[slice] = 0;
      end
      drop_partial();
    endfunction

    function void report_error(string message);
      error_count++;
      if (error_count <= error_limit)
        $display("ERROR %0t %s word %0d: %s", $time, name, words, message);
    endfunction

    // Forget a tag or chunk that began in an earlier word
    function void drop_partial();
      tag_have    = 0;
      tag_value   = '0;
      chunk_slice = 0;
      chunk_bits  = 0;
      chunk_have  = 0;
      chunk_data  = '0;
    endfunction

    function bit at_boundary();
      return tag_have == 0 && chunk_bits == 0;
    endfunction

    function void finish_chunk();
      records[chunk_slice].append_bits(chunk_data, chunk_bits);
      chunk_order.push_back(chunk_slice);
      chunks[chunk_slice]++;
      chunk_bits_total[chunk_slice] += chunk_bits;
      if (chunk_bits == 256)
        full_chunks[chunk_slice]++;
      chunk_bits = 0;
      chunk_have = 0;
      chunk_data = '0;
    endfunction

    // One transferred word
    function void push_word(logic [255:0] word);
      logic         restart;
      logic         close;
      int           first_tag;
      int           seen_first;
      int           position;
      int           pad_position;
      logic [245:0] payload;

      restart   = word[0];
      close     = word[1];
      first_tag = int'(word[9:2]);
      payload   = word[255:10];
      if ($isunknown(word))
        report_error($sformatf("word has unknown bits: %064h", word));

      // restart mark
      if (restart) begin
        if (!at_boundary())
          $display("NOTE %0t %s word %0d: restart drops a partial chunk of slice %0d",
                   $time, name, words, chunk_slice);
        drop_partial();
        for (int slice = 0; slice < SLICES; slice++)
          records[slice].restart();
        restart_words++;
      end
      if (close)
        close_words++;

      // payload parse
      seen_first   = PAYLOAD_BITS;
      pad_position = -1;
      position     = 0;
      while (position < PAYLOAD_BITS) begin
        if (chunk_bits != 0) begin
          chunk_data[chunk_have] = payload[position];
          chunk_have++;
          position++;
          if (chunk_have == chunk_bits)
            finish_chunk();
        end
        else begin
          if (tag_have == 0) begin
            if (close && PAYLOAD_BITS - position < TAG_BITS) begin
              if (payload >> position != '0)
                report_error($sformatf("close word has nonzero bits after bit %0d", position));
              break;
            end
            if (seen_first == PAYLOAD_BITS)
              seen_first = position;
          end
          tag_value[tag_have] = payload[position];
          tag_have++;
          position++;
          if (tag_have == TAG_BITS) begin
            tag_have = 0;
            if (tag_value[10:2] == 9'd0) begin
              if (!close)
                report_error($sformatf("pad tag at bit %0d of a word without the close flag", position - TAG_BITS));
              else if (payload >> (position - TAG_BITS) != '0)
                report_error($sformatf("close word has nonzero bits after the pad tag at bit %0d",
                                       position - TAG_BITS));
              pad_position = position - TAG_BITS;
              pad_tags++;
              break;
            end
            if (tag_value[10:2] > 9'd256)
              report_error($sformatf("tag at bit %0d gives %0d bits", position - TAG_BITS, tag_value[10:2]));
            chunk_slice = int'(tag_value[1:0]);
            chunk_bits  = int'(tag_value[10:2]);
            chunk_have  = 0;
            chunk_data  = '0;
            if (chunk_bits > 256)
              chunk_bits = 256;
            tag_value = '0;
          end
        end
      end

      // header checks
      if (close && !at_boundary()) begin
        report_error("close word ends inside a tag or chunk");
        drop_partial();
      end
      // Where the pad tag is the only tag that starts in a close word, the
      // field may name it or give 246. Both readings are accepted.
      if (first_tag != seen_first && !(pad_position == seen_first && first_tag == PAYLOAD_BITS))
        report_error($sformatf("first tag field %0d, payload has the first tag at %0d", first_tag, seen_first));
      first_tag_seen[seen_first] = 1'b1;
      words++;
    endfunction

    function int distinct_first_tags();
      int count;
      count = 0;
      foreach (first_tag_seen[position])
        if (first_tag_seen[position])
          count++;
      return count;
    endfunction

  endclass

  // ==========================================================================
  // Port monitor
  // ==========================================================================
  // Called at every trace_clk edge with the values sampled there. port_reset
  // is 1 when trace_rst_n is low at this edge, so the port's flops take
  // their reset here. Returns 1 when a word is transferred at this edge.
  class trace_port_monitor;

    string        name;
    int           error_count;
    int           error_limit;
    int           transfers;
    int           cycles;
    int           packet_words;
    int           packet_count;
    bit           packet_resync;
    int           pace_rate;
    int           pace_burst;
    int           pace_slack;
    int           bucket;
    bit           pace_check;
    bit           started;
    logic         last_valid;
    logic         last_ready;
    logic [255:0] last_data;
    logic         last_last;
    bit           last_reset;

    function new(string name = "axis");
      this.name    = name;
      error_limit  = 20;
      error_count  = 0;
      transfers    = 0;
      cycles       = 0;
      packet_words = 16;
      packet_count  = 0;
      packet_resync = 1'b0;
      pace_rate     = 0;
      pace_burst    = 16;
      pace_slack    = 3;
      pace_check   = 1'b0;
      started      = 1'b0;
      last_valid   = 1'b0;
      last_ready   = 1'b0;
      last_data    = '0;
      last_last    = 1'b0;
      last_reset   = 1'b0;
      bucket       = 0;
    endfunction

    function void report_error(string message);
      error_count++;
      if (error_count <= error_limit)
        $display("ERROR %0t %s: %s", $time, name, message);
    endfunction

    function int bucket_depth();
      return (pace_burst == 0 ? 1 : pace_burst) * 256;
    endfunction

    // The packet length has no defined effect on a packet already begun, so
    // the count starts again at the next trace_tlast.
    function void set_packet_words(int words);
      packet_words = words;
      if (packet_count != 0)
        packet_resync = 1'b1;
    endfunction

    // Pacing settings as written over the ring
    function void set_pacing(int rate, int burst);
      pace_rate  = rate;
      pace_burst = burst;
      bucket     = bucket_depth();
    endfunction

    function bit sample(
      logic         valid,
      logic         ready,
      logic [255:0] data,
      logic         last,
      bit           port_reset
    );
      bit transfer;
      bit expected_last;
      transfer = 1'b0;
      cycles++;

      // stability and reset checks
      if (last_reset) begin
        if (valid !== 1'b0)
          report_error($sformatf("trace_tvalid is %b after a reset edge", valid));
      end
      else if (started && !port_reset) begin
        if (valid !== 1'b0 && valid !== 1'b1)
          report_error("trace_tvalid is unknown");
        else if (last_valid === 1'b1 && last_ready !== 1'b1) begin
          if (valid !== 1'b1)
            report_error("presented word withdrawn before transfer");
          else if (data !== last_data || last !== last_last)
            report_error($sformatf("presented word changed before transfer: %064h/%b became %064h/%b",
                                   last_data, last_last, data, last));
        end
      end
      if (port_reset)
        started = 1'b1;

      // pacing model
      if (started && !port_reset && pace_rate != 0) begin
        bucket = bucket + pace_rate;
        if (bucket > bucket_depth())
          bucket = bucket_depth();
      end

      // transfer
      if (started && !port_reset && !last_reset && valid === 1'b1 && ready === 1'b1) begin
        transfer = 1'b1;
        transfers++;
        if ($isunknown(last))
          report_error("trace_tlast is unknown on a transfer");
        expected_last = data[1] || (packet_words != 0 && packet_count == packet_words - 1);
        if (packet_resync && !data[1])
          expected_last = last;
        if (last === 1'b1)
          packet_resync = 1'b0;
        if (last !== expected_last)
          report_error($sformatf("trace_tlast %b, expected %b (close %b, word %0d of a packet of %0d)",
                                 last, expected_last, data[1], packet_count, packet_words));
        if (last === 1'b1)
          packet_count = 0;
        else
          packet_count++;
        if (pace_check && pace_rate != 0) begin
          bucket = bucket - 256;
          if (bucket < -256 * pace_slack)
            report_error($sformatf("words leave faster than pace_rate %0d with pace_burst %0d allow",
                                   pace_rate, pace_burst));
        end
      end

      // registers of the trace domain return to their reset values
      if (port_reset) begin
        transfers     = 0;
        packet_words  = 16;
        packet_count  = 0;
        packet_resync = 1'b0;
        pace_rate    = 0;
        pace_burst   = 16;
        bucket       = bucket_depth();
      end
      last_valid = valid;
      last_ready = ready;
      last_data  = data;
      last_last  = last;
      last_reset = port_reset;
      return transfer;
    endfunction

  endclass

endpackage
