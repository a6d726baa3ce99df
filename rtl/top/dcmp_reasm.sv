// ============================================================================
// dcmp_reasm.sv : reassembly buffer, tracker, command queue and dispatch
// ============================================================================

module dcmp_reasm (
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

  input  logic           cmd_valid,
  output logic           cmd_ready,
  input  logic [63:0]    cmd_data,

  output logic [3:0]     rbus_valid,
  output logic           rbus_first,
  output logic           rbus_last,
  output logic           rbus_abort,
  output logic [7:0]     rbus_tag,
  output logic [13:0]    rbus_length,
  output logic [255:0]   rbus_data,
  input  logic [3:0]     rbus_credit,

  output logic           evt_drop_unknown,
  output logic           evt_drop_excess,
  output logic [7:0]     slots_busy
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic [7:0]     slot_alloc;
  logic [63:0]    slot_tag;
  logic [111:0]   slot_length;
  logic [7:0]     slot_complete;
  logic [7:0]     slot_aborted;
  logic [7:0]     slot_release;
  logic           head_valid;
  logic [2:0]     head_slot;
  logic           head_pop;

  logic           beat_valid;
  logic           beat_take;
  logic           beat_first;
  logic           beat_last;
  logic [2:0]     beat_slot;
  logic [7:0]     beat_line;
  logic           beat_upper;
  logic [127:0]   beat_data;
  logic [47:0]    beat_mask;
  logic [7:0]     pending;

  logic [7:0]     writer_read_bank;
  logic [7:0]     writer_read_row;
  logic [7:0]     bank_busy;
  logic           read_busy;
  logic [7:0]     dispatch_read_bank;
  logic [7:0]     dispatch_read_row;

  logic [7:0]     write_bank;
  logic [7:0]     write_row;
  logic [255:0]   write_data;
  logic [255:0]   write_held;
  logic [7:0]     read_bank;
  logic [7:0]     read_row;
  logic [255:0]   read_data;

  assign slots_busy = slot_alloc;

  // ==========================================================================
  // Units
  // ==========================================================================

  dcmp_cmd_queue u_cmd_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .slot_alloc   (slot_alloc),
    .slot_tag     (slot_tag),
    .slot_length  (slot_length),
    .slot_release (slot_release),
    .head_valid   (head_valid),
    .head_slot    (head_slot),
    .head_pop     (head_pop)
  );

  dcmp_tracker u_tracker (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .ing_valid        (ing_valid),
    .ing_ready        (ing_ready),
    .ing_data         (ing_data),
    .ing_keep         (ing_keep),
    .ing_last         (ing_last),
    .ing_tag          (ing_tag),
    .ing_offset       (ing_offset),
    .flash_abort      (flash_abort),
    .slot_alloc       (slot_alloc),
    .slot_tag         (slot_tag),
    .slot_length      (slot_length),
    .pending          (pending),
    .slot_complete    (slot_complete),
    .slot_aborted     (slot_aborted),
    .beat_valid       (beat_valid),
    .beat_take        (beat_take),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_slot        (beat_slot),
    .beat_line        (beat_line),
    .beat_upper       (beat_upper),
    .beat_data        (beat_data),
    .beat_mask        (beat_mask),
    .evt_drop_unknown (evt_drop_unknown),
    .evt_drop_excess  (evt_drop_excess)
  );

  dcmp_line_writer u_line_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_take   (beat_take),
    .beat_first  (beat_first),
    .beat_last   (beat_last),
    .beat_slot   (beat_slot),
    .beat_line   (beat_line),
    .beat_upper  (beat_upper),
    .beat_data   (beat_data),
    .beat_mask   (beat_mask),
    .write_bank  (write_bank),
    .write_row   (write_row),
    .write_data  (write_data),
    .write_held  (write_held),
    .read_bank   (writer_read_bank),
    .read_row    (writer_read_row),
    .read_data   (read_data),
    .bank_busy   (bank_busy),
    .read_busy   (read_busy),
    .pending     (pending)
  );

  dcmp_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_slot     (head_slot),
    .head_pop      (head_pop),
    .slot_complete (slot_complete),
    .slot_aborted  (slot_aborted),
    .slot_tag      (slot_tag),
    .slot_length   (slot_length),
    .slot_release  (slot_release),
    .bank_busy     (bank_busy),
    .read_busy     (read_busy),
    .read_bank     (dispatch_read_bank),
    .read_row      (dispatch_read_row),
    .read_data     (read_data),
    .rbus_valid    (rbus_valid),
    .rbus_first    (rbus_first),
    .rbus_last     (rbus_last),
    .rbus_abort    (rbus_abort),
    .rbus_tag      (rbus_tag),
    .rbus_length   (rbus_length),
    .rbus_data     (rbus_data),
    .rbus_credit   (rbus_credit)
  );

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================

  // Dispatch keeps off every bank and the read select that the line writer
  // may use, so the requests never meet and simply merge.
  assign read_bank = writer_read_bank | dispatch_read_bank;
  assign read_row  = (writer_read_bank != 8'd0) ? writer_read_row : dispatch_read_row;

  dcmp_buf_bank u_buf (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write_bank (write_bank),
    .write_row  (write_row),
    .write_data (write_data),
    .write_held (write_held),
    .read_bank  (read_bank),
    .read_row   (read_row),
    .read_data  (read_data)
  );

endmodule
