// ============================================================================
// dcmp_tb_pkg.sv : stream generator and block model for the top bench
// ============================================================================

package dcmp_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BLOCK_BYTES = 8192;
  localparam int BLOCK_BEATS = 256;
  localparam int BEAT_BYTES  = 32;
  localparam int MAX_OFFSET  = 4095;

  localparam bit [1:0] STATUS_OK     = 2'd0;
  localparam bit [1:0] STATUS_CRC    = 2'd1;
  localparam bit [1:0] STATUS_FORMAT = 2'd2;
  localparam bit [1:0] STATUS_ABORT  = 2'd3;

  typedef enum int {
    DAMAGE_NONE,
    DAMAGE_CRC,
    DAMAGE_OFFSET_ZERO,
    DAMAGE_OFFSET_FAR,
    DAMAGE_OFFSET_BEYOND,
    DAMAGE_TRUNCATED,
    DAMAGE_CUT_LITERALS,
    DAMAGE_CUT_OFFSET,
    DAMAGE_CUT_LITERAL_EXTENSION,
    DAMAGE_CUT_MATCH_EXTENSION,
    DAMAGE_OVERRUN,
    DAMAGE_TINY
  } damage_t;

  typedef enum int {
    FRAGMENT_DATA,
    FRAGMENT_EXCESS,
    FRAGMENT_UNKNOWN,
    FRAGMENT_STALE,
    FRAGMENT_CASE
  } fragment_kind_t;

  typedef class expected_block;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that a seed gives the same traffic in every simulator
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h6A09_E667_F3BC_C908;
    endfunction

    function bit [31:0] next();
      bit [63:0] mixed;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      mixed = mixed ^ (mixed >> 31);
      return mixed[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      if (high <= low)
        return low;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ==========================================================================
  // CRC-32C
  // ==========================================================================

  bit [31:0] crc_table [256];
  bit        crc_table_ready = 0;

  function automatic void crc_table_fill();
    bit [31:0] value;
    for (int entry = 0; entry < 256; entry++) begin
      value = 32'(entry);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        value = value[0] ? ((value >> 1) ^ 32'h82F6_3B78) : (value >> 1);
      crc_table[entry] = value;
    end
    crc_table_ready = 1;
  endfunction

  function automatic bit [31:0] crc32c(byte unsigned data[]);
    bit [31:0] crc;
    if (!crc_table_ready)
      crc_table_fill();
    crc = 32'hFFFF_FFFF;
    foreach (data[index])
      crc = (crc >> 8) ^ crc_table[crc[7:0] ^ data[index]];
    return crc ^ 32'hFFFF_FFFF;
  endfunction

  // ==========================================================================
  // Lane model
  // ==========================================================================

  // Expands an extent as the specification's data formats section defines
  // it. On a format error the bytes produced so far are kept and the rest
  // of the block is zero.
  function automatic void expand_extent(input byte unsigned extent[],
                                        output byte unsigned block[],
                                        output bit [1:0] status);
    int        stream_length;
    int        position;
    int        produced;
    int        literals;
    int        match_length;
    int        offset;
    int        extension;
    bit        fault;
    bit [31:0] trailer;
    byte unsigned token;

    block = new[BLOCK_BYTES];
    foreach (block[index])
      block[index] = 0;
    status = STATUS_FORMAT;
    if (extent.size() < 4)
      return;

    stream_length = extent.size() - 4;
    position = 0;
    produced = 0;
    fault = 0;

    forever begin
      // token
      if (position >= stream_length) begin
        fault = 1;
        break;
      end
      token = extent[position];
      position++;

      // literal count and its extension
      literals = token[7:4];
      if (literals == 15) begin
        do begin
          if (position >= stream_length) begin
            fault = 1;
            break;
          end
          extension = extent[position];
          position++;
          literals += extension;
        end while (extension == 255);
        if (fault)
          break;
      end

      // literals
      if (position + literals > stream_length || produced + literals > BLOCK_BYTES) begin
        fault = 1;
        break;
      end
      for (int index = 0; index < literals; index++)
        block[produced + index] = extent[position + index];
      position += literals;
      produced += literals;

      // last sequence
      if (position == stream_length) begin
        fault = (produced != BLOCK_BYTES);
        break;
      end

      // offset
      if (position + 2 > stream_length) begin
        fault = 1;
        break;
      end
      offset = int'(extent[position]) | (int'(extent[position + 1]) << 8);
      position += 2;
      if (offset == 0 || offset > MAX_OFFSET || offset > produced) begin
        fault = 1;
        break;
      end

      // match length and its extension
      match_length = int'(token[3:0]) + 4;
      if (token[3:0] == 15) begin
        do begin
          if (position >= stream_length) begin
            fault = 1;
            break;
          end
          extension = extent[position];
          position++;
          match_length += extension;
        end while (extension == 255);
        if (fault)
          break;
      end

      // match copy, overlapping when the offset is short
      if (produced + match_length > BLOCK_BYTES) begin
        fault = 1;
        break;
      end
      for (int index = 0; index < match_length; index++)
        block[produced + index] = block[produced + index - offset];
      produced += match_length;
    end

    // zero fill after a fault, else the CRC
    if (fault) begin
      for (int index = produced; index < BLOCK_BYTES; index++)
        block[index] = 0;
      status = STATUS_FORMAT;
      return;
    end
    trailer = {extent[stream_length + 3], extent[stream_length + 2],
               extent[stream_length + 1], extent[stream_length]};
    status = (crc32c(block) == trailer) ? STATUS_OK : STATUS_CRC;
  endfunction

  // ==========================================================================
  // Stream generator
  // ==========================================================================

  class block_profile;
    int literal_min = 12;
    int literal_max = 30;
    int match_min   = 24;
    int match_max   = 62;
    int near_percent = 10;
    int granule = 1;
    bit edge_extensions = 0;

    function new(int literal_min = 12, int literal_max = 30,
                 int match_min = 24, int match_max = 62, int near_percent = 10,
                 int granule = 1, bit edge_extensions = 0);
      this.literal_min     = literal_min;
      this.literal_max     = literal_max;
      this.match_min       = match_min;
      this.match_max       = match_max;
      this.near_percent    = near_percent;
      this.granule         = granule;
      this.edge_extensions = edge_extensions;
    endfunction

    // An extension run ending in 255 with one bit cleared, so that a
    // misread bit makes the run look longer
    function int edge_length(random_source rng, int base);
      int value;
      value = 8'hFF ^ (8'd1 << rng.range(0, 7));
      return base + 15 + (rng.chance(30) ? 255 : 0) + value;
    endfunction
  endclass

  class extent_item;
    int           number;
    bit [7:0]     tag;
    int           length;
    byte unsigned bytes [];
    byte unsigned block [];
    bit [1:0]     status;
    damage_t      damage;
    int           bound_cycles;
    int           sequences;

    // layout of each sequence inside the stream, for damage
    int           offset_positions [$];
    int           sequence_ends [$];
    int           token_positions [$];
    int           literal_positions [$];
    int           literal_counts [$];
    int           match_lengths [$];

    // sequences that open the stream, as literals, match length and offset
    int           lead [$];

    // bench state
    int           command_length;
    bit           from_case;
    bit           accepted;
    longint       accepted_cycle;
    int           fragments_total;
    int           fragments_taken;
    realtime      last_taken_time;
    bit           excess_sent;
    bit           cut_by_reset;
    bit           cancelled;
    bit           lost;
    bit           block_done;
    expected_block expected;

    function new(int number, bit [7:0] tag);
      this.number = number;
      this.tag = tag;
    endfunction

    // Extension runs set against the parser's decode windows: runs that
    // fill a whole window and go on in the extension state, after a literal
    // nibble of 15, after an offset and after a token with no literals, with
    // end bytes one bit away from 255 at the far places of the windows.
    function void lead_window(int variant);
      if (variant == 0)
        lead = '{15 + 255 * 8 + 3,  19 + 255 * 8 + 16,    40,
                 0,                 19 + 255 * 7 + 8'hEF, 3};
      else
        lead = '{15 + 255 * 4 + 7,  19 + 255 * 3 + 8'hFB, 700,
                 2,                 19 + 255 * 2 + 1,     3,
                 0,                 19 + 255 * 9 + 8'h7F, 29,
                 15 + 255 * 3 + 2,  19 + 255 * 3 + 4,     1};
    endfunction

    // The first 32 bytes of the block as one entry of eight literals and
    // then matches of eight and four bytes, so that the lane takes
    // `steps` more cycles (0 to 3) to fill its first host beat.
    function void lead_delay(int steps);
      lead.delete();
      for (int entry = 0; entry < 3 + steps; entry++) begin
        lead.push_back(entry == 0 ? 8 : 0);
        lead.push_back(entry < 2 * steps ? 4 : 8);
        lead.push_back(8);
      end
    endfunction

    function void append_length(ref byte unsigned stream [$], input int value);
      while (value >= 255) begin
        stream.push_back(8'd255);
        value -= 255;
      end
      stream.push_back(8'(value));
    endfunction

    // Builds one 8 KB block from sequences of the profile, then its stream.
    // The last sequence carries literals only, as the format requires.
    function void generate_stream(random_source rng, block_profile profile);
      byte unsigned stream [$];
      byte unsigned plain [];
      int           produced;
      int           literals;
      int           match_length;
      int           offset;
      int           reach;
      int           tail;
      int           lead_offset;
      bit [31:0]    crc;

      plain = new[BLOCK_BYTES];
      produced = 0;
      bound_cycles = 0;
      sequences = 0;
      offset_positions.delete();
      sequence_ends.delete();
      token_positions.delete();
      literal_positions.delete();
      literal_counts.delete();
      match_lengths.delete();

      forever begin
        lead_offset = 0;
        if (lead.size() >= 3) begin
          literals = lead.pop_front();
          match_length = lead.pop_front();
          lead_offset = lead.pop_front();
        end
        else begin
          literals = rng.range(profile.literal_min, profile.literal_max);
          match_length = rng.range(profile.match_min, profile.match_max);
          if (profile.edge_extensions && rng.chance(50))
            literals = rng.chance(50) ? profile.edge_length(rng, 0) : rng.range(0, 12);
          if (profile.edge_extensions && rng.chance(50))
            match_length = profile.edge_length(rng, 4);
          literals = (literals + profile.granule - 1) / profile.granule * profile.granule;
          match_length = (match_length + profile.granule - 1) / profile.granule * profile.granule;
          if (match_length < 4)
            match_length = 4;
          if (produced == 0 && literals == 0)
            literals = 1;

          // now and then a match that leaves a last run of 1 to 6 literals
          tail = rng.range(1, 6);
          if (profile.granule == 1 && produced + literals + match_length >= BLOCK_BYTES - tail &&
              BLOCK_BYTES - tail - produced - literals >= 4 && rng.chance(40))
            match_length = BLOCK_BYTES - tail - produced - literals;
        end

        // last sequence
        if (produced + literals + match_length >= BLOCK_BYTES) begin
          literals = BLOCK_BYTES - produced;
          token_positions.push_back(stream.size());
          literal_counts.push_back(literals);
          match_lengths.push_back(0);
          stream.push_back(8'((literals >= 15 ? 15 : literals) << 4));
          if (literals >= 15)
            append_length(stream, literals - 15);
          literal_positions.push_back(stream.size());
          for (int index = 0; index < literals; index++) begin
            plain[produced] = 8'(rng.next());
            stream.push_back(plain[produced]);
            produced++;
          end
          bound_cycles += (literals + 7) / 8;
          sequences++;
          break;
        end

        // token, literals
        token_positions.push_back(stream.size());
        literal_counts.push_back(literals);
        match_lengths.push_back(match_length);
        stream.push_back(8'(((literals >= 15 ? 15 : literals) << 4) |
                            (match_length - 4 >= 15 ? 15 : match_length - 4)));
        if (literals >= 15)
          append_length(stream, literals - 15);
        literal_positions.push_back(stream.size());
        for (int index = 0; index < literals; index++) begin
          plain[produced] = 8'(rng.next());
          stream.push_back(plain[produced]);
          produced++;
        end

        // offset, short ones repeat bytes
        reach = (produced < MAX_OFFSET) ? produced : MAX_OFFSET;
        if (lead_offset > 0)
          offset = lead_offset;
        else if (rng.chance(profile.near_percent))
          offset = rng.range(1, (reach < 9) ? reach : 9);
        else
          offset = rng.range(1, reach);
        offset_positions.push_back(stream.size());
        stream.push_back(8'(offset));
        stream.push_back(8'(offset >> 8));
        if (match_length - 4 >= 15)
          append_length(stream, match_length - 4 - 15);
        for (int index = 0; index < match_length; index++) begin
          plain[produced] = plain[produced - offset];
          produced++;
        end
        sequence_ends.push_back(stream.size());
        bound_cycles += (literals + 7) / 8 + (match_length + 7) / 8;
        sequences++;
      end

      // trailer
      crc = crc32c(plain);
      for (int index = 0; index < 4; index++)
        stream.push_back(8'(crc >> (8 * index)));
      bytes = new[stream.size()];
      foreach (stream[index])
        bytes[index] = stream[index];
      length = bytes.size();
      damage = DAMAGE_NONE;
      expand_extent(bytes, block, status);
      foreach (plain[index])
        if (block[index] != plain[index])
          status = STATUS_FORMAT;
      if (status != STATUS_OK)
        $fatal(1, "bench generator: stream %0d does not expand to its block", number);
    endfunction

    // A sequence between the first and the last whose layout allows the
    // damage; -1 if none
    function int pick_sequence(random_source rng, int literal_min, int match_min);
      int candidates [$];
      for (int index = 1; index < literal_counts.size() - 1; index++)
        if (literal_counts[index] >= literal_min && match_lengths[index] >= match_min)
          candidates.push_back(index);
      if (candidates.size() == 0)
        $fatal(1, "bench generator: stream %0d has no sequence for the damage", number);
      return candidates[rng.range(0, candidates.size() - 1)];
    endfunction

    // The literals of a failing sequence are zeroed, so the expected block
    // does not depend on whether they leave before the fault is found.
    function void zero_literals(int failing);
      for (int index = 0; index < literal_counts[failing]; index++)
        bytes[literal_positions[failing] + index] = 8'd0;
    endfunction

    // Keeps the first `cut` bytes of the stream and adds a trailer
    function void cut_stream(random_source rng, int cut);
      byte unsigned shortened [];
      shortened = new[cut + 4];
      for (int index = 0; index < cut; index++)
        shortened[index] = bytes[index];
      for (int index = cut; index < cut + 4; index++)
        shortened[index] = 8'(rng.next());
      bytes = shortened;
      length = bytes.size();
    endfunction

    // Breaks the stream as a damaged flash page would, and expands it again
    // to get the block and status the lane must return.
    function void apply_damage(random_source rng, damage_t kind);
      int pick;
      int failing;
      int last;
      byte unsigned stream [$];

      damage = kind;
      case (kind)
        DAMAGE_CRC: begin
          pick = rng.range(length - 4, length - 1);
          bytes[pick] = bytes[pick] ^ 8'(1 << rng.range(0, 7));
        end
        DAMAGE_OFFSET_ZERO: begin
          failing = pick_sequence(rng, 0, 4);
          zero_literals(failing);
          pick = offset_positions[failing];
          bytes[pick] = 0;
          bytes[pick + 1] = 0;
        end
        DAMAGE_OFFSET_FAR: begin
          failing = pick_sequence(rng, 0, 4);
          zero_literals(failing);
          pick = offset_positions[failing];
          bytes[pick] = 8'(rng.next());
          bytes[pick + 1] = 8'(rng.range(16, 255));
        end
        // first match reaches before the block's start
        DAMAGE_OFFSET_BEYOND: begin
          zero_literals(0);
          pick = offset_positions[0];
          bytes[pick] = 8'hFF;
          bytes[pick + 1] = 8'h0F;
        end
        DAMAGE_TRUNCATED:
          cut_stream(rng, sequence_ends[rng.range(1, sequence_ends.size() - 2)]);
        DAMAGE_CUT_LITERALS: begin
          failing = pick_sequence(rng, 2, 4);
          zero_literals(failing);
          cut_stream(rng, literal_positions[failing] + rng.range(1, literal_counts[failing] - 1));
        end
        DAMAGE_CUT_OFFSET: begin
          failing = pick_sequence(rng, 0, 4);
          zero_literals(failing);
          cut_stream(rng, offset_positions[failing] + 1);
        end
        DAMAGE_CUT_LITERAL_EXTENSION: begin
          failing = pick_sequence(rng, 15, 4);
          cut_stream(rng, token_positions[failing] + 1);
        end
        DAMAGE_CUT_MATCH_EXTENSION: begin
          failing = pick_sequence(rng, 0, 19);
          zero_literals(failing);
          cut_stream(rng, offset_positions[failing] + 2);
        end
        // the last literal run one byte longer than the block has room for
        DAMAGE_OVERRUN: begin
          last = literal_counts.size() - 1;
          for (int index = 0; index < token_positions[last]; index++)
            stream.push_back(bytes[index]);
          stream.push_back(8'((literal_counts[last] + 1 >= 15 ? 15 : literal_counts[last] + 1) << 4));
          if (literal_counts[last] + 1 >= 15)
            append_length(stream, literal_counts[last] + 1 - 15);
          for (int index = 0; index <= literal_counts[last]; index++)
            stream.push_back(8'd0);
          for (int index = 0; index < 4; index++)
            stream.push_back(8'(rng.next()));
          bytes = new[stream.size()];
          foreach (stream[index])
            bytes[index] = stream[index];
          length = bytes.size();
        end
        DAMAGE_TINY: begin
          bytes = new[rng.range(1, 3)];
          foreach (bytes[index])
            bytes[index] = 8'(rng.next());
          length = bytes.size();
        end
        default: ;
      endcase
      expand_extent(bytes, block, status);
      if (kind != DAMAGE_NONE && status == STATUS_OK)
        $fatal(1, "bench generator: damage %s left stream %0d intact", kind.name(), number);
      if (kind != DAMAGE_NONE && kind != DAMAGE_CRC && status != STATUS_FORMAT)
        $fatal(1, "bench generator: damage %s of stream %0d is no format error", kind.name(), number);
    endfunction
  endclass

  // ==========================================================================
  // Fragments
  // ==========================================================================

  class fragment_item;
    fragment_kind_t kind;
    extent_item     owner;
    bit [7:0]       tag;
    int             offset;
    byte unsigned   bytes [];
    int             gap_cycles;
    int             wait_command;
    int             beats_taken;

    // beats as a case file gives them
    bit             raw;
    bit [127:0]     raw_data [$];
    bit [15:0]      raw_keep [$];
    int             raw_gap [$];

    function new(fragment_kind_t kind, extent_item owner, bit [7:0] tag, int offset);
      this.kind = kind;
      this.owner = owner;
      this.tag = tag;
      this.offset = offset;
      this.wait_command = -1;
    endfunction

    function int beat_count();
      if (kind == FRAGMENT_CASE)
        return raw_data.size();
      return (bytes.size() + 15) / 16;
    endfunction

    function int beat_gap(int beat);
      if (kind == FRAGMENT_CASE)
        return raw_gap[beat];
      return 0;
    endfunction

    function bit [127:0] beat_data(int beat);
      bit [127:0] data;
      if (kind == FRAGMENT_CASE)
        return raw_data[beat];
      data = '0;
      for (int lane = 0; lane < 16; lane++)
        if (16 * beat + lane < bytes.size())
          data[8 * lane +: 8] = bytes[16 * beat + lane];
      return data;
    endfunction

    function bit [15:0] beat_keep(int beat);
      int count;
      if (kind == FRAGMENT_CASE)
        return raw_keep[beat];
      count = bytes.size() - 16 * beat;
      if (count >= 16)
        return 16'hFFFF;
      return 16'((32'd1 << count) - 1);
    endfunction
  endclass

  // Cuts an extent into fragments of the given size range, in a random order
  function automatic void split_extent(random_source rng, extent_item item,
                                       int size_min, int size_max,
                                       ref fragment_item fragments [$]);
    fragment_item piece;
    fragment_item ordered [$];
    int           start;
    int           size;
    int           pick;

    item.fragments_total = 0;
    start = 0;
    while (start < item.length) begin
      size = rng.range(size_min, size_max);
      if (start + size > item.length)
        size = item.length - start;
      piece = new(FRAGMENT_DATA, item, item.tag, start);
      piece.bytes = new[size];
      for (int index = 0; index < size; index++)
        piece.bytes[index] = item.bytes[start + index];
      ordered.push_back(piece);
      item.fragments_total++;
      start += size;
    end

    while (ordered.size() > 0) begin
      pick = rng.range(0, ordered.size() - 1);
      fragments.push_back(ordered[pick]);
      ordered.delete(pick);
    end
  endfunction

  // ==========================================================================
  // Expected host blocks
  // ==========================================================================

  class expected_block;
    bit [7:0]     tag;
    byte unsigned data [];
    bit [1:0]     status;
    bit           abort_allowed;
    bit           normal_allowed;
    extent_item   source;
    string        origin;

    int           beats_seen;
    bit           matches_normal;
    bit           matches_abort;
    longint       first_cycle;
    longint       last_cycle;

    function new(bit [7:0] tag, string origin);
      this.tag = tag;
      this.origin = origin;
      this.normal_allowed = 1;
      this.abort_allowed = 0;
      this.matches_normal = 1;
      this.matches_abort = 1;
    endfunction

    function bit [255:0] beat(int index);
      bit [255:0] value;
      for (int lane = 0; lane < BEAT_BYTES; lane++)
        value[8 * lane +: 8] = data[BEAT_BYTES * index + lane];
      return value;
    endfunction
  endclass

endpackage
