// ============================================================================
// dcmp_line_writer.sv : beats to 32-byte line writes, read-merge-write
// ============================================================================

module dcmp_line_writer (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           beat_valid,
  output logic           beat_take,
  input  logic           beat_first,
  input  logic           beat_last,
  input  logic [2:0]     beat_slot,
  input  logic [7:0]     beat_line,
  input  logic           beat_upper,
  input  logic [127:0]   beat_data,
  input  logic [47:0]    beat_mask,

  output logic [7:0]     write_bank,
  output logic [7:0]     write_row,
  output logic [255:0]   write_data,
  input  logic [255:0]   write_held,
  output logic [7:0]     read_bank,
  output logic [7:0]     read_row,
  input  logic [255:0]   read_data,

  output logic [7:0]     bank_busy,
  output logic           read_busy,
  output logic [7:0]     pending
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic [2:0]     open_slot;
  logic [7:0]     open_line;
  logic [255:0]   open_data;
  logic [31:0]    open_mask;
  logic           open_flush;
  logic           open_clk;
  logic           open_load;

  logic [31:0]    low_mask;
  logic [255:0]   low_data;
  logic [255:0]   spread_data;
  logic           beat_flushes;
  logic           flush_open;

  logic           request_valid;
  logic [2:0]     request_slot;
  logic [7:0]     request_line;
  logic [255:0]   request_data;
  logic [31:0]    request_mask;
  logic           request_full;
  logic           request_clk;
  logic           request_load;
  logic           request_free;
  logic [2:0]     request_bank;
  logic [31:0]    next_mask;

  logic           merge_clash;
  logic           order_wait;
  logic           issue;
  logic           issue_read;

  logic           first_valid;
  logic [2:0]     first_slot;
  logic [7:0]     first_line;
  logic [255:0]   first_data;
  logic [31:0]    first_mask;
  logic           first_clk;

  logic           second_valid;
  logic           second_forward;
  logic [2:0]     second_slot;
  logic [7:0]     second_line;
  logic [255:0]   second_data;
  logic [31:0]    second_mask;
  logic [2:0]     second_bank;
  logic           second_clk;
  logic [255:0]   merge_base;
  logic [255:0]   merge_data;

  logic           write_load;
  logic           held_valid;
  logic [2:0]     held_slot;

  // ==========================================================================
  // Line assembly
  // ==========================================================================

  // The open line collects the fragment's bytes until the fragment leaves
  // the line. A beat in the upper half of a line closes it, and a last beat
  // closes whatever it touched. A last beat that reaches into the next line
  // closes two lines, and the second waits in the open register for a cycle.
  assign beat_flushes = beat_last || beat_upper;
  assign flush_open   = open_flush && request_free;
  assign beat_take    = beat_valid && !open_flush && (!beat_flushes || request_free);
  assign request_load = flush_open || (beat_take && beat_flushes);
  assign open_load    = beat_take && (beat_upper || !beat_last);

  assign spread_data = {beat_data, beat_data};
  assign low_mask    = (beat_first ? 32'd0 : open_mask) | beat_mask[31:0];

  always_comb begin
    for (int j = 0; j < 32; j++)
      low_data[8*j +: 8] = beat_mask[j] ? spread_data[8*j +: 8] : open_data[8*j +: 8];
  end

  dcmp_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (open_load),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_slot <= beat_slot;
    if (beat_upper) begin
      open_line <= beat_line + 8'd1;
      open_data <= spread_data;
      open_mask <= {16'd0, beat_mask[47:32]};
    end
    else begin
      open_line <= beat_line;
      open_data <= low_data;
      open_mask <= low_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      open_flush <= 1'b0;
    else if (flush_open)
      open_flush <= 1'b0;
    else if (beat_take && beat_upper && beat_last && (beat_mask[47:32] != 16'd0))
      open_flush <= 1'b1;
  end

  // ==========================================================================
  // Line request and bank issue
  // ==========================================================================

  assign next_mask    = open_flush ? open_mask : low_mask;
  assign request_bank = request_line[2:0];
  assign second_bank  = second_line[2:0];

  // The merge write of the read two cycles back owns its bank and the write
  // data register this cycle. A full line must not overtake a merge of the
  // same line that is one cycle behind it, so it waits; a merge read of
  // that line goes ahead and takes the newer data at its merge.
  assign merge_clash  = second_valid && (request_full || (second_bank == request_bank));
  assign order_wait   = request_full && first_valid
                        && (first_slot == request_slot) && (first_line == request_line);
  assign issue        = request_valid && !merge_clash && !order_wait;
  assign issue_read   = issue && !request_full;
  assign request_free = !request_valid || issue;

  dcmp_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_full <= &next_mask;
    request_mask <= next_mask;
    if (open_flush) begin
      request_slot <= open_slot;
      request_line <= open_line;
      request_data <= open_data;
    end
    else begin
      request_slot <= beat_slot;
      request_line <= beat_line;
      request_data <= low_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else if (request_load)
      request_valid <= 1'b1;
    else if (issue)
      request_valid <= 1'b0;
  end

  // ==========================================================================
  // Merge pipeline
  // ==========================================================================

  // first_*: the read is in the bank input register. second_*: the bank's
  // output is valid and the merged line is written. second_forward marks a
  // read that missed the merge write of the same line one cycle ahead of it;
  // that write is still in the shared write data register at the merge.
  dcmp_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (issue_read),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_slot <= request_slot;
    first_line <= request_line;
    first_data <= request_data;
    first_mask <= request_mask;
  end

  dcmp_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_slot <= first_slot;
    second_line <= first_line;
    second_data <= first_data;
    second_mask <= first_mask;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid    <= 1'b0;
      second_valid   <= 1'b0;
      second_forward <= 1'b0;
      held_valid     <= 1'b0;
    end
    else begin
      first_valid    <= issue_read;
      second_valid   <= first_valid;
      second_forward <= first_valid && second_valid
                        && (second_slot == first_slot) && (second_line == first_line);
      held_valid     <= write_load;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load)
      held_slot <= second_valid ? second_slot : request_slot;
  end

  assign merge_base = second_forward ? write_held : read_data;

  always_comb begin
    for (int j = 0; j < 32; j++)
      merge_data[8*j +: 8] = second_mask[j] ? second_data[8*j +: 8] : merge_base[8*j +: 8];
  end

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  // A merge write and a full line never issue in the same cycle, so there
  // is one write row and one read row.
  assign write_load = second_valid || (issue && request_full);
  assign write_data = second_valid ? merge_data : request_data;
  assign write_row  = second_valid ? {second_slot, second_line[7:3]} : {request_slot, request_line[7:3]};
  assign read_row   = {request_slot, request_line[7:3]};

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      write_bank[k] = (second_valid && (second_bank == 3'(k)))
                      || (issue && request_full && (request_bank == 3'(k)));
      read_bank[k]  = issue_read && (request_bank == 3'(k));
      bank_busy[k]  = (request_valid && (request_bank == 3'(k)))
                      || (second_valid && (second_bank == 3'(k)));
    end
  end

  // Dispatch keeps off a bank that the request may take and off the read
  // select while a merge read may issue; both come from registers only.
  assign read_busy = request_valid && !request_full;

  // ==========================================================================
  // Writes not yet in the banks
  // ==========================================================================

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      pending[s] = (beat_valid && (beat_slot == 3'(s)))
                   || (open_flush && (open_slot == 3'(s)))
                   || (request_valid && (request_slot == 3'(s)))
                   || (first_valid && (first_slot == 3'(s)))
                   || (second_valid && (second_slot == 3'(s)))
                   || (held_valid && (held_slot == 3'(s)));
    end
  end

endmodule
