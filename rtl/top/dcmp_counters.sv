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
  logic                      snap_clk;

  // ==========================================================================
  // Event counters
  // ==========================================================================

  // Order of the register map: ok, CRC, format, abort, unknown, excess
  always_comb begin
    event_hit    = '0;
    event_hit[0] = done_valid && (done_status == 2'd0);
    event_hit[1] = done_valid && (done_status == 2'd1);
    event_hit[2] = done_valid && (done_status == 2'd2);
    event_hit[3] = done_valid && (done_status == 2'd3);
    event_hit[4] = drop_unknown;
    event_hit[5] = drop_excess;
  end

  // Counters stop at all ones
  for (genvar c = 0; c < COUNTERS; c++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n || (capture && clear_sync)) begin
        count[c] <= 32'd0;
      end
      else begin
        count[c] <= count[c] + {31'd0, event_hit[c] && !(&count[c])};
      end
    end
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
  // side may be loading.
  always_ff @(posedge clk) begin
    snap_ack <= req_sync;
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
