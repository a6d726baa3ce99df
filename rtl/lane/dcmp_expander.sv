// ============================================================================
// dcmp_expander.sv : entries to copy commands, checks and block result
// ============================================================================

module dcmp_expander (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        head_valid,
  input  logic [1:0]  head_kind,
  input  logic [3:0]  head_count,
  input  logic        head_first,
  input  logic [13:0] head_length,
  input  logic [63:0] head_data,
  input  logic [7:0]  head_tag,
  output logic        head_pop,
  output logic        command_valid,
  output logic [1:0]  command_kind,
  output logic [12:0] command_position,
  output logic [3:0]  command_count,
  output logic [63:0] command_literals,
  output logic [2:0]  command_repeat,
  output logic [4:0]  command_source,
  output logic        command_near,
  output logic        command_far,
  output logic [2:0]  command_split,
  output logic [7:0]  command_tag,
  output logic [3:0]  read_enable,
  output logic [27:0] read_address,
  output logic        result_valid,
  output logic [1:0]  result_kind,
  output logic [31:0] result_trailer,
  input  logic        result_taken
);

  // Entry kinds and copy kinds
  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_MATCH   = 2'd1;
  localparam logic [1:0] COPY_LITERAL = 2'd0;
  localparam logic [1:0] COPY_MATCH   = 2'd1;
  localparam logic [1:0] COPY_ZERO    = 2'd2;
  localparam logic [1:0] STATUS_OK     = 2'd0;
  localparam logic [1:0] STATUS_FORMAT = 2'd2;
  localparam logic [13:0] BLOCK_BYTES = 14'd8192;

  logic        filling;
  logic [13:0] position;
  logic        match_active;
  logic [13:0] match_left;
  logic [1:0]  fill_kind;
  logic        end_seen;
  logic [7:0]  block_tag;

  logic        filling_next;
  logic [13:0] position_next;
  logic        match_active_next;
  logic [13:0] match_left_next;
  logic [1:0]  fill_kind_next;
  logic        end_seen_next;
  logic [7:0]  block_tag_next;

  logic        block_done;
  logic [15:0] head_offset;
  logic [11:0] offset;
  logic        offset_bad;
  logic        length_bad;
  logic [13:0] match_total;
  logic [3:0]  match_step;
  logic [13:0] fill_left;
  logic [3:0]  fill_step;
  logic [11:0] source;
  logic [8:0]  source_word;
  logic [8:0]  next_word;
  logic        span;
  logic        need_first;
  logic        need_second;

  logic        issue;
  logic [1:0]  issue_kind;
  logic [3:0]  issue_count;
  logic [7:0]  issue_tag;
  logic [3:0]  issue_read_enable;
  logic [27:0] issue_read_address;
  logic        set_result;
  logic [1:0]  set_kind;
  logic [31:0] set_trailer;

  // Entry checks
  assign block_done  = (position == BLOCK_BYTES);
  assign head_offset = head_data[15:0];
  assign offset      = head_offset[11:0];
  assign offset_bad  = (head_offset == 16'd0) || (head_offset > 16'd4095)
                    || (head_offset > {2'd0, position});
  assign length_bad  = ({1'b0, position} + {1'b0, head_length}) > {1'b0, BLOCK_BYTES};
  assign match_total = match_active ? match_left : head_length;
  assign match_step  = (match_total > 14'd8) ? 4'd8 : match_total[3:0];
  assign fill_left   = BLOCK_BYTES - position;
  assign fill_step   = (fill_left > 14'd8) ? 4'd8 : fill_left[3:0];

  // History words of a match. A word is read only when one of its bytes is
  // older than the 32 that the bypass holds.
  assign source      = position[11:0] - offset;
  assign source_word = source[11:3];
  assign next_word   = source_word + 9'd1;
  assign span        = ({1'b0, source[2:0]} + match_step) > 4'd8;
  assign need_first  = (offset > 12'd32);
  assign need_second = need_first && span
                    && ({8'd0, 4'd8 - {1'b0, source[2:0]}} < (offset - 12'd32));

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      issue_read_enable[k] = (need_first && (source_word[1:0] == 2'(k)))
                          || (need_second && (next_word[1:0] == 2'(k)));
      if (source_word[1:0] == 2'(k)) begin
        issue_read_address[7*k +: 7] = source_word[8:2];
      end
      else begin
        issue_read_address[7*k +: 7] = next_word[8:2];
      end
    end
  end

  // Command selection
  always_comb begin
    filling_next      = filling;
    position_next     = position;
    match_active_next = match_active;
    match_left_next   = match_left;
    fill_kind_next    = fill_kind;
    end_seen_next     = end_seen;
    block_tag_next    = block_tag;

    issue       = 1'b0;
    issue_kind  = COPY_ZERO;
    issue_count = fill_step;
    issue_tag   = block_tag;
    head_pop    = 1'b0;
    set_result  = 1'b0;
    set_kind    = fill_kind;
    set_trailer = head_data[31:0];

    if (!filling) begin
      if (head_valid) begin
        block_tag_next = head_tag;
      end

      // Once 8,192 bytes are out only the end entry may follow, and no
      // command is issued, so this runs during a stall as well.
      if (block_done) begin
        if (head_valid) begin
          head_pop = 1'b1;
          if ((head_kind == KIND_LITERAL) || (head_kind == KIND_MATCH)) begin
            filling_next   = 1'b1;
            fill_kind_next = STATUS_FORMAT;
            end_seen_next  = 1'b0;
          end
          else begin
            set_result    = 1'b1;
            set_kind      = head_count[1:0];
            position_next = 14'd0;
          end
        end
      end
      else if (head_valid && !stall) begin
        case (head_kind)
          KIND_LITERAL: begin
            if (head_first && length_bad) begin
              filling_next   = 1'b1;
              fill_kind_next = STATUS_FORMAT;
              end_seen_next  = 1'b0;
            end
            else begin
              issue         = 1'b1;
              issue_kind    = COPY_LITERAL;
              issue_count   = head_count;
              issue_tag     = head_tag;
              head_pop      = 1'b1;
              position_next = position + {10'd0, head_count};
            end
          end

          KIND_MATCH: begin
            if (!match_active && (offset_bad || length_bad)) begin
              filling_next   = 1'b1;
              fill_kind_next = STATUS_FORMAT;
              end_seen_next  = 1'b0;
            end
            else begin
              issue             = 1'b1;
              issue_kind        = COPY_MATCH;
              issue_count       = match_step;
              issue_tag         = head_tag;
              position_next     = position + {10'd0, match_step};
              match_left_next   = match_total - {10'd0, match_step};
              match_active_next = (match_total > 14'd8);
              head_pop          = (match_total <= 14'd8);
            end
          end

          default: begin
            head_pop       = 1'b1;
            filling_next   = 1'b1;
            end_seen_next  = 1'b1;
            if (head_count[1:0] == STATUS_OK) begin
              fill_kind_next = STATUS_FORMAT;
            end
            else begin
              fill_kind_next = head_count[1:0];
            end
          end
        endcase
      end
    end
    else begin
      // Zero fill, dropping the rest of the block's entries
      if (!stall && !block_done) begin
        issue         = 1'b1;
        position_next = position + {10'd0, fill_step};
      end
      if (!end_seen && head_valid) begin
        head_pop = 1'b1;
        if ((head_kind != KIND_LITERAL) && (head_kind != KIND_MATCH)) begin
          end_seen_next = 1'b1;
        end
      end
      if (block_done && end_seen) begin
        set_result        = 1'b1;
        set_trailer       = 32'd0;
        position_next     = 14'd0;
        filling_next      = 1'b0;
        match_active_next = 1'b0;
      end
    end
  end

  // Expander state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filling      <= 1'b0;
      position     <= 14'd0;
      match_active <= 1'b0;
      end_seen     <= 1'b0;
    end
    else begin
      filling      <= filling_next;
      position     <= position_next;
      match_active <= match_active_next;
      end_seen     <= end_seen_next;
    end
  end

  always_ff @(posedge clk) begin
    match_left <= match_left_next;
    fill_kind  <= fill_kind_next;
    block_tag  <= block_tag_next;
  end

  // Copy command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      read_enable   <= 4'd0;
    end
    else if (!stall) begin
      command_valid <= issue;
      read_enable   <= (issue && (issue_kind == COPY_MATCH)) ? issue_read_enable : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      command_kind     <= issue_kind;
      command_position <= position[12:0];
      command_count    <= issue_count;
      command_literals <= head_data;
      command_repeat   <= (offset < 12'd8) ? offset[2:0] : 3'd0;
      command_source   <= source[4:0];
      command_near     <= (offset <= 12'd32);
      command_far      <= (offset >= 12'd40);
      command_split    <= offset[2:0];
      command_tag      <= issue_tag;
      read_address     <= issue_read_address;
    end
  end

  // Block result, held until the last word has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end
    else if (set_result) begin
      result_valid <= 1'b1;
    end
    else if (result_taken) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (set_result) begin
      result_kind    <= set_kind;
      result_trailer <= set_trailer;
    end
  end

endmodule
