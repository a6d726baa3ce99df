// ============================================================================
// dcmp_tracker.sv : fragment tags, per-slot byte counts and completion
// ============================================================================

module dcmp_tracker (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           ing_valid,
  output logic           ing_ready,
  input  logic [127:0]   ing_data,
  input  logic [15:0]    ing_keep,
  input  logic           ing_last,
  input  logic [7:0]     ing_tag,
  input  logic [12:0]    ing_offset,
  input  logic           flash_abort,

  input  logic [7:0]     slot_alloc,
  input  logic [63:0]    slot_tag,
  input  logic [111:0]   slot_length,
  input  logic [7:0]     pending,
  output logic [7:0]     slot_complete,
  output logic [7:0]     slot_aborted,

  output logic           beat_valid,
  input  logic           beat_take,
  output logic           beat_first,
  output logic           beat_last,
  output logic [2:0]     beat_slot,
  output logic [7:0]     beat_line,
  output logic           beat_upper,
  output logic [127:0]   beat_data,
  output logic [47:0]    beat_mask,

  output logic           evt_drop_unknown,
  output logic           evt_drop_excess
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic           running;

  logic           in_valid;
  logic [127:0]   in_data;
  logic [15:0]    in_keep;
  logic           in_last;
  logic [7:0]     in_tag;
  logic [12:0]    in_offset;
  logic           in_clk;

  logic           in_fragment;
  logic [7:0]     fragment_slot;
  logic [13:0]    fragment_pos;

  logic           in_first;
  logic [7:0]     tag_hit;
  logic [7:0]     in_slot;
  logic [13:0]    in_pos;
  logic [4:0]     in_count;
  logic [13:0]    in_length;
  logic [14:0]    in_end;
  logic           in_over;
  logic [13:0]    in_room;
  logic [3:0]     in_source;
  logic [127:0]   in_rotated;
  logic [47:0]    in_mask;

  logic           look_valid;
  logic           look_first;
  logic           look_last;
  logic [7:0]     look_slot;
  logic [7:0]     look_line;
  logic           look_upper;
  logic [4:0]     look_count;
  logic           look_over;
  logic [13:0]    look_room;
  logic [127:0]   look_data;
  logic [47:0]    look_mask;
  logic           look_clk;

  logic           fragment_drop;
  logic           look_open;
  logic [13:0]    look_counted;
  logic [13:0]    look_sum;
  logic           look_overflow;
  logic           look_fills;
  logic           look_drop;
  logic           look_excess;
  logic           look_accept;
  logic [2:0]     look_index;
  logic           beat_clk;

  logic           beat_free;
  logic           look_free;
  logic           look_move;
  logic           in_free;
  logic           in_move;
  logic           in_load;
  logic           beat_load;

  logic [7:0]     slot_open;
  logic [7:0]     slot_closed;
  logic [13:0]    slot_count [8];

  // ==========================================================================
  // Stage handshakes
  // ==========================================================================

  // A stall starts only at the line writer, so ready ripples back through
  // the three stages from registered state. Beats not yet counted are
  // discarded on flash_abort, because their extents abort in that cycle.
  assign beat_free = !beat_valid || beat_take;
  assign look_free = !look_valid || beat_free;
  assign look_move = look_valid && beat_free && !flash_abort;
  assign in_free   = !in_valid || look_free;
  assign in_move   = in_valid && look_free && !flash_abort;
  assign ing_ready = running && in_free && !flash_abort;
  assign in_load   = ing_valid && ing_ready;
  assign beat_load = look_move && look_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      in_valid   <= 1'b0;
      look_valid <= 1'b0;
      beat_valid <= 1'b0;
    end
    else begin
      running <= 1'b1;

      if (flash_abort)
        in_valid <= 1'b0;
      else if (in_load)
        in_valid <= 1'b1;
      else if (in_move)
        in_valid <= 1'b0;

      if (flash_abort)
        look_valid <= 1'b0;
      else if (in_move)
        look_valid <= 1'b1;
      else if (look_move)
        look_valid <= 1'b0;

      if (beat_load)
        beat_valid <= 1'b1;
      else if (beat_take)
        beat_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  dcmp_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (in_load),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data   <= ing_data;
    in_keep   <= ing_keep;
    in_last   <= ing_last;
    in_tag    <= ing_tag;
    in_offset <= ing_offset;
  end

  // ==========================================================================
  // Tag lookup and beat position
  // ==========================================================================

  assign slot_open = slot_alloc & ~slot_closed;
  assign in_first  = !in_fragment;

  always_comb begin
    for (int s = 0; s < 8; s++)
      tag_hit[s] = slot_open[s] && (slot_tag[8*s +: 8] == in_tag);
  end

  assign in_slot = in_first ? tag_hit : fragment_slot;
  assign in_pos  = in_first ? {1'b0, in_offset} : fragment_pos + 14'd16;

  always_comb begin
    in_count = '0;
    for (int i = 0; i < 16; i++)
      in_count = in_count + {4'd0, in_keep[i]};
  end

  always_comb begin
    in_length = '0;
    for (int s = 0; s < 8; s++) begin
      if (in_slot[s])
        in_length = in_length | slot_length[14*s +: 14];
    end
  end

  // Excess by position: a byte at or past the length. in_room is the count
  // that this beat may find and still fit; it wraps only when in_over is set.
  assign in_end  = {1'b0, in_pos} + {10'd0, in_count};
  assign in_over = in_end > {1'b0, in_length};
  assign in_room = in_length - {9'd0, in_count};

  // Line byte j takes beat byte (j - offset) mod 16, so one rotation by the
  // fragment's offset serves both lines that a beat may touch.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      in_source = 4'(j) - in_pos[3:0];
      in_rotated[8*j +: 8] = in_data[8*in_source +: 8];
    end
  end
  assign in_mask    = {32'd0, in_keep} << in_pos[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_fragment <= 1'b0;
    else if (flash_abort)
      in_fragment <= 1'b0;
    else if (in_move)
      in_fragment <= !in_last;
  end

  always_ff @(posedge clk) begin
    if (in_move) begin
      fragment_slot <= in_slot;
      fragment_pos  <= in_pos;
    end
  end

  dcmp_clock_gate u_look_gate (
    .clk         (clk),
    .enable      (in_move),
    .test_enable (scan_en),
    .gated_clk   (look_clk)
  );

  always_ff @(posedge look_clk) begin
    look_first <= in_first;
    look_last  <= in_last;
    look_slot  <= in_slot;
    look_line  <= in_pos[12:5];
    look_upper <= in_pos[4];
    look_count <= in_count;
    look_over  <= in_over;
    look_room  <= in_room;
    look_data  <= in_rotated;
    look_mask  <= in_mask;
  end

  // ==========================================================================
  // Count stage
  // ==========================================================================

  // The counts are written at the end of this stage and read back by the
  // next beat directly, so a beat of the same extent can follow every cycle.
  assign look_open = |(look_slot & slot_open);

  always_comb begin
    look_counted = '0;
    for (int s = 0; s < 8; s++) begin
      if (look_slot[s])
        look_counted = look_counted | slot_count[s];
    end
  end

  assign look_sum      = look_counted + {9'd0, look_count};
  assign look_overflow = look_counted > look_room;
  assign look_fills    = look_counted == look_room;

  // A first beat whose slot closed since the lookup is dropped as unknown.
  // A later beat whose slot closed is dropped without an event.
  assign look_drop   = look_first ? !look_open : (fragment_drop || !look_open);
  assign look_excess = !look_drop && (look_over || look_overflow);
  assign look_accept = !look_drop && !look_excess;

  always_comb begin
    look_index = '0;
    for (int s = 0; s < 8; s++) begin
      if (look_slot[s])
        look_index = look_index | 3'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fragment_drop    <= 1'b0;
      evt_drop_unknown <= 1'b0;
      evt_drop_excess  <= 1'b0;
    end
    else begin
      if (look_move)
        fragment_drop <= !look_last && (look_drop || look_excess);
      evt_drop_unknown <= look_move && look_first && !look_open;
      evt_drop_excess  <= look_move && look_excess;
    end
  end

  // ==========================================================================
  // Slot state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_closed   <= '0;
      slot_aborted  <= '0;
      slot_complete <= '0;
    end
    else begin
      for (int s = 0; s < 8; s++) begin
        if (!slot_alloc[s]) begin
          slot_closed[s]  <= 1'b0;
          slot_aborted[s] <= 1'b0;
        end
        else if (flash_abort && slot_open[s]) begin
          slot_closed[s]  <= 1'b1;
          slot_aborted[s] <= 1'b1;
        end
        else if (look_move && look_slot[s] && look_excess) begin
          slot_closed[s]  <= 1'b1;
          slot_aborted[s] <= 1'b1;
        end
        else if (look_move && look_slot[s] && look_accept && look_last && look_fills) begin
          slot_closed[s] <= 1'b1;
        end
      end

      // Complete once no write of the slot is left between here and the bank
      slot_complete <= slot_alloc & slot_closed & ~pending;
    end
  end

  // A free slot holds a zero count, so allocation, which follows the
  // command port closely, has nothing to clear
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (!slot_alloc[s])
        slot_count[s] <= '0;
      else if (beat_load && look_slot[s])
        slot_count[s] <= look_sum;
    end
  end

  // ==========================================================================
  // Beat register towards the line writer
  // ==========================================================================

  // The payload loads on every move, dropped beats too, to keep the accept
  // decision off the clock gate's enable; beat_valid marks a real beat.
  dcmp_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (look_move),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first <= look_first;
    beat_last  <= look_last;
    beat_slot  <= look_index;
    beat_line  <= look_line;
    beat_upper <= look_upper;
    beat_data  <= look_data;
    beat_mask  <= look_mask;
  end

endmodule
