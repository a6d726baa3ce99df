// ============================================================================
// dcmp_copier.sv : byte select, bypass and word aligner
// ============================================================================

module dcmp_copier (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         command_valid,
  input  logic [1:0]   command_kind,
  input  logic [12:0]  command_position,
  input  logic [3:0]   command_count,
  input  logic [63:0]  command_literals,
  input  logic [2:0]   command_repeat,
  input  logic [4:0]   command_source,
  input  logic         command_near,
  input  logic         command_far,
  input  logic [2:0]   command_split,
  input  logic [7:0]   command_tag,
  input  logic [255:0] bank_data,
  output logic         word_valid,
  output logic [63:0]  word_data,
  output logic [1:0]   word_bank,
  output logic [6:0]   word_row,
  output logic         word_first,
  output logic         word_final,
  output logic [7:0]   word_tag
);

  localparam logic [1:0] COPY_LITERAL = 2'd0;
  localparam logic [1:0] COPY_ZERO    = 2'd2;

  // Select stage inputs
  logic [2:0]  lane_offset [8];
  logic [2:0]  repeat_offset [8];
  logic [4:0]  source_index [8];
  logic [63:0] literal_lanes;
  logic [31:0] write_enable;
  logic [31:0] use_bypass;
  logic [4:0]  write_offset [32];
  logic [4:0]  source_offset [32];
  logic        complete;

  // Select stage
  logic        select_valid;
  logic        select_literal;
  logic        select_zero;
  logic [4:0]  select_index [8];
  logic [31:0] select_write;
  logic [31:0] select_bypass;
  logic [63:0] select_literals;
  logic        select_complete;
  logic [1:0]  select_slot;
  logic [6:0]  select_row;
  logic        select_first;
  logic        select_final;
  logic [7:0]  select_tag;

  // Output bytes and bypass
  logic [7:0]   merged [32];
  logic [7:0]   out_byte [8];
  logic [255:0] bypass;

  // Completed word
  logic        complete_valid;
  logic [1:0]  complete_slot;
  logic [6:0]  complete_row;
  logic        complete_first;
  logic        complete_final;
  logic [7:0]  complete_tag;

  // Repeat position for an offset under 8, as a table
  function automatic logic [2:0] repeat_lane(input logic [2:0] lane, input logic [2:0] period);
    logic [2:0] result;
    result = lane;
    case (period)
      3'd1:    result = 3'd0;
      3'd2:    result = {2'd0, lane[0]};
      3'd3:    result = (lane >= 3'd6) ? lane - 3'd6 : ((lane >= 3'd3) ? lane - 3'd3 : lane);
      3'd4:    result = {1'b0, lane[1:0]};
      3'd5:    result = (lane >= 3'd5) ? lane - 3'd5 : lane;
      3'd6:    result = (lane >= 3'd6) ? lane - 3'd6 : lane;
      3'd7:    result = (lane == 3'd7) ? 3'd0 : lane;
      default: result = lane;
    endcase
    return result;
  endfunction

  // Lane and index decode of the next command
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      lane_offset[j] = 3'(j) - command_position[2:0];
      if (command_repeat != 3'd0) begin
        repeat_offset[j] = repeat_lane(lane_offset[j], command_repeat);
      end
      else begin
        repeat_offset[j] = lane_offset[j];
      end
      source_index[j] = command_source + {2'd0, repeat_offset[j]};
      literal_lanes[8*j +: 8] = command_literals[{lane_offset[j], 3'b000} +: 8];
    end

    for (int i = 0; i < 32; i++) begin
      write_offset[i]  = 5'(i) - command_position[4:0];
      source_offset[i] = 5'(i) - command_source;
      write_enable[i]  = command_valid && ({1'b0, write_offset[i]} < {2'd0, command_count});
      use_bypass[i]    = command_near
                      || (!command_far && (source_offset[i] < 5'd8) && (source_offset[i][2:0] >= command_split));
    end

    complete = command_valid && (({1'b0, command_position[2:0]} + command_count) >= 4'd8);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end
    else if (!stall) begin
      select_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      select_literal  <= (command_kind == COPY_LITERAL);
      select_zero     <= (command_kind == COPY_ZERO);
      select_index    <= source_index;
      select_write    <= write_enable;
      select_bypass   <= use_bypass;
      select_literals <= literal_lanes;
      select_complete <= complete;
      select_slot     <= command_position[4:3];
      select_row      <= command_position[11:5];
      select_first    <= (command_position[12:3] == 10'd0);
      select_final    <= (command_position[12:3] == 10'd1023);
      select_tag      <= command_tag;
    end
  end

  // History loop: bank or bypass byte, rotate, literal select
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (select_bypass[i]) begin
        merged[i] = bypass[8*i +: 8];
      end
      else begin
        merged[i] = bank_data[8*i +: 8];
      end
    end

    for (int j = 0; j < 8; j++) begin
      if (select_literal) begin
        out_byte[j] = select_literals[8*j +: 8];
      end
      else if (select_zero) begin
        out_byte[j] = 8'd0;
      end
      else begin
        out_byte[j] = merged[select_index[j]];
      end
    end
  end

  // Bypass of the last 32 positions, byte p at index p mod 32
  for (genvar k = 0; k < 4; k++) begin : g_bypass
    logic        word_clk;
    logic [63:0] stored;

    dcmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (select_valid && !stall && (select_write[8*k +: 8] != 8'd0)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      for (int b = 0; b < 8; b++) begin
        if (select_write[8*k + b]) begin
          stored[8*b +: 8] <= out_byte[b];
        end
      end
    end

    assign bypass[64*k +: 64] = stored;
  end

  // Word completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
      word_valid     <= 1'b0;
    end
    else if (!stall) begin
      complete_valid <= select_valid && select_complete;
      word_valid     <= complete_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      complete_slot  <= select_slot;
      complete_row   <= select_row;
      complete_first <= select_first;
      complete_final <= select_final;
      complete_tag   <= select_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && complete_valid) begin
      word_data  <= bypass[64*complete_slot +: 64];
      word_bank  <= complete_slot;
      word_row   <= complete_row;
      word_first <= complete_first;
      word_final <= complete_final;
      word_tag   <= complete_tag;
    end
  end

endmodule
