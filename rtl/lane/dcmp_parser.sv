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

  // An extension run of eight bytes of 255 adds this much
  localparam logic [13:0] EXT_RUN      = 14'd2040;
  localparam logic [13:0] EXT_RUN_MAX  = 14'd6152;

  logic [3:0]  state;
  logic [12:0] position;
  logic [12:0] stream_end;
  logic [8:0]  lines_loaded;
  logic        last_loaded;
  logic [3:0]  match_nibble;
  logic [13:0] literal_left;
  logic        literal_first;
  logic [13:0] accumulator;
  logic [15:0] offset_saved;
  logic [7:0]  block_tag;

  logic [3:0]  state_next;
  logic [12:0] position_next;
  logic [12:0] stream_end_next;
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

  logic [87:0] window_bytes;
  logic [13:0] available;
  logic        bytes_ready;
  logic [12:0] remaining;
  logic        queue_space;
  logic        parse_go;
  logic        parse_state;
  logic        refill;
  logic        start_load;
  logic        drain_pop;
  logic        start_pop;
  logic        window_load;
  logic        window_half;

  logic [3:0]  token_literal;
  logic [3:0]  token_match;
  logic [13:0] token_literal_total;
  logic [15:0] offset_token;
  logic [15:0] offset_plain;
  logic [63:0] literal_token;
  logic [63:0] literal_extended;
  logic [63:0] literal_plain;

  logic [1:0]  ext_start;
  logic [63:0] ext_window;
  logic [12:0] ext_limit;
  logic        ext_found;
  logic [2:0]  ext_index;
  logic [7:0]  ext_last_byte;
  logic [10:0] ext_value;
  logic        ext_cut;
  logic [13:0] literal_ext_total;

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

  // Window and stream bookkeeping
  assign available   = {lines_loaded, 5'd0} - {1'b0, position};
  assign bytes_ready = last_loaded || (available >= 14'd11);
  assign remaining   = stream_end - position;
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
  assign token_literal       = window_bytes[7:4];
  assign token_match         = window_bytes[3:0];
  assign token_literal_total = {10'd0, token_literal};
  assign offset_token        = window_bytes[8 +: 16];
  assign offset_plain        = window_bytes[0 +: 16];
  assign literal_token       = window_bytes[8 +: 64];
  assign literal_extended    = window_bytes[16 +: 64];
  assign literal_plain       = window_bytes[0 +: 64];

  // Extension run decoder
  always_comb begin
    if (state == ST_TOKEN) begin
      ext_start = (token_literal == 4'd0) ? 2'd3 : 2'd1;
    end
    else if (state == ST_OFFSET) begin
      ext_start = 2'd2;
    end
    else begin
      ext_start = 2'd0;
    end

    ext_window = 64'(window_bytes >> {ext_start, 3'b000});
    ext_limit  = remaining - {11'd0, ext_start};

    ext_found = 1'b0;
    ext_index = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if ((ext_window[8*k +: 8] != 8'hFF) && (ext_limit > 13'(k))) begin
        ext_found = 1'b1;
        ext_index = 3'(k);
      end
    end

    ext_last_byte     = ext_window[{ext_index, 3'b000} +: 8];
    ext_value         = {ext_index, 8'd0} - {8'd0, ext_index} + {3'd0, ext_last_byte};
    ext_cut           = !ext_found && (ext_limit <= 13'd8);
    literal_ext_total = 14'd15 + {3'd0, ext_value};
  end

  // Parser state machine
  always_comb begin
    state_next         = state;
    position_next      = position;
    stream_end_next    = stream_end;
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
    emit_data   = literal_plain;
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
            emit_data  = 64'd0;
            state_next = line_last ? ST_START : ST_DRAIN;
          end
          else if (line_length < 14'd4) begin
            emit       = 1'b1;
            emit_kind  = KIND_END;
            emit_count = END_FORMAT;
            emit_data  = 64'd0;
            state_next = line_last ? ST_START : ST_DRAIN;
          end
          else begin
            start_load        = 1'b1;
            position_next     = 13'd0;
            stream_end_next   = 13'(line_length - 14'd4);
            lines_loaded_next = 9'd1;
            state_next        = ST_TOKEN;
          end
        end
      end

      ST_TOKEN: begin
        if (parse_go) begin
          if (remaining == 13'd0) begin
            state_next = ST_ERROR;
          end
          else if (token_literal == 4'd0) begin
            if (remaining == 13'd1) begin
              emit       = 1'b1;
              emit_kind  = KIND_END;
              emit_count = END_NORMAL;
              emit_data  = {32'd0, window_bytes[8 +: 32]};
              state_next = ST_DRAIN;
            end
            else if (remaining < 13'd3) begin
              state_next = ST_ERROR;
            end
            else if (token_match != 4'd15) begin
              emit          = 1'b1;
              emit_kind     = KIND_MATCH;
              emit_length   = {10'd0, token_match} + 14'd4;
              emit_data     = {48'd0, offset_token};
              position_next = position + 13'd3;
            end
            else if (remaining < 13'd4) begin
              state_next = ST_ERROR;
            end
            else if (ext_found) begin
              emit          = 1'b1;
              emit_kind     = KIND_MATCH;
              emit_length   = 14'd19 + {3'd0, ext_value};
              emit_data     = {48'd0, offset_token};
              position_next = position + 13'd4 + {10'd0, ext_index};
            end
            else if (ext_cut) begin
              state_next = ST_ERROR;
            end
            else begin
              accumulator_next  = 14'd19 + EXT_RUN;
              offset_saved_next = offset_token;
              position_next     = position + 13'd11;
              state_next        = ST_MATCH_EXT;
            end
          end
          else if (token_literal != 4'd15) begin
            match_nibble_next = token_match;
            if ({1'b0, remaining} < (token_literal_total + 14'd1)) begin
              state_next = ST_ERROR;
            end
            else if (token_literal > 4'd8) begin
              emit               = 1'b1;
              emit_first         = 1'b1;
              emit_length        = token_literal_total;
              emit_data          = literal_token;
              position_next      = position + 13'd9;
              literal_left_next  = token_literal_total - 14'd8;
              literal_first_next = 1'b0;
              state_next         = ST_LITERAL;
            end
            else begin
              emit          = 1'b1;
              emit_count    = token_literal;
              emit_first    = 1'b1;
              emit_length   = token_literal_total;
              emit_data     = literal_token;
              position_next = position + 13'd1 + {9'd0, token_literal};
              if (remaining == (13'd1 + {9'd0, token_literal})) begin
                state_next = ST_TRAILER;
              end
              else begin
                state_next = ST_OFFSET;
              end
            end
          end
          else begin
            match_nibble_next = token_match;
            if (remaining < 13'd2) begin
              state_next = ST_ERROR;
            end
            else if (ext_found && (ext_index == 3'd0)) begin
              if ({1'b0, remaining} < (literal_ext_total + 14'd2)) begin
                state_next = ST_ERROR;
              end
              else begin
                emit               = 1'b1;
                emit_first         = 1'b1;
                emit_length        = literal_ext_total;
                emit_data          = literal_extended;
                position_next      = position + 13'd10;
                literal_left_next  = literal_ext_total - 14'd8;
                literal_first_next = 1'b0;
                state_next         = ST_LITERAL;
              end
            end
            else if (ext_found) begin
              position_next      = position + 13'd2 + {10'd0, ext_index};
              literal_left_next  = literal_ext_total;
              literal_first_next = 1'b1;
              state_next         = ST_LITERAL;
            end
            else if (ext_cut) begin
              state_next = ST_ERROR;
            end
            else begin
              accumulator_next = 14'd15 + EXT_RUN;
              position_next    = position + 13'd9;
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
            position_next      = position + 13'd8;
            literal_left_next  = literal_left - 14'd8;
            literal_first_next = 1'b0;
          end
          else begin
            emit          = 1'b1;
            emit_count    = literal_left[3:0];
            emit_first    = literal_first;
            emit_length   = literal_left;
            position_next = position + literal_left[12:0];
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
            emit          = 1'b1;
            emit_kind     = KIND_MATCH;
            emit_length   = {10'd0, match_nibble} + 14'd4;
            emit_data     = {48'd0, offset_plain};
            position_next = position + 13'd2;
            state_next    = ST_TOKEN;
          end
          else if (remaining < 13'd3) begin
            state_next = ST_ERROR;
          end
          else if (ext_found) begin
            emit          = 1'b1;
            emit_kind     = KIND_MATCH;
            emit_length   = 14'd19 + {3'd0, ext_value};
            emit_data     = {48'd0, offset_plain};
            position_next = position + 13'd3 + {10'd0, ext_index};
            state_next    = ST_TOKEN;
          end
          else if (ext_cut) begin
            state_next = ST_ERROR;
          end
          else begin
            accumulator_next  = 14'd19 + EXT_RUN;
            offset_saved_next = offset_plain;
            position_next     = position + 13'd10;
            state_next        = ST_MATCH_EXT;
          end
        end
      end

      ST_LITERAL_EXT: begin
        if (parse_go) begin
          if (ext_found) begin
            position_next      = position + 13'd1 + {10'd0, ext_index};
            literal_left_next  = accumulator + {3'd0, ext_value};
            literal_first_next = 1'b1;
            state_next         = ST_LITERAL;
          end
          else if (ext_cut || (accumulator > EXT_RUN_MAX)) begin
            state_next = ST_ERROR;
          end
          else begin
            accumulator_next = accumulator + EXT_RUN;
            position_next    = position + 13'd8;
          end
        end
      end

      ST_MATCH_EXT: begin
        if (parse_go) begin
          if (ext_found) begin
            emit          = 1'b1;
            emit_kind     = KIND_MATCH;
            emit_length   = accumulator + {3'd0, ext_value};
            emit_data     = {48'd0, offset_saved};
            position_next = position + 13'd1 + {10'd0, ext_index};
            state_next    = ST_TOKEN;
          end
          else if (ext_cut || (accumulator > EXT_RUN_MAX)) begin
            state_next = ST_ERROR;
          end
          else begin
            accumulator_next = accumulator + EXT_RUN;
            position_next    = position + 13'd8;
          end
        end
      end

      ST_TRAILER: begin
        if (parse_go) begin
          emit       = 1'b1;
          emit_kind  = KIND_END;
          emit_count = END_NORMAL;
          emit_data  = {32'd0, window_bytes[0 +: 32]};
          state_next = ST_DRAIN;
        end
      end

      ST_ERROR: begin
        if (queue_space) begin
          emit       = 1'b1;
          emit_kind  = KIND_END;
          emit_count = END_FORMAT;
          emit_data  = 64'd0;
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
      lines_loaded <= 9'd0;
      last_loaded  <= 1'b0;
      entry_valid  <= 1'b0;
    end
    else begin
      state        <= state_next;
      lines_loaded <= lines_loaded_next;
      last_loaded  <= last_loaded_next;
      entry_valid  <= emit;
    end
  end

  always_ff @(posedge clk) begin
    position      <= position_next;
    stream_end    <= stream_end_next;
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
