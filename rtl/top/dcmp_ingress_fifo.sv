// ============================================================================
// dcmp_ingress_fifo.sv : 16-beat flash ingress FIFO with flush handshake
// ============================================================================

module dcmp_ingress_fifo (
  input  logic           scan_en,

  input  logic           clk_flash,
  input  logic           flash_rst_n,
  input  logic           flash_core_rst_n,

  input  logic           fin_tvalid,
  output logic           fin_tready,
  input  logic [127:0]   fin_tdata,
  input  logic [15:0]    fin_tkeep,
  input  logic           fin_tlast,
  input  logic [7:0]     fin_tid,
  input  logic [12:0]    fin_tuser,

  input  logic           clk_core,
  input  logic           core_pipe_rst_n,
  input  logic           core_flash_rst_n,

  output logic           ing_valid,
  input  logic           ing_ready,
  output logic [127:0]   ing_data,
  output logic [15:0]    ing_keep,
  output logic           ing_last,
  output logic [7:0]     ing_tag,
  output logic [12:0]    ing_offset,

  output logic           flush_busy
);

  // ==========================================================================
  // Flush handshake
  // ==========================================================================
  //
  // Two four-phase handshakes, each with a level request and an acknowledge
  // that mirrors it, so that no side ever has to tell an old level from a new
  // one.
  //
  // Read side request (clk_core, read_state):
  //   RUN   00  reads; any flush cause moves to REQ
  //   REQ   01  read_req high, reading stopped; waits for write_ack
  //   CLEAR 11  read pointer cleared; held while a cause remains, for at
  //             least three cycles, so the new pointer settles before the
  //             release, and until write_taken is seen
  //   REL   10  read_req low; waits for write_ack low, then RUN.  A new
  //             cause goes straight back to REQ
  // A cause is a core reset anywhere in its pipeline, rst_flash_n seen in
  // clk_core, or the write side's request.  The core reset forces REQ.
  //
  // Write side acknowledge (clk_flash): write_ack mirrors read_req.  While
  // read_req is seen the write pointer is held at zero, nothing is written,
  // and the drop flag takes the mid-packet flag.  write_taken is high while
  // read_req is seen with both resets released, which is when the write
  // side marks itself flushed.  The read side leaves CLEAR only on it, so
  // the release can never outrun the synchronized core reset in clk_flash.
  //
  // Write side request (clk_flash, write_req), for its own reset only:
  //   raised after rst_flash_n once the previous acknowledge has fallen,
  //   dropped when the read side has acknowledged it and read_req is seen
  //   with rst_flash_n released.  The read side holds read_req while it sees
  //   write_req, so the flush that the write side waits for is one that
  //   started after its reset.  Without this request a short rst_flash_n
  //   that falls in the release of an earlier flush would let the write side
  //   resume on the old release, and the read side's late flush would then
  //   discard new beats.
  //
  // A side clears its own pointer only while the other side is stopped, and
  // uses the other side's pointer only after the release, which follows the
  // clear by at least one full synchronizer delay.

  localparam int BEAT_WIDTH = 166;

  localparam logic [1:0] RUN   = 2'b00;
  localparam logic [1:0] REQ   = 2'b01;
  localparam logic [1:0] CLEAR = 2'b11;
  localparam logic [1:0] REL   = 2'b10;

  logic [BEAT_WIDTH-1:0] storage [0:15];

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic        write_run;
  logic        write_flushed;
  logic        write_need;
  logic        write_req;
  logic        write_ack;
  logic        write_taken;
  logic [4:0]  write_ptr;
  logic [4:0]  write_gray;
  logic        write_mid;
  logic        write_drop;
  logic        write_ready;

  logic [4:0]  read_gray_w;
  logic        read_req_w;
  logic        read_ack_w;

  logic        accept;
  logic        store;
  logic        request_done;
  logic        run_allowed;
  logic        mid_next;
  logic        drop_next;
  logic        need_next;
  logic        req_next;
  logic        run_next;
  logic        flushed_next;
  logic [4:0]  ptr_next;
  logic [4:0]  gray_next;
  logic        full_next;

  logic [4:0]  read_gray;
  logic        read_req;
  logic        read_ack;

  dcmp_sync #(.WIDTH(7)) u_sync_flash (
    .clk (clk_flash),
    .d   ({read_gray, read_req, read_ack}),
    .q   ({read_gray_w, read_req_w, read_ack_w})
  );

  assign fin_tready = flash_rst_n & write_ready;
  assign accept     = fin_tvalid & fin_tready;
  assign store      = accept & ~write_drop;

  always_comb begin
    // Packet tracking
    mid_next  = write_mid;
    drop_next = write_drop;
    if (accept) begin
      mid_next = ~fin_tlast;
      if (fin_tlast)
        drop_next = 1'b0;
    end
    if (read_req_w)
      drop_next = drop_next | mid_next;
    if (!flash_rst_n) begin
      mid_next  = 1'b0;
      drop_next = 1'b0;
    end

    // Pointer
    ptr_next = write_ptr;
    if (store)
      ptr_next = write_ptr + 5'd1;
    if (read_req_w)
      ptr_next = 5'd0;
    gray_next = ptr_next ^ (ptr_next >> 1);
    full_next = (gray_next == {~read_gray_w[4:3], read_gray_w[2:0]});

    // Own request
    request_done = write_req & read_ack_w & read_req_w & flash_rst_n;
    need_next    = ~flash_rst_n | (write_need & ~request_done);
    if (write_req)
      req_next = ~request_done;
    else
      req_next = need_next & ~read_ack_w;

    // Run state
    flushed_next = flash_rst_n & flash_core_rst_n & (read_req_w | write_flushed);
    run_allowed  = flash_rst_n & flash_core_rst_n & ~read_req_w & ~read_ack_w
                 & ~need_next & ~req_next;
    run_next     = run_allowed & (write_run | write_flushed);
  end

  always_ff @(posedge clk_flash) begin
    write_mid     <= mid_next;
    write_drop    <= drop_next;
    write_ptr     <= ptr_next;
    write_gray    <= gray_next;
    write_need    <= need_next;
    write_req     <= req_next;
    write_ack     <= read_req_w;
    write_taken   <= flash_rst_n & flash_core_rst_n & read_req_w;
    write_flushed <= flushed_next;
    write_run     <= run_next;
    write_ready   <= run_next & ~full_next;
  end

  // Storage, one clock gate per entry
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic                  entry_clk;
    logic [BEAT_WIDTH-1:0] entry_beat;

    dcmp_clock_gate u_gate (
      .clk         (clk_flash),
      .enable      (store && (write_ptr[3:0] == 4'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_beat <= {fin_tuser, fin_tid, fin_tlast, fin_tkeep, fin_tdata};
    end

    assign storage[entry] = entry_beat;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [1:0]  read_state;
  logic [1:0]  state_next;
  logic [1:0]  settle;
  logic [4:0]  read_ptr;
  logic [15:0] read_select;
  logic        read_cause;
  logic        read_load;
  logic        out_valid;
  logic [BEAT_WIDTH-1:0] out_beat;

  logic [4:0]  write_gray_r;
  logic        write_req_r;
  logic        write_ack_r;
  logic        write_taken_r;

  dcmp_sync #(.WIDTH(8)) u_sync_core (
    .clk (clk_core),
    .d   ({write_gray, write_req, write_ack, write_taken}),
    .q   ({write_gray_r, write_req_r, write_ack_r, write_taken_r})
  );

  assign read_cause = ~core_pipe_rst_n | ~core_flash_rst_n | write_req_r;
  assign read_req   = read_state[0];

  always_comb begin
    state_next = read_state;
    case (read_state)
      RUN:     if (read_cause)
                 state_next = REQ;
      REQ:     if (write_ack_r)
                 state_next = CLEAR;
      CLEAR:   if (settle[1] && !read_cause && write_taken_r)
                 state_next = REL;
      default: if (read_cause)
                 state_next = REQ;
               else if (!write_ack_r)
                 state_next = RUN;
    endcase
    if (!core_pipe_rst_n)
      state_next = REQ;
  end

  assign read_load = (read_state == RUN) && (state_next == RUN)
                  && (read_gray != write_gray_r) && (!out_valid || ing_ready);

  always_ff @(posedge clk_core) begin
    read_state <= state_next;
    read_ack   <= core_pipe_rst_n & write_req_r;

    if (read_state != CLEAR)
      settle <= 2'd0;
    else if (!settle[1])
      settle <= settle + 2'd1;

    if (read_state == REQ && state_next == CLEAR) begin
      read_ptr    <= 5'd0;
      read_select <= 16'd1;
      read_gray   <= 5'd0;
    end
    else if (read_load) begin
      read_ptr    <= read_ptr + 5'd1;
      read_select <= {read_select[14:0], read_select[15]};
      read_gray   <= (read_ptr + 5'd1) ^ ((read_ptr + 5'd1) >> 1);
    end

    if (state_next != RUN)
      out_valid <= 1'b0;
    else if (read_load)
      out_valid <= 1'b1;
    else if (ing_ready)
      out_valid <= 1'b0;
  end

  // Output beat
  //
  // The entry is picked by a one-hot copy of the read pointer, so the
  // select is an AND-OR across the entries rather than a mux tree behind a
  // decoded pointer, which missed the cycle at placement.
  logic                  out_clk;
  logic [BEAT_WIDTH-1:0] read_beat;

  always_comb begin
    read_beat = '0;
    for (int entry = 0; entry < 16; entry++)
      read_beat = read_beat | (storage[entry] & {BEAT_WIDTH{read_select[entry]}});
  end

  dcmp_clock_gate u_out_gate (
    .clk         (clk_core),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= read_beat;
  end

  assign ing_valid  = out_valid;
  assign ing_data   = out_beat[127:0];
  assign ing_keep   = out_beat[143:128];
  assign ing_last   = out_beat[144];
  assign ing_tag    = out_beat[152:145];
  assign ing_offset = out_beat[165:153];
  assign flush_busy = (read_state != RUN);

endmodule
