// ============================================================================
// dcmp_counters.sv : event counters, lane status and core snapshot
// ============================================================================

module dcmp_counters (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           done_valid,
  input  logic [1:0]     done_lane,
  input  logic [1:0]     done_status,
  input  logic           drop_unknown,
  input  logic           drop_excess,

  input  logic [3:0]     rbus_valid,
  input  logic           rbus_first,
  input  logic [7:0]     slots_busy,
  input  logic           flush_busy,

  input  logic           snap_req,
  input  logic           snap_clear,
  output logic           snap_ack,
  output logic [191:0]   snap_counts,
  output logic [12:0]    snap_status
);

  localparam int COUNTERS = 6;
  localparam int LANES    = 4;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic [COUNTERS-1:0][31:0] count;
  logic [COUNTERS-1:0]       event_hit;
  logic [LANES-1:0][4:0]     open_blocks;
  logic [LANES-1:0]          lanes_busy;

  logic                      req_sync;
  logic                      clear_sync;
  logic                      capture;
  logic                      clear;
  logic                      snap_clk;

  // ==========================================================================
  // Event counters
  // ==========================================================================

  // Order of the register map: ok, CRC, format, abort, unknown, excess.
  // Events are registered here, away from the packer and the tracker.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_hit <= '0;
    end
    else begin
      event_hit[0] <= done_valid && (done_status == 2'd0);
      event_hit[1] <= done_valid && (done_status == 2'd1);
      event_hit[2] <= done_valid && (done_status == 2'd2);
      event_hit[3] <= done_valid && (done_status == 2'd3);
      event_hit[4] <= drop_unknown;
      event_hit[5] <= drop_excess;
    end
  end

  // Counters stop at all ones. Each is two 16-bit halves: the carry into the
  // upper half and the stop are flags computed a cycle ahead, so no path
  // runs through more than one 16-bit increment.
  for (genvar c = 0; c < COUNTERS; c++) begin : g_count
    logic [15:0] lower;
    logic [15:0] upper;
    logic        lower_max;
    logic        full;
    logic        step;

    assign step = event_hit[c] && !full;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        lower     <= 16'd0;
        upper     <= 16'd0;
        lower_max <= 1'b0;
        full      <= 1'b0;
      end
      else if (step) begin
        lower     <= lower + 16'd1;
        upper     <= upper + {15'd0, lower_max};
        lower_max <= (lower == 16'hFFFE);
        full      <= (lower == 16'hFFFE) && (upper == 16'hFFFF);
      end
    end

    assign count[c] = {upper, lower};
  end

  // ==========================================================================
  // Lane status
  // ==========================================================================

  // A lane is busy from the first line of an extent on the read bus until
  // the last beat of its block has left the packer.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic start;
    logic finish;

    assign start  = rbus_valid[k] && rbus_first;
    assign finish = done_valid && (done_lane == 2'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        open_blocks[k] <= 5'd0;
      end
      else begin
        open_blocks[k] <= open_blocks[k] + {4'd0, start} - {4'd0, finish};
      end
    end

    assign lanes_busy[k] = (open_blocks[k] != 5'd0);
  end

  // ==========================================================================
  // Snapshot handshake
  // ==========================================================================

  // The register side raises snap_clear a clk_fab cycle ahead of snap_req
  // and holds both until the acknowledge returns, so both are settled here
  // when the request is seen.
  dcmp_sync #(.WIDTH(2)) u_sync_req (
    .clk (clk),
    .d   ({snap_req, snap_clear}),
    .q   ({req_sync, clear_sync})
  );

  assign capture = req_sync && !snap_ack;

  // The acknowledge has no reset: it follows the request, so a core reset
  // never ends a handshake early or retakes a snapshot that the register
  // side may be loading. The clear reaches the counters a cycle after the
  // snapshot of zeros, from a flop of its own because it fans out to every
  // counter bit.
  always_ff @(posedge clk) begin
    snap_ack <= req_sync;
    clear    <= capture && clear_sync;
  end

  dcmp_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_counts <= clear_sync ? 192'd0 : count;
    snap_status <= {flush_busy, lanes_busy, slots_busy};
  end

endmodule
