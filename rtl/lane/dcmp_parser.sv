// ============================================================================
// dcmp_parser.sv : sequence parser over the byte window
// ============================================================================

module dcmp_parser #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         line_valid,
  input  logic         line_first,
  input  logic         line_last,
  input  logic         line_abort,
  input  logic [7:0]   line_tag,
  input  logic [13:0]  line_length,
  input  logic [255:0] line_data,
  output logic         line_pop,
  input  logic [2:0]   queue_count,
  output logic         entry_valid,
  output logic [1:0]   entry_kind,
  output logic [3:0]   entry_count,
  output logic         entry_first,
  output logic [13:0]  entry_length,
  output logic [63:0]  entry_data,
  output logic [7:0]   entry_tag
);

  // Entry kinds and end codes
  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_MATCH   = 2'd1;
  localparam logic [1:0] KIND_END     = 2'd2;
  localparam logic [3:0] END_NORMAL   = 4'd0;
  localparam logic [3:0] END_FORMAT   = 4'd2;
  localparam logic [3:0] END_ABORT    = 4'd3;

  // Parser states
  localparam logic [3:0] ST_START       = 4'd0;
  localparam logic [3:0] ST_TOKEN       = 4'd1;
  localparam logic [3:0] ST_LITERAL     = 4'd2;
  localparam logic [3:0] ST_OFFSET      = 4'd3;
  localparam logic [3:0] ST_LITERAL_EXT = 4'd4;
  localparam logic [3:0] ST_MATCH_EXT   = 4'd5;
  localparam logic [3:0] ST_TRAILER     = 4'd6;
  localparam logic [3:0] ST_ERROR       = 4'd7;
  localparam logic [3:0] ST_DRAIN       = 4'd8;

  // Eight extension bytes of 255 add this much, and a run that is still
  // open above the limit cannot fit in the block
  localparam logic [13:0] EXT_RUN   = 14'd2040;
  localparam logic [13:0] EXT_LIMIT = 14'd6152;

  logic [3:0]  state;
  logic [12:0] position;
  logic [8:0]  lines_loaded;
  logic        last_loaded;
  logic [8:0]  lines_seen;
  logic        last_seen;
  logic [87:0] head;
  logic [3:0]  match_nibble;
  logic [13:0] literal_left;
  logic        literal_first;
  logic [13:0] accumulator;
  logic [15:0] offset_saved;
  logic [7:0]  block_tag;

  logic [3:0]  state_next;
  logic [3:0]  advance;
  logic [12:0] remaining_next;
  logic [8:0]  lines_loaded_next;
  logic        last_loaded_next;
  logic [3:0]  match_nibble_next;
  logic [13:0] literal_left_next;
  logic        literal_first_next;
  logic [13:0] accumulator_next;
  logic [15:0] offset_saved_next;
  logic [7:0]  block_tag_next;

  logic        emit;
  logic [1:0]  emit_kind;
  logic [3:0]  emit_count;
  logic        emit_first;
  logic [13:0] emit_length;
  logic [63:0] emit_data;
  logic [7:0]  emit_tag;

  logic [175:0] window_bytes;
  logic [13:0]  seen_ahead;
  logic         bytes_ready;
  logic [12:0]  remaining;
  logic         queue_space;
  logic         parse_go;
  logic         parse_state;
  logic         refill;
  logic         start_load;
  logic         drain_pop;
  logic         start_pop;
  logic         window_load;
  logic         window_half;

  logic [3:0]  token_literal;
  logic [3:0]  token_match;
  logic [13:0] token_literal_total;
  logic [13:0] literal_ext_total;
  logic [13:0] run_total;

  logic [11:0] remaining_above;
  logic [10:0] byte_full;
  logic [3:0]  ext_found;
  logic [2:0]  ext_index [4];
  logic [7:0]  ext_byte [4];
  logic [10:0] ext_value [4];
  logic [3:0]  ext_cut;

  // Byte window
  dcmp_byte_window u_window (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (window_load),
    .load_half    (window_half),
    .load_data    (line_data),
    .position     (position[5:0]),
    .window_bytes (window_bytes)
  );

  // The head bytes are registered: each cycle they are picked by the
  // advance out of 22 bytes that the window extracted at the old
  // position, so the wide extraction stays out of the parser loop. A line
  // loaded in the same cycle is seen by the head one cycle later.
  always_ff @(posedge clk) begin
    head <= 88'(window_bytes >> {advance, 3'b000});
  end

  // Window and stream bookkeeping
  assign seen_ahead  = {lines_seen, 5'd0} - {1'b0, position};
  assign bytes_ready = last_seen || (seen_ahead >= 14'd11);
  assign queue_space = ({1'b0, queue_count} + {3'd0, entry_valid}) < 4'(QUEUE_DEPTH);
  assign parse_go    = bytes_ready && queue_space;

  assign parse_state = (state == ST_TOKEN) || (state == ST_LITERAL) || (state == ST_OFFSET)
                    || (state == ST_LITERAL_EXT) || (state == ST_MATCH_EXT) || (state == ST_TRAILER);

  // The next line goes into the half whose line has been passed, so the
  // refill needs no decode of the current bytes.
  assign refill = parse_state && !last_loaded && line_valid
               && (lines_loaded <= ({1'b0, position[12:5]} + 9'd1));

  assign window_load = refill || start_load;
  assign window_half = start_load ? 1'b0 : lines_loaded[0];
  assign line_pop    = refill || start_pop || drain_pop;

  // Fields at the current byte
  assign token_literal       = head[7:4];
  assign token_match         = head[3:0];
  assign token_literal_total = {10'd0, token_literal};
  assign literal_ext_total   = 14'd15 + {3'd0, ext_value[1]};
  assign run_total           = accumulator + {3'd0, ext_value[0]};

  // Extension run decoders over up to eight head bytes, one for each place
  // that a run can start: 0 in the extension states, 1 after a literal
  // nibble of 15, 2 after an offset and 3 after a token with no literals.
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      remaining_above[i] = (remaining > 13'(i));
    end
    for (int i = 0; i < 11; i++) begin
      byte_full[i] = (head[8*i +: 8] == 8'hFF);
    end

    for (int s = 0; s < 4; s++) begin
      ext_found[s] = 1'b0;
      ext_index[s] = 3'd0;
      for (int k = 7; k >= 0; k--) begin
        if (!byte_full[s + k] && remaining_above[s + k]) begin
          ext_found[s] = 1'b1;
          ext_index[s] = 3'(k);
        end
      end
      ext_byte[s] = 8'd0;
      for (int k = 0; k < 8; k++) begin
        if (ext_index[s] == 3'(k)) begin
          ext_byte[s] = head[8*(s + k) +: 8];
        end
      end
      ext_value[s] = {ext_index[s], 8'd0} - {8'd0, ext_index[s]} + {3'd0, ext_byte[s]};
      ext_cut[s]   = !ext_found[s] && !remaining_above[s + 8];
    end
  end

  assign remaining_next = remaining - {9'd0, advance};

  // Parser state machine
  always_comb begin
    state_next         = state;
    advance            = 4'd0;
    lines_loaded_next  = lines_loaded;
    last_loaded_next   = last_loaded;
    match_nibble_next  = match_nibble;
    literal_left_next  = literal_left;
    literal_first_next = literal_first;
    accumulator_next   = accumulator;
    offset_saved_next  = offset_saved;
    block_tag_next     = block_tag;

    emit        = 1'b0;
    emit_kind   = KIND_LITERAL;
    emit_count  = 4'd8;
    emit_first  = 1'b0;
    emit_length = 14'd0;
    emit_data   = head[63:0];
    emit_tag    = block_tag;

    start_load = 1'b0;
    start_pop  = 1'b0;
    drain_pop  = 1'b0;

    if (refill) begin
      lines_loaded_next = lines_loaded + 9'd1;
      last_loaded_next  = line_last;
    end

    case (state)
      ST_START: begin
        if (line_valid && !line_first) begin
          start_pop = 1'b1;
        end
        else if (line_valid && queue_space) begin
          start_pop        = 1'b1;
          block_tag_next   = line_tag;
          last_loaded_next = line_last;
          emit_tag         = line_tag;
          if (line_abort) begin
            emit       = 1'b1;
            emit_kind  = KIND_END;
            emit_count = END_ABORT;
            state_next = line_last ? ST_START : ST_DRAIN;
          end
          else if (line_length < 14'd4) begin
            emit       = 1'b1;
            emit_kind  = KIND_END;
            emit_count = END_FORMAT;
            state_next = line_last ? ST_START : ST_DRAIN;
          end
          else begin
            start_load        = 1'b1;
            lines_loaded_next = 9'd1;
            state_next        = ST_TOKEN;
          end
        end
      end

      ST_TOKEN: begin
        if (parse_go) begin
          match_nibble_next = token_match;
          if (remaining == 13'd0) begin
            state_next = ST_ERROR;
          end
          else if (token_literal == 4'd0) begin
            if (remaining == 13'd1) begin
              emit       = 1'b1;
              emit_kind  = KIND_END;
              emit_count = END_NORMAL;
              emit_data  = {32'd0, head[8 +: 32]};
              state_next = last_loaded ? ST_START : ST_DRAIN;
            end
            else if (remaining < 13'd3) begin
              state_next = ST_ERROR;
            end
            else if (token_match != 4'd15) begin
              emit        = 1'b1;
              emit_kind   = KIND_MATCH;
              emit_length = {10'd0, token_match} + 14'd4;
              emit_data   = {48'd0, head[8 +: 16]};
              advance     = 4'd3;
            end
            else if (remaining < 13'd4) begin
              state_next = ST_ERROR;
            end
            else if (ext_found[3]) begin
              emit        = 1'b1;
              emit_kind   = KIND_MATCH;
              emit_length = 14'd19 + {3'd0, ext_value[3]};
              emit_data   = {48'd0, head[8 +: 16]};
              advance     = 4'd4 + {1'b0, ext_index[3]};
            end
            else if (ext_cut[3]) begin
              state_next = ST_ERROR;
            end
            else begin
              accumulator_next  = 14'd19 + EXT_RUN;
              offset_saved_next = head[8 +: 16];
              advance           = 4'd11;
              state_next        = ST_MATCH_EXT;
            end
          end
          else if (token_literal != 4'd15) begin
            if ({1'b0, remaining} < (token_literal_total + 14'd1)) begin
              state_next = ST_ERROR;
            end
            else if (token_literal > 4'd8) begin
              emit               = 1'b1;
              emit_first         = 1'b1;
              emit_length        = token_literal_total;
              emit_data          = head[8 +: 64];
              advance            = 4'd9;
              literal_left_next  = token_literal_total - 14'd8;
              literal_first_next = 1'b0;
              state_next         = ST_LITERAL;
            end
            else begin
              emit        = 1'b1;
              emit_count  = token_literal;
              emit_first  = 1'b1;
              emit_length = token_literal_total;
              emit_data   = head[8 +: 64];
              advance     = 4'd1 + token_literal;
              if (remaining == (13'd1 + {9'd0, token_literal})) begin
                state_next = ST_TRAILER;
              end
              else begin
                state_next = ST_OFFSET;
              end
            end
          end
          else begin
            if (remaining < 13'd2) begin
              state_next = ST_ERROR;
            end
            else if (ext_found[1] && (ext_index[1] == 3'd0)) begin
              if ({1'b0, remaining} < (literal_ext_total + 14'd2)) begin
                state_next = ST_ERROR;
              end
              else begin
                emit               = 1'b1;
                emit_first         = 1'b1;
                emit_length        = literal_ext_total;
                emit_data          = head[16 +: 64];
                advance            = 4'd10;
                literal_left_next  = {6'd0, head[15:8]} + 14'd7;
                literal_first_next = 1'b0;
                state_next         = ST_LITERAL;
              end
            end
            else if (ext_found[1]) begin
              advance            = 4'd2 + {1'b0, ext_index[1]};
              literal_left_next  = literal_ext_total;
              literal_first_next = 1'b1;
              state_next         = ST_LITERAL;
            end
            else if (ext_cut[1]) begin
              state_next = ST_ERROR;
            end
            else begin
              accumulator_next = 14'd15 + EXT_RUN;
              advance          = 4'd9;
              state_next       = ST_LITERAL_EXT;
            end
          end
        end
      end

      ST_LITERAL: begin
        if (parse_go) begin
          if ({1'b0, remaining} < literal_left) begin
            state_next = ST_ERROR;
          end
          else if (literal_left > 14'd8) begin
            emit               = 1'b1;
            emit_first         = literal_first;
            emit_length        = literal_left;
            advance            = 4'd8;
            literal_left_next  = literal_left - 14'd8;
            literal_first_next = 1'b0;
          end
          else begin
            emit        = 1'b1;
            emit_count  = literal_left[3:0];
            emit_first  = literal_first;
            emit_length = literal_left;
            advance     = literal_left[3:0];
            if ({1'b0, remaining} == literal_left) begin
              state_next = ST_TRAILER;
            end
            else begin
              state_next = ST_OFFSET;
            end
          end
        end
      end

      ST_OFFSET: begin
        if (parse_go) begin
          if (remaining < 13'd2) begin
            state_next = ST_ERROR;
          end
          else if (match_nibble != 4'd15) begin
            emit        = 1'b1;
            emit_kind   = KIND_MATCH;
            emit_length = {10'd0, match_nibble} + 14'd4;
            emit_data   = {48'd0, head[0 +: 16]};
            advance     = 4'd2;
            state_next  = ST_TOKEN;
          end
          else if (remaining < 13'd3) begin
            state_next = ST_ERROR;
          end
          else if (ext_found[2]) begin
            emit        = 1'b1;
            emit_kind   = KIND_MATCH;
            emit_length = 14'd19 + {3'd0, ext_value[2]};
            emit_data   = {48'd0, head[0 +: 16]};
            advance     = 4'd3 + {1'b0, ext_index[2]};
            state_next  = ST_TOKEN;
          end
          else if (ext_cut[2]) begin
            state_next = ST_ERROR;
          end
          else begin
            accumulator_next  = 14'd19 + EXT_RUN;
            offset_saved_next = head[0 +: 16];
            advance           = 4'd10;
            state_next        = ST_MATCH_EXT;
          end
        end
      end

      ST_LITERAL_EXT: begin
        if (parse_go) begin
          if (ext_found[0]) begin
            advance            = 4'd1 + {1'b0, ext_index[0]};
            literal_left_next  = run_total;
            literal_first_next = 1'b1;
            state_next         = ST_LITERAL;
          end
          else if (ext_cut[0] || (accumulator > EXT_LIMIT)) begin
            state_next = ST_ERROR;
          end
          else begin
            accumulator_next = accumulator + EXT_RUN;
            advance          = 4'd8;
          end
        end
      end

      ST_MATCH_EXT: begin
        if (parse_go) begin
          if (ext_found[0]) begin
            emit        = 1'b1;
            emit_kind   = KIND_MATCH;
            emit_length = run_total;
            emit_data   = {48'd0, offset_saved};
            advance     = 4'd1 + {1'b0, ext_index[0]};
            state_next  = ST_TOKEN;
          end
          else if (ext_cut[0] || (accumulator > EXT_LIMIT)) begin
            state_next = ST_ERROR;
          end
          else begin
            accumulator_next = accumulator + EXT_RUN;
            advance          = 4'd8;
          end
        end
      end

      ST_TRAILER: begin
        if (parse_go) begin
          emit       = 1'b1;
          emit_kind  = KIND_END;
          emit_count = END_NORMAL;
          emit_data  = {32'd0, head[0 +: 32]};
          state_next = last_loaded ? ST_START : ST_DRAIN;
        end
      end

      ST_ERROR: begin
        if (queue_space) begin
          emit       = 1'b1;
          emit_kind  = KIND_END;
          emit_count = END_FORMAT;
          state_next = ST_DRAIN;
        end
      end

      default: begin
        if (last_loaded) begin
          state_next = ST_START;
        end
        else if (line_valid) begin
          drain_pop        = 1'b1;
          last_loaded_next = line_last;
          if (line_last) begin
            state_next = ST_START;
          end
        end
      end
    endcase
  end

  // Parser registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= ST_START;
      position     <= 13'd0;
      remaining    <= 13'd0;
      lines_loaded <= 9'd0;
      last_loaded  <= 1'b0;
      lines_seen   <= 9'd0;
      last_seen    <= 1'b0;
      entry_valid  <= 1'b0;
    end
    else begin
      state        <= state_next;
      lines_loaded <= lines_loaded_next;
      last_loaded  <= last_loaded_next;
      entry_valid  <= emit;
      if (start_load) begin
        position  <= 13'd0;
        remaining <= 13'(line_length - 14'd4);
      end
      else begin
        position  <= position + {9'd0, advance};
        remaining <= remaining_next;
      end
      if (state == ST_START) begin
        lines_seen <= 9'd0;
        last_seen  <= 1'b0;
      end
      else begin
        lines_seen <= lines_loaded;
        last_seen  <= last_loaded;
      end
    end
  end

  always_ff @(posedge clk) begin
    match_nibble  <= match_nibble_next;
    literal_left  <= literal_left_next;
    literal_first <= literal_first_next;
    accumulator   <= accumulator_next;
    offset_saved  <= offset_saved_next;
    block_tag     <= block_tag_next;
    entry_kind    <= emit_kind;
    entry_count   <= emit_count;
    entry_first   <= emit_first;
    entry_length  <= emit_length;
    entry_data    <= emit_data;
    entry_tag     <= emit_tag;
  end

endmodule
