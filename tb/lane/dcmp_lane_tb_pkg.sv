// ============================================================================
// dcmp_lane_tb_pkg.sv : stimulus generator and expected blocks of the lane bench
// ============================================================================

package dcmp_lane_tb_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int BLOCK_BYTES   = 8192;
  localparam int BLOCK_WORDS   = 1024;
  localparam int LINE_BYTES    = 32;
  localparam int MAX_EXTENTS   = 12;
  localparam int MAX_SEQUENCES = 2100;
  localparam int STREAM_LIMIT  = BLOCK_BYTES - 4;
  localparam int EDGE_LOW      = 25;
  localparam int EDGE_HIGH     = 48;

  localparam logic [1:0] STATUS_OK     = 2'd0;
  localparam logic [1:0] STATUS_CRC    = 2'd1;
  localparam logic [1:0] STATUS_FORMAT = 2'd2;
  localparam logic [1:0] STATUS_ABORT  = 2'd3;

  localparam int PROFILE_SHORT = 0;
  localparam int PROFILE_MIXED = 1;
  localparam int PROFILE_LONG  = 2;

  localparam int RUN_LITERAL      = 0;
  localparam int RUN_MATCH_OFFSET = 1;
  localparam int RUN_MATCH_TOKEN  = 2;

  typedef enum int {
    FAULT_OFFSET_ZERO,
    FAULT_OFFSET_FAR,
    FAULT_OFFSET_HISTORY,
    FAULT_OVERRUN_LITERALS,
    FAULT_OVERRUN_MATCH,
    FAULT_OVERRUN_AFTER_FULL,
    FAULT_ENDS_EARLY,
    FAULT_ENDS_AFTER_TOKEN,
    FAULT_ENDS_IN_LITERALS,
    FAULT_ENDS_IN_OFFSET,
    FAULT_ENDS_IN_LITERAL_EXTENSION,
    FAULT_ENDS_IN_MATCH_EXTENSION,
    FAULT_ENDS_AFTER_MATCH,
    FAULT_SHORT_EXTENT,
    FAULT_EMPTY_STREAM
  } fault_t;

  // ==========================================================================
  // Extent set
  // ==========================================================================

  // Builds each block and its sequence stream together. Methods stay out of
  // line in the simulator, which would otherwise copy the generator into
  // every call site.
  class dcmp_lane_stimulus;

    // ========================================================================
    // Pseudo-random numbers
    // ========================================================================

    // Own generator, so that a run repeats from its seed whatever $urandom does
    logic [63:0] random_state;

    function logic [31:0] random_next();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    function int random_range(int low, int high);
      logic [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(random_next() % span);
    endfunction

    function bit random_percent(int percent);
      return random_range(0, 99) < percent;
    endfunction

    // ========================================================================
    // CRC-32C
    // ========================================================================

    function logic [31:0] crc_byte(logic [31:0] crc, logic [7:0] value);
      crc = crc ^ {24'd0, value};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? ((crc >> 1) ^ 32'h82F63B78) : (crc >> 1);
      return crc;
    endfunction

    // ========================================================================
    // Extents and expected blocks
    // ========================================================================

    logic [7:0]  extent_bytes  [MAX_EXTENTS][BLOCK_BYTES];
    logic [7:0]  expect_bytes  [MAX_EXTENTS][BLOCK_BYTES];
    // Bytes that a format error makes ambiguous: decoded value or zero
    bit          expect_loose  [MAX_EXTENTS][BLOCK_BYTES];
    int          extent_length [MAX_EXTENTS];
    bit          extent_abort  [MAX_EXTENTS];
    logic [7:0]  extent_tag    [MAX_EXTENTS];
    logic [1:0]  expect_status [MAX_EXTENTS];
    bit          extent_timed  [MAX_EXTENTS];
    string       extent_label  [MAX_EXTENTS];
    int          sequence_count    [MAX_EXTENTS];
    int          sequence_end      [MAX_EXTENTS][MAX_SEQUENCES];
    int          sequence_literals [MAX_EXTENTS][MAX_SEQUENCES];
    int          sequence_match    [MAX_EXTENTS][MAX_SEQUENCES];
    int          sequence_offset   [MAX_EXTENTS][MAX_SEQUENCES];
    int          extent_total;

    int gen_extent;
    int gen_produced;
    int gen_stream;

    function new(int seed);
      random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
      void'(random_next());
      extent_total = 0;
      for (int index = 0; index < MAX_EXTENTS; index++)
        extent_tag[index] = 8'h00;
    endfunction

    function int extent_lines(int extent);
      if (extent_abort[extent])
        return 1;
      return (extent_length[extent] + LINE_BYTES - 1) / LINE_BYTES;
    endfunction

    function void generator_fault(string message);
      $display("ERROR generator: %s (extent %0d, produced %0d, stream %0d)",
               message, gen_extent, gen_produced, gen_stream);
      $display("BENCH FAIL");
      $finish;
    endfunction

    // ------------------------------------------------------------------------
    // Stream and output bytes
    // ------------------------------------------------------------------------

    function void put_stream(logic [7:0] value);
      if (gen_stream >= STREAM_LIMIT)
        generator_fault("stream longer than an extent allows");
      extent_bytes[gen_extent][gen_stream] = value;
      gen_stream++;
    endfunction

    function void put_output(logic [7:0] value, bit loose);
      if (gen_produced < BLOCK_BYTES) begin
        expect_bytes[gen_extent][gen_produced] = value;
        expect_loose[gen_extent][gen_produced] = loose;
      end
      gen_produced++;
    endfunction

    function void put_extension(int value);
      while (value >= 255) begin
        put_stream(8'hFF);
        value -= 255;
      end
      put_stream(8'(value));
    endfunction

    function void put_token(int literals, int match_length);
      logic [3:0] high;
      logic [3:0] low;
      high = (literals >= 15) ? 4'd15 : 4'(literals);
      low  = (match_length - 4 >= 15) ? 4'd15 : 4'(match_length - 4);
      put_stream({high, low});
    endfunction

    function void put_literals(int count, bit loose);
      logic [7:0] value;
      for (int index = 0; index < count; index++) begin
        value = 8'(random_next());
        put_stream(value);
        put_output(value, loose);
      end
    endfunction

    function void put_match(int length, int offset);
      for (int index = 0; index < length; index++)
        put_output(expect_bytes[gen_extent][gen_produced - offset], 1'b0);
    endfunction

    function void record_sequence(int literals, int match_length, int offset);
      int count;
      count = sequence_count[gen_extent];
      if (count >= MAX_SEQUENCES)
        generator_fault("too many sequences");
      sequence_end[gen_extent][count]      = gen_produced;
      sequence_literals[gen_extent][count] = literals;
      sequence_match[gen_extent][count]    = match_length;
      sequence_offset[gen_extent][count]   = offset;
      sequence_count[gen_extent]           = count + 1;
    endfunction

    // ------------------------------------------------------------------------
    // Sequences
    // ------------------------------------------------------------------------

    function void add_sequence(int literals, int match_length, int offset);
      if (match_length < 4 || offset < 1 || offset > 4095 || offset > gen_produced + literals
          || gen_produced + literals + match_length > BLOCK_BYTES)
        generator_fault($sformatf("bad sequence L=%0d M=%0d offset=%0d", literals, match_length, offset));
      put_token(literals, match_length);
      if (literals >= 15)
        put_extension(literals - 15);
      put_literals(literals, 1'b0);
      put_stream(8'(offset));
      put_stream(8'(offset >> 8));
      if (match_length >= 19)
        put_extension(match_length - 19);
      put_match(match_length, offset);
      record_sequence(literals, match_length, offset);
    endfunction

    function void add_last_sequence(int literals);
      put_token(literals, 4);
      if (literals >= 15)
        put_extension(literals - 15);
      put_literals(literals, 1'b0);
      record_sequence(literals, 0, 0);
    endfunction

    // ------------------------------------------------------------------------
    // Random choices
    // ------------------------------------------------------------------------

    function int pick_literals(int profile);
      int roll;
      roll = random_range(0, 99);
      if (profile == PROFILE_SHORT)
        return (roll < 40) ? 0 : random_range(1, 12);
      if (profile == PROFILE_LONG) begin
        if (roll < 30) return 0;
        if (roll < 60) return random_range(1, 14);
        if (roll < 80) return random_range(15, 40);
        if (roll < 90) return 15 + 255 * random_range(0, 2) + random_range(0, 2);
        if (roll < 97) return random_range(200, 900);
        return random_range(1000, 2500);
      end
      if (roll < 35) return 0;
      if (roll < 70) return random_range(1, 8);
      if (roll < 90) return random_range(9, 32);
      if (roll < 98) return random_range(33, 200);
      return random_range(201, 700);
    endfunction

    function int pick_match(int profile);
      int roll;
      roll = random_range(0, 99);
      if (profile == PROFILE_SHORT)
        return random_range(4, 24);
      if (profile == PROFILE_LONG) begin
        if (roll < 30) return random_range(4, 18);
        if (roll < 50) return random_range(19, 80);
        if (roll < 65) return 19 + 255 * random_range(0, 3) + random_range(0, 2);
        if (roll < 85) return random_range(300, 2000);
        return random_range(2000, 6000);
      end
      if (roll < 50) return random_range(4, 12);
      if (roll < 80) return random_range(13, 64);
      if (roll < 95) return random_range(65, 300);
      return random_range(301, 2000);
    endfunction

    function int pick_offset(int profile, int limit);
      int roll;
      roll = random_range(0, 99);
      if (profile == PROFILE_SHORT || roll < 30)
        return random_range(1, (limit < 16) ? limit : 16);
      if (roll < 40)
        return limit;
      if (roll < 45 && limit >= 4000)
        return random_range(4000, limit);
      return random_range(1, limit);
    endfunction

    // Adds sequences until exactly target bytes are produced
    function void add_random_sequences(int target, int profile);
      int remaining;
      int literals;
      int match_length;
      int leftover;
      int limit;
      while (gen_produced < target) begin
        remaining    = target - gen_produced;
        literals     = pick_literals(profile);
        match_length = pick_match(profile);
        if (gen_produced == 0 && literals == 0)
          literals = random_range(1, 16);
        if (literals > 6000 - gen_stream)
          literals = (gen_stream < 6000) ? 6000 - gen_stream : 0;
        if (literals > remaining - 4)
          literals = remaining - 4;
        if (literals + match_length > remaining)
          match_length = remaining - literals;
        leftover = remaining - literals - match_length;
        if (leftover > 0 && leftover < 4)
          match_length += leftover;
        limit = gen_produced + literals;
        if (limit > 4095)
          limit = 4095;
        add_sequence(literals, match_length, pick_offset(profile, limit));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Extent framing
    // ------------------------------------------------------------------------

    function void begin_extent(string label);
      logic [7:0] tag;
      bit         unique_tag;
      if (extent_total >= MAX_EXTENTS)
        generator_fault("too many extents");
      gen_extent   = extent_total;
      extent_total = extent_total + 1;
      gen_produced = 0;
      gen_stream   = 0;
      do begin
        tag        = 8'(random_next());
        unique_tag = 1'b1;
        for (int other = 0; other < gen_extent; other++)
          if (extent_tag[other] == tag)
            unique_tag = 1'b0;
      end while (!unique_tag);
      extent_tag[gen_extent]     = tag;
      extent_label[gen_extent]   = label;
      extent_abort[gen_extent]   = 1'b0;
      extent_timed[gen_extent]   = 1'b0;
      sequence_count[gen_extent] = 0;
      for (int index = 0; index < BLOCK_BYTES; index++) begin
        extent_bytes[gen_extent][index] = 8'(random_next());
        expect_bytes[gen_extent][index] = 8'h00;
        expect_loose[gen_extent][index] = 1'b0;
      end
    endfunction

    function logic [31:0] block_crc(int extent);
      logic [31:0] crc;
      crc = 32'hFFFFFFFF;
      for (int index = 0; index < BLOCK_BYTES; index++)
        crc = crc_byte(crc, expect_bytes[extent][index]);
      return ~crc;
    endfunction

    function void put_trailer(logic [31:0] value);
      for (int index = 0; index < 4; index++)
        extent_bytes[gen_extent][gen_stream + index] = value[8*index +: 8];
      extent_length[gen_extent] = gen_stream + 4;
    endfunction

    function void finish_valid_extent(bit timed);
      if (gen_produced != BLOCK_BYTES)
        generator_fault("valid block not of 8,192 bytes");
      put_trailer(block_crc(gen_extent));
      expect_status[gen_extent] = STATUS_OK;
      extent_timed[gen_extent]  = timed;
    endfunction

    // Bytes past the fault are zero; the trailer holds the CRC of that output
    // so that only the format error can give the status.
    function void finish_format_extent();
      for (int index = gen_produced; index < BLOCK_BYTES; index++) begin
        expect_bytes[gen_extent][index] = 8'h00;
        expect_loose[gen_extent][index] = 1'b0;
      end
      put_trailer(block_crc(gen_extent));
      expect_status[gen_extent] = STATUS_FORMAT;
    endfunction

    function void put_garbage(int count);
      for (int index = 0; index < count; index++)
        put_stream(8'(random_next()));
    endfunction

    // ========================================================================
    // Block builders
    // ========================================================================

    function void build_random_block(string label, int profile);
      int last_literals;
      begin_extent(label);
      last_literals = random_percent(80) ? random_range(1, 40) : random_range(41, 300);
      add_random_sequences(BLOCK_BYTES - last_literals, profile);
      add_last_sequence(last_literals);
      finish_valid_extent(1'b1);
    endfunction

    // Every offset from 1 to 9 after 0 to 8 literals, one pass per match length
    // rule. Sequences follow each other directly, so a match often copies
    // bytes of the sequence before it or its own literals.
    function void add_offset_sweep(int match_rule, bit literals_outer);
      int literals;
      int offset;
      int match_length;
      for (int outer = 0; outer < 9; outer++) begin
        for (int inner = 0; inner < 9; inner++) begin
          literals = literals_outer ? outer : inner;
          offset   = (literals_outer ? inner : outer) + 1;
          case (match_rule)
            0:       match_length = 4;
            1:       match_length = 8;
            2:       match_length = 9;
            3:       match_length = 19;
            4:       match_length = random_range(5, 64);
            default: match_length = random_range(10, 30);
          endcase
          if (gen_produced + literals + match_length <= BLOCK_BYTES - 64)
            add_sequence(literals, match_length, offset);
        end
      end
    endfunction

    function void build_sweep_block(string label, bit literals_outer, int pass_mask);
      int last_literals;
      begin_extent(label);
      add_sequence(16, 8, 16);
      for (int pass = 0; pass < 6; pass++)
        if (pass_mask[pass])
          add_offset_sweep(pass, literals_outer);
      last_literals = random_range(1, 20);
      add_random_sequences(BLOCK_BYTES - last_literals, PROFILE_SHORT);
      add_last_sequence(last_literals);
      finish_valid_extent(1'b1);
    endfunction

    // Offsets 25 to 48 around the bypass edge, each at every source alignment
    // with a last step that ends inside the source word, at its end or in the
    // next word, in random order. Offsets 33 to 39 take their oldest bytes
    // from a bank word and the rest from the bypass. An aligned source cannot
    // end in the next word, nor one at byte 7 inside it. A last step of under
    // four bytes follows a full one.
    function void add_bypass_edge_sweep();
      int cases [(EDGE_HIGH - EDGE_LOW + 1) * 24];
      int count;
      int other;
      int swap;
      int offset;
      int align;
      int ending;
      int step;
      int literals;
      int match_length;

      count = 0;
      for (offset = EDGE_LOW; offset <= EDGE_HIGH; offset++)
        for (align = 0; align < 8; align++)
          for (ending = 0; ending < 3; ending++)
            if (!(align == 7 && ending == 0) && !(align == 0 && ending == 2)) begin
              cases[count] = offset * 32 + align * 4 + ending;
              count++;
            end
      for (int index = count - 1; index > 0; index--) begin
        other        = random_range(0, index);
        swap         = cases[index];
        cases[index] = cases[other];
        cases[other] = swap;
      end

      for (int index = 0; index < count; index++) begin
        offset = cases[index] / 32;
        align  = (cases[index] / 4) % 8;
        ending = cases[index] % 4;
        case (ending)
          0:       step = random_range(1, 7 - align);
          1:       step = 8 - align;
          default: step = random_range(9 - align, 8);
        endcase
        match_length = (step < 4) ? step + 8 : step;
        literals     = (align + offset - gen_produced % 8 + 8) % 8;
        if (random_percent(10))
          literals += 8;
        if (gen_produced + literals + match_length > BLOCK_BYTES - 64)
          generator_fault($sformatf("bypass edge sweep full after %0d of %0d matches", index, count));
        add_sequence(literals, match_length, offset);
      end
    endfunction

    function void build_bypass_edge_block(string label);
      int last_literals;
      begin_extent(label);
      add_random_sequences(random_range(64, 200), PROFILE_SHORT);
      add_bypass_edge_sweep();
      last_literals = random_range(1, 20);
      add_random_sequences(BLOCK_BYTES - last_literals, PROFILE_MIXED);
      add_last_sequence(last_literals);
      finish_valid_extent(1'b1);
    endfunction

    // Extension edges: runs of 15, 270, 525 and 2,313 literals, matches of
    // 19, 274 and 1,294 bytes, offset 4,095, a whole-history offset, and a
    // one-literal last sequence right after a match extension.
    function void build_extension_block(string label);
      begin_extent(label);
      add_sequence(15, 19, 15);
      add_sequence(7, 300, gen_produced + 7);
      add_sequence(270, 274, 1);
      add_sequence(525, 2000, 3);
      add_sequence(2, 19 + 255 * 5, 2);
      add_sequence(0, 23, 4095);
      add_sequence(15 + 255 * 9 + 3, 40, 4095);
      add_random_sequences(BLOCK_BYTES - 301, PROFILE_LONG);
      add_sequence(0, 300, 5);
      add_last_sequence(1);
      finish_valid_extent(1'b1);
    endfunction

    // The end byte of an extension run at the fourth to sixth place of each
    // of the parser's four run windows: after a literal nibble of 15, after
    // an offset, after a token with no literals, and in the extension state
    // (13 bytes of 255 after an offset).
    function void build_window_block(string label);
      begin_extent(label);
      add_sequence(15 + 255 * 4 + 7, 19 + 255 * 13 + 5, 40);
      add_sequence(0, 19 + 255 * 2 + 1, 3);
      add_sequence(15 + 255 * 3 + 2, 19 + 255 * 3 + 4, 700);
      add_sequence(15 + 255 * 5 + 1, 4, 1);
      add_random_sequences(BLOCK_BYTES - 20, PROFILE_SHORT);
      add_last_sequence(20);
      finish_valid_extent(1'b1);
    endfunction

    function void build_crc_block(string label, int flip_bit);
      build_random_block(label, PROFILE_MIXED);
      extent_bytes[gen_extent][extent_length[gen_extent] - 4 + flip_bit / 8] ^= 8'(1 << (flip_bit % 8));
      expect_status[gen_extent] = STATUS_CRC;
    endfunction

    function void build_abort_line(string label);
      begin_extent(label);
      extent_abort[gen_extent]  = 1'b1;
      extent_length[gen_extent] = random_range(1, BLOCK_BYTES);
      expect_status[gen_extent] = STATUS_ABORT;
    endfunction

    // ------------------------------------------------------------------------
    // Format errors
    // ------------------------------------------------------------------------

    // Literals and offset of a sequence whose match is then refused
    function void put_refused_match(int literals, int match_length, int offset);
      put_token(literals, match_length);
      put_literals(literals, 1'b1);
      put_stream(8'(offset));
      put_stream(8'(offset >> 8));
      if (match_length >= 19)
        put_extension(match_length - 19);
    endfunction

    // Adds one sequence so that the stream, with tail_bytes more, ends at
    // byte residue of a line. A stream that ends in the last bytes of a line
    // puts the trailer, or part of it, into one more line.
    function void align_stream(int tail_bytes, int residue);
      int size;
      for (int literals = 0; literals <= 40; literals++) begin
        for (int extended = 0; extended < 2; extended++) begin
          size = 3 + literals + ((literals >= 15) ? 1 : 0) + extended;
          if ((gen_stream + size + tail_bytes) % LINE_BYTES == residue) begin
            add_sequence(literals, extended ? 19 : 4, 1);
            return;
          end
        end
      end
      generator_fault("no sequence aligns the stream");
    endfunction

    function void build_format_block(string label, fault_t fault);
      begin_extent(label);
      case (fault)

        FAULT_OFFSET_ZERO: begin
          add_random_sequences(random_range(1000, 3000), PROFILE_MIXED);
          put_refused_match(5, 12, 0);
          put_garbage(600);
        end

        FAULT_OFFSET_FAR: begin
          add_random_sequences(random_range(4200, 5000), PROFILE_MIXED);
          put_refused_match(3, 8, 4096);
          put_garbage(200);
        end

        FAULT_OFFSET_HISTORY: begin
          add_sequence(20, 10, 20);
          add_sequence(6, 6, 1);
          add_sequence(0, 4, 9);
          put_refused_match(2, 6, gen_produced + 3);
          put_garbage(300);
        end

        FAULT_OVERRUN_LITERALS: begin
          add_random_sequences(BLOCK_BYTES - 100, PROFILE_MIXED);
          put_token(300, 4);
          put_extension(300 - 15);
          put_literals(300, 1'b1);
          put_stream(8'h01);
          put_stream(8'h00);
        end

        FAULT_OVERRUN_MATCH: begin
          add_random_sequences(BLOCK_BYTES - 20, PROFILE_MIXED);
          add_sequence(3, 12, 7);
          put_token(0, 24);
          put_stream(8'h02);
          put_stream(8'h00);
          put_extension(24 - 19);
          for (int index = gen_produced; index < BLOCK_BYTES; index++)
            expect_loose[gen_extent][index] = 1'b1;
          for (int index = gen_produced; index < BLOCK_BYTES; index++)
            expect_bytes[gen_extent][index] = expect_bytes[gen_extent][index - 2];
          gen_produced = BLOCK_BYTES;
          put_stream(8'h50);
          put_garbage(5);
        end

        // Every byte is decoded, then one more literal passes 8,192
        FAULT_OVERRUN_AFTER_FULL: begin
          add_random_sequences(BLOCK_BYTES, PROFILE_MIXED);
          put_token(1, 4);
          put_stream(8'h5A);
        end

        FAULT_ENDS_EARLY: begin
          add_random_sequences(random_range(7000, 8000), PROFILE_MIXED);
          put_token(25, 4);
          put_extension(25 - 15);
          put_literals(25, 1'b1);
        end

        FAULT_ENDS_AFTER_TOKEN: begin
          add_random_sequences(random_range(2000, 4000), PROFILE_MIXED);
          align_stream(1, 31);
          put_token(0, 9);
        end

        FAULT_ENDS_IN_LITERALS: begin
          add_random_sequences(random_range(2000, 4000), PROFILE_MIXED);
          align_stream(4, 0);
          put_token(20, 4);
          put_extension(20 - 15);
          put_literals(2, 1'b1);
        end

        FAULT_ENDS_IN_OFFSET: begin
          add_random_sequences(random_range(500, 2000), PROFILE_MIXED);
          align_stream(6, 0);
          put_token(4, 8);
          put_literals(4, 1'b1);
          put_stream(8'h03);
        end

        FAULT_ENDS_IN_LITERAL_EXTENSION: begin
          add_random_sequences(random_range(500, 2000), PROFILE_MIXED);
          align_stream(6, 30);
          put_token(15 + 255 * 7 + 9, 4);
          for (int index = 0; index < 5; index++)
            put_stream(8'hFF);
        end

        FAULT_ENDS_IN_MATCH_EXTENSION: begin
          add_random_sequences(random_range(500, 2000), PROFILE_MIXED);
          align_stream(11, 0);
          put_refused_match(2, 19 + 255 * 8 + 1, 2);
          gen_stream = gen_stream - 3;
        end

        // A whole sequence, then the stream ends with no literal-only one
        FAULT_ENDS_AFTER_MATCH: begin
          add_random_sequences(random_range(3000, 6000), PROFILE_MIXED);
          align_stream(6, 31);
          put_token(0, 19 + 255 * 2 + 7);
          put_stream(8'h01);
          put_stream(8'h00);
          put_extension(255 * 2 + 7);
          for (int index = 0; index < 19 + 255 * 2 + 7; index++)
            put_output(expect_bytes[gen_extent][gen_produced - 1], 1'b1);
        end

        FAULT_SHORT_EXTENT: begin
          gen_stream = 0;
        end

        default: begin
        end

      endcase

      finish_format_extent();
      if (fault == FAULT_SHORT_EXTENT)
        extent_length[gen_extent] = random_range(1, 3);
    endfunction

    // ------------------------------------------------------------------------
    // Streams that end inside an extension run
    // ------------------------------------------------------------------------

    function void restart_extent();
      gen_produced = 0;
      gen_stream   = 0;
      sequence_count[gen_extent] = 0;
      for (int index = 0; index < BLOCK_BYTES; index++) begin
        expect_bytes[gen_extent][index] = 8'h00;
        expect_loose[gen_extent][index] = 1'b0;
      end
    endfunction

    function bit trailer_has_full_byte();
      for (int index = 0; index < 4; index++)
        if (extent_bytes[gen_extent][extent_length[gen_extent] - 4 + index] == 8'hFF)
          return 1'b1;
      return 1'b0;
    endfunction

    // The stream ends after count bytes of 255 of a literal or match
    // extension. The block is drawn again until no trailer byte is 255, so
    // that a decoder which reads the trailer as part of the run finds the
    // run's end byte there.
    function void build_run_end_block(string label, int run_kind, int count);
      begin_extent(label);
      do begin
        restart_extent();
        add_random_sequences(random_range(40, 400), PROFILE_SHORT);
        case (run_kind)
          RUN_LITERAL: begin
            put_token(15, 4);
          end
          RUN_MATCH_OFFSET: begin
            put_token(3, 19);
            put_literals(3, 1'b1);
            put_stream(8'h05);
            put_stream(8'h00);
          end
          default: begin
            put_token(0, 19);
            put_stream(8'h02);
            put_stream(8'h00);
          end
        endcase
        for (int index = 0; index < count; index++)
          put_stream(8'hFF);
        finish_format_extent();
      end while (trailer_has_full_byte());
    endfunction

  endclass

endpackage
