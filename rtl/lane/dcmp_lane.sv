// ============================================================================
// dcmp_lane.sv : decoder lane
// ============================================================================

module dcmp_lane #(
  parameter int OUT_FIFO_DEPTH = 24
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         rbus_valid,
  input  logic         rbus_first,
  input  logic         rbus_last,
  input  logic         rbus_abort,
  input  logic [7:0]   rbus_tag,
  input  logic [13:0]  rbus_length,
  input  logic [255:0] rbus_data,
  output logic         rbus_credit,
  output logic         lout_valid,
  output logic         lout_last,
  output logic [7:0]   lout_tag,
  output logic [1:0]   lout_status,
  output logic [63:0]  lout_data,
  input  logic         lout_credit,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched after placement
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  localparam int QUEUE_DEPTH = 4;
  localparam int ENTRY_WIDTH = 93;

  logic         rst_n;

  // Line FIFO head
  logic         line_valid;
  logic         line_first;
  logic         line_last;
  logic         line_abort;
  logic [7:0]   line_tag;
  logic [13:0]  line_length;
  logic [255:0] line_data;
  logic         line_pop;

  // Parsed entries
  logic                   entry_valid;
  logic [1:0]             entry_kind;
  logic [3:0]             entry_count;
  logic                   entry_first;
  logic [13:0]            entry_length;
  logic [63:0]            entry_data;
  logic [7:0]             entry_tag;
  logic [2:0]             queue_count;
  logic                   head_valid;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic                   head_pop;

  // Copy commands
  logic         command_valid;
  logic [1:0]   command_kind;
  logic [12:0]  command_position;
  logic [3:0]   command_count;
  logic [63:0]  command_literals;
  logic [2:0]   command_repeat;
  logic [4:0]   command_source;
  logic         command_near;
  logic         command_far;
  logic [2:0]   command_split;
  logic [7:0]   command_tag;
  logic [3:0]   read_enable;
  logic [27:0]  read_address;
  logic [255:0] bank_data;

  // Block result
  logic         result_valid;
  logic [1:0]   result_kind;
  logic [31:0]  result_trailer;
  logic         result_taken;

  // Aligned words
  logic         word_valid;
  logic [63:0]  word_data;
  logic [1:0]   word_bank;
  logic [6:0]   word_row;
  logic         word_first;
  logic         word_final;
  logic [7:0]   word_tag;

  // Output words
  logic         push;
  logic [63:0]  push_data;
  logic         push_last;
  logic [1:0]   push_status;
  logic [7:0]   push_tag;
  logic         out_full;
  logic         final_wait;
  logic         stall;

  assign scan_out = 12'd0;

  // Local reset stage. The lane's logic follows the reset port one cycle
  // later, so the port's budget covers one flop only. The pin and output
  // registers stay on the port, so a line offered in the first cycle after
  // release is kept and the outputs are idle from the port's first edge.
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // Every copier stage holds while the output FIFO is full or the last word
  // of a block waits for its result.
  assign stall = out_full || final_wait;

  // Input FIFO
  dcmp_line_fifo u_line_fifo (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .pin_rst_n   (rst_core_n),
    .scan_en     (scan_en),
    .rbus_valid  (rbus_valid),
    .rbus_first  (rbus_first),
    .rbus_last   (rbus_last),
    .rbus_abort  (rbus_abort),
    .rbus_tag    (rbus_tag),
    .rbus_length (rbus_length),
    .rbus_data   (rbus_data),
    .rbus_credit (rbus_credit),
    .head_valid  (line_valid),
    .head_first  (line_first),
    .head_last   (line_last),
    .head_abort  (line_abort),
    .head_tag    (line_tag),
    .head_length (line_length),
    .head_data   (line_data),
    .pop         (line_pop)
  );

  // Sequence parser
  dcmp_parser #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_parser (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .line_valid   (line_valid),
    .line_first   (line_first),
    .line_last    (line_last),
    .line_abort   (line_abort),
    .line_tag     (line_tag),
    .line_length  (line_length),
    .line_data    (line_data),
    .line_pop     (line_pop),
    .queue_count  (queue_count),
    .entry_valid  (entry_valid),
    .entry_kind   (entry_kind),
    .entry_count  (entry_count),
    .entry_first  (entry_first),
    .entry_length (entry_length),
    .entry_data   (entry_data),
    .entry_tag    (entry_tag)
  );

  dcmp_seq_queue #(
    .WIDTH (ENTRY_WIDTH)
  ) u_queue (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (entry_valid),
    .push_data  ({entry_kind, entry_count, entry_first, entry_length, entry_data, entry_tag}),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head_entry),
    .count      (queue_count)
  );

  // Command expander
  dcmp_expander u_expander (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .stall            (stall),
    .head_valid       (head_valid),
    .head_kind        (head_entry[92:91]),
    .head_count       (head_entry[90:87]),
    .head_first       (head_entry[86]),
    .head_length      (head_entry[85:72]),
    .head_data        (head_entry[71:8]),
    .head_tag         (head_entry[7:0]),
    .head_pop         (head_pop),
    .command_valid    (command_valid),
    .command_kind     (command_kind),
    .command_position (command_position),
    .command_count    (command_count),
    .command_literals (command_literals),
    .command_repeat   (command_repeat),
    .command_source   (command_source),
    .command_near     (command_near),
    .command_far      (command_far),
    .command_split    (command_split),
    .command_tag      (command_tag),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .result_valid     (result_valid),
    .result_kind      (result_kind),
    .result_trailer   (result_trailer),
    .result_taken     (result_taken)
  );

  // History banks
  dcmp_hist_bank u_hist_bank0 (
    .clk           (clk_core),
    .read_enable   (read_enable[0] && !stall),
    .read_address  (read_address[6:0]),
    .read_data     (bank_data[63:0]),
    .write_enable  (word_valid && !stall && (word_bank == 2'd0)),
    .write_address (word_row),
    .write_data    (word_data)
  );

  dcmp_hist_bank u_hist_bank1 (
    .clk           (clk_core),
    .read_enable   (read_enable[1] && !stall),
    .read_address  (read_address[13:7]),
    .read_data     (bank_data[127:64]),
    .write_enable  (word_valid && !stall && (word_bank == 2'd1)),
    .write_address (word_row),
    .write_data    (word_data)
  );

  dcmp_hist_bank u_hist_bank2 (
    .clk           (clk_core),
    .read_enable   (read_enable[2] && !stall),
    .read_address  (read_address[20:14]),
    .read_data     (bank_data[191:128]),
    .write_enable  (word_valid && !stall && (word_bank == 2'd2)),
    .write_address (word_row),
    .write_data    (word_data)
  );

  dcmp_hist_bank u_hist_bank3 (
    .clk           (clk_core),
    .read_enable   (read_enable[3] && !stall),
    .read_address  (read_address[27:21]),
    .read_data     (bank_data[255:192]),
    .write_enable  (word_valid && !stall && (word_bank == 2'd3)),
    .write_address (word_row),
    .write_data    (word_data)
  );

  // Match copier and word aligner
  dcmp_copier u_copier (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .stall            (stall),
    .command_valid    (command_valid),
    .command_kind     (command_kind),
    .command_position (command_position),
    .command_count    (command_count),
    .command_literals (command_literals),
    .command_repeat   (command_repeat),
    .command_source   (command_source),
    .command_near     (command_near),
    .command_far      (command_far),
    .command_split    (command_split),
    .command_tag      (command_tag),
    .bank_data        (bank_data),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_bank        (word_bank),
    .word_row         (word_row),
    .word_first       (word_first),
    .word_final       (word_final),
    .word_tag         (word_tag)
  );

  // CRC and status
  dcmp_block_check u_check (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .stall          (stall),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_first     (word_first),
    .word_final     (word_final),
    .word_tag       (word_tag),
    .result_valid   (result_valid),
    .result_kind    (result_kind),
    .result_trailer (result_trailer),
    .result_taken   (result_taken),
    .final_wait     (final_wait),
    .push           (push),
    .push_data      (push_data),
    .push_last      (push_last),
    .push_status    (push_status),
    .push_tag       (push_tag)
  );

  // Output FIFO
  dcmp_out_fifo #(
    .DEPTH (OUT_FIFO_DEPTH)
  ) u_out_fifo (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .pin_rst_n   (rst_core_n),
    .scan_en     (scan_en),
    .push        (push),
    .push_data   (push_data),
    .push_last   (push_last),
    .push_status (push_status),
    .push_tag    (push_tag),
    .full        (out_full),
    .lout_valid  (lout_valid),
    .lout_last   (lout_last),
    .lout_tag    (lout_tag),
    .lout_status (lout_status),
    .lout_data   (lout_data),
    .lout_credit (lout_credit)
  );

endmodule
