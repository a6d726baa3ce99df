// ============================================================================
// dcmp_top.sv : decompression read aggregator top level
// ============================================================================

module dcmp_top (
  input  logic           clk_core,
  input  logic           clk_flash,
  input  logic           clk_fab,
  input  logic           rst_core_n,
  input  logic           rst_flash_n,
  input  logic           rst_fab_n,

  input  logic           fin_tvalid,
  output logic           fin_tready,
  input  logic [127:0]   fin_tdata,
  input  logic [15:0]    fin_tkeep,
  input  logic           fin_tlast,
  input  logic [7:0]     fin_tid,
  input  logic [12:0]    fin_tuser,

  input  logic           cmd_valid,
  output logic           cmd_ready,
  input  logic [63:0]    cmd_data,

  output logic           hst_tvalid,
  input  logic           hst_tready,
  output logic [255:0]   hst_tdata,
  output logic           hst_tlast,
  output logic [7:0]     hst_tid,
  output logic [1:0]     hst_tuser,

  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hresp,

  input  logic           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The top's own chains are stitched after placement
  input  logic [71:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]    scan_out
);

  localparam int LANES = 4;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Resets
  logic                  core_rst_n;
  logic                  core_pipe_rst_n;
  logic                  core_flash_rst_n;
  logic                  flash_core_rst_n;
  logic                  flash_abort;

  // Ingress to reassembly
  logic                  ing_valid;
  logic                  ing_ready;
  logic [127:0]          ing_data;
  logic [15:0]           ing_keep;
  logic                  ing_last;
  logic [7:0]            ing_tag;
  logic [12:0]           ing_offset;
  logic                  flush_busy;

  // Commands
  logic                  reasm_cmd_ready;

  // Read bus
  logic [LANES-1:0]      rbus_valid;
  logic                  rbus_first;
  logic                  rbus_last;
  logic                  rbus_abort;
  logic [7:0]            rbus_tag;
  logic [13:0]           rbus_length;
  logic [255:0]          rbus_data;
  logic [LANES-1:0]      rbus_credit;

  // Lane words
  logic [LANES-1:0]      lout_valid;
  logic [LANES-1:0]      lout_last;
  logic [8*LANES-1:0]    lout_tag;
  logic [2*LANES-1:0]    lout_status;
  logic [64*LANES-1:0]   lout_data;
  logic [LANES-1:0]      lout_credit;

  // Host beats and events
  logic                  packer_tvalid;
  logic                  done_valid;
  logic [1:0]            done_lane;
  logic [1:0]            done_status;
  logic                  drop_unknown;
  logic                  drop_excess;
  logic [7:0]            slots_busy;

  // Snapshot handshake
  logic                  snap_req;
  logic                  snap_clear;
  logic                  snap_ack;
  logic [191:0]          snap_counts;
  logic [12:0]           snap_status;

  // ==========================================================================
  // Resets and ingress
  // ==========================================================================

  dcmp_reset_ctrl u_reset (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_flash        (clk_flash),
    .rst_flash_n      (rst_flash_n),
    .core_rst_n       (core_rst_n),
    .core_pipe_rst_n  (core_pipe_rst_n),
    .core_flash_rst_n (core_flash_rst_n),
    .flash_abort      (flash_abort),
    .flash_core_rst_n (flash_core_rst_n)
  );

  dcmp_ingress_fifo u_ingress (
    .scan_en          (scan_en),
    .clk_flash        (clk_flash),
    .flash_rst_n      (rst_flash_n),
    .flash_core_rst_n (flash_core_rst_n),
    .fin_tvalid       (fin_tvalid),
    .fin_tready       (fin_tready),
    .fin_tdata        (fin_tdata),
    .fin_tkeep        (fin_tkeep),
    .fin_tlast        (fin_tlast),
    .fin_tid          (fin_tid),
    .fin_tuser        (fin_tuser),
    .clk_core         (clk_core),
    .core_pipe_rst_n  (core_pipe_rst_n),
    .core_flash_rst_n (core_flash_rst_n),
    .ing_valid        (ing_valid),
    .ing_ready        (ing_ready),
    .ing_data         (ing_data),
    .ing_keep         (ing_keep),
    .ing_last         (ing_last),
    .ing_tag          (ing_tag),
    .ing_offset       (ing_offset),
    .flush_busy       (flush_busy)
  );

  // ==========================================================================
  // Reassembly
  // ==========================================================================

  dcmp_reasm u_reasm (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ing_valid        (ing_valid),
    .ing_ready        (ing_ready),
    .ing_data         (ing_data),
    .ing_keep         (ing_keep),
    .ing_last         (ing_last),
    .ing_tag          (ing_tag),
    .ing_offset       (ing_offset),
    .flash_abort      (flash_abort),
    .cmd_valid        (cmd_valid && core_pipe_rst_n && core_flash_rst_n),
    .cmd_ready        (reasm_cmd_ready),
    .cmd_data         (cmd_data),
    .rbus_valid       (rbus_valid),
    .rbus_first       (rbus_first),
    .rbus_last        (rbus_last),
    .rbus_abort       (rbus_abort),
    .rbus_tag         (rbus_tag),
    .rbus_length      (rbus_length),
    .rbus_data        (rbus_data),
    .rbus_credit      (rbus_credit),
    .evt_drop_unknown (drop_unknown),
    .evt_drop_excess  (drop_excess),
    .slots_busy       (slots_busy)
  );

  // No command is taken from the first edge that samples rst_core_n low,
  // because the command queue is reset with the core logic. Nor is one taken
  // while clk_core sees a flash reset: two close rst_flash_n pulses merge into
  // one abort, and a command taken between them would wait for fragments that
  // the back end has cancelled.
  assign cmd_ready = reasm_cmd_ready && core_pipe_rst_n && core_flash_rst_n;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  dcmp_lane u_lane0 (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .rbus_valid  (rbus_valid[0]),
    .rbus_first  (rbus_first),
    .rbus_last   (rbus_last),
    .rbus_abort  (rbus_abort),
    .rbus_tag    (rbus_tag),
    .rbus_length (rbus_length),
    .rbus_data   (rbus_data),
    .rbus_credit (rbus_credit[0]),
    .lout_valid  (lout_valid[0]),
    .lout_last   (lout_last[0]),
    .lout_tag    (lout_tag[7:0]),
    .lout_status (lout_status[1:0]),
    .lout_data   (lout_data[63:0]),
    .lout_credit (lout_credit[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:0]),
    .scan_out    (scan_out[11:0])
  );

  dcmp_lane u_lane1 (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .rbus_valid  (rbus_valid[1]),
    .rbus_first  (rbus_first),
    .rbus_last   (rbus_last),
    .rbus_abort  (rbus_abort),
    .rbus_tag    (rbus_tag),
    .rbus_length (rbus_length),
    .rbus_data   (rbus_data),
    .rbus_credit (rbus_credit[1]),
    .lout_valid  (lout_valid[1]),
    .lout_last   (lout_last[1]),
    .lout_tag    (lout_tag[15:8]),
    .lout_status (lout_status[3:2]),
    .lout_data   (lout_data[127:64]),
    .lout_credit (lout_credit[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:12]),
    .scan_out    (scan_out[23:12])
  );

  dcmp_lane u_lane2 (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .rbus_valid  (rbus_valid[2]),
    .rbus_first  (rbus_first),
    .rbus_last   (rbus_last),
    .rbus_abort  (rbus_abort),
    .rbus_tag    (rbus_tag),
    .rbus_length (rbus_length),
    .rbus_data   (rbus_data),
    .rbus_credit (rbus_credit[2]),
    .lout_valid  (lout_valid[2]),
    .lout_last   (lout_last[2]),
    .lout_tag    (lout_tag[23:16]),
    .lout_status (lout_status[5:4]),
    .lout_data   (lout_data[191:128]),
    .lout_credit (lout_credit[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[35:24]),
    .scan_out    (scan_out[35:24])
  );

  dcmp_lane u_lane3 (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .rbus_valid  (rbus_valid[3]),
    .rbus_first  (rbus_first),
    .rbus_last   (rbus_last),
    .rbus_abort  (rbus_abort),
    .rbus_tag    (rbus_tag),
    .rbus_length (rbus_length),
    .rbus_data   (rbus_data),
    .rbus_credit (rbus_credit[3]),
    .lout_valid  (lout_valid[3]),
    .lout_last   (lout_last[3]),
    .lout_tag    (lout_tag[31:24]),
    .lout_status (lout_status[7:6]),
    .lout_data   (lout_data[255:192]),
    .lout_credit (lout_credit[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[47:36]),
    .scan_out    (scan_out[47:36])
  );

  assign scan_out[71:48] = 24'd0;

  // ==========================================================================
  // Packer
  // ==========================================================================

  dcmp_packer u_packer (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .lout_valid  (lout_valid),
    .lout_last   (lout_last),
    .lout_tag    (lout_tag),
    .lout_status (lout_status),
    .lout_data   (lout_data),
    .lout_credit (lout_credit),
    .hst_tvalid  (packer_tvalid),
    .hst_tready  (hst_tready && core_pipe_rst_n),
    .hst_tdata   (hst_tdata),
    .hst_tlast   (hst_tlast),
    .hst_tid     (hst_tid),
    .hst_tuser   (hst_tuser),
    .done_valid  (done_valid),
    .done_lane   (done_lane),
    .done_status (done_status)
  );

  // No host beat from the first edge that samples rst_core_n low, since the
  // block under way is lost with the reset
  assign hst_tvalid = packer_tvalid && core_pipe_rst_n;

  // ==========================================================================
  // Counters and registers
  // ==========================================================================

  dcmp_counters u_counters (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .done_valid   (done_valid),
    .done_lane    (done_lane),
    .done_status  (done_status),
    .drop_unknown (drop_unknown),
    .drop_excess  (drop_excess),
    .rbus_valid   (rbus_valid),
    .rbus_first   (rbus_first),
    .slots_busy   (slots_busy),
    .flush_busy   (flush_busy),
    .snap_req     (snap_req),
    .snap_clear   (snap_clear),
    .snap_ack     (snap_ack),
    .snap_counts  (snap_counts),
    .snap_status  (snap_status)
  );

  dcmp_regs u_regs (
    .clk           (clk_fab),
    .rst_n         (rst_fab_n),
    .rst_core_n    (rst_core_n),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .snap_req      (snap_req),
    .snap_clear    (snap_clear),
    .snap_ack      (snap_ack),
    .snap_counts   (snap_counts),
    .snap_status   (snap_status)
  );

endmodule
