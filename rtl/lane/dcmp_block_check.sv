// ============================================================================
// dcmp_block_check.sv : CRC-32C of the block and its status
// ============================================================================

module dcmp_block_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic        word_first,
  input  logic        word_final,
  input  logic [7:0]  word_tag,
  input  logic        result_valid,
  input  logic [1:0]  result_kind,
  input  logic [31:0] result_trailer,
  output logic        result_taken,
  output logic        final_wait,
  output logic        push,
  output logic [63:0] push_data,
  output logic        push_last,
  output logic [1:0]  push_status,
  output logic [7:0]  push_tag
);

  localparam logic [31:0] CRC_INIT       = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'h82F6_3B78;
  localparam logic [1:0]  STATUS_OK      = 2'd0;
  localparam logic [1:0]  STATUS_CRC     = 2'd1;

  logic        check_valid;
  logic [63:0] check_data;
  logic        check_final;
  logic [7:0]  check_tag;
  logic [31:0] crc;
  logic [31:0] crc_start;
  logic [31:0] crc_state_part;
  logic [31:0] crc_data_part;
  logic [31:0] crc_next;
  logic        crc_match;

  // CRC-32C, reflected, 64 bits a cycle with byte 0 first
  function automatic logic [31:0] crc_serial(input logic [31:0] crc_in, input logic [63:0] data);
    logic [31:0] value;
    value = crc_in;
    for (int b = 0; b < 64; b++) begin
      if (value[0] ^ data[b]) begin
        value = (value >> 1) ^ CRC_POLYNOMIAL;
      end
      else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  // The update is linear, so each bit is an XOR over a fixed set of state
  // and data bits. The sets are worked out at elaboration, which gives
  // balanced trees instead of a 64-step chain.
  function automatic logic [3071:0] crc_matrix();
    logic [3071:0] matrix;
    logic [31:0]   column;
    matrix = '0;
    for (int j = 0; j < 96; j++) begin
      if (j < 32) begin
        column = crc_serial(32'(1) << j, 64'd0);
      end
      else begin
        column = crc_serial(32'd0, 64'(1) << (j - 32));
      end
      for (int i = 0; i < 32; i++) begin
        matrix[96*i + j] = column[i];
      end
    end
    return matrix;
  endfunction

  localparam logic [3071:0] CRC_MATRIX = crc_matrix();
  localparam logic [31:0]   CRC_FIRST  = crc_serial(CRC_INIT, 64'd0);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_state_part[i] = ^(crc & CRC_MATRIX[96*i +: 32]);
      crc_data_part[i]  = ^(word_data & CRC_MATRIX[96*i + 32 +: 64]);
    end
    crc_start = word_first ? CRC_FIRST : crc_state_part;
    crc_next  = crc_start ^ crc_data_part;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end
    else if (!stall) begin
      check_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && word_valid) begin
      check_data  <= word_data;
      check_final <= word_final;
      check_tag   <= word_tag;
      crc         <= crc_next;
    end
  end

  // Status on the last word
  assign crc_match    = ((crc ^ CRC_INIT) == result_trailer);
  assign final_wait   = check_valid && check_final && !result_valid;
  assign push         = check_valid && !stall;
  assign push_data    = check_data;
  assign push_last    = check_final;
  assign push_tag     = check_tag;
  assign result_taken = push && check_final;

  always_comb begin
    if (!check_final) begin
      push_status = STATUS_OK;
    end
    else if (result_kind != STATUS_OK) begin
      push_status = result_kind;
    end
    else if (crc_match) begin
      push_status = STATUS_OK;
    end
    else begin
      push_status = STATUS_CRC;
    end
  end

endmodule
