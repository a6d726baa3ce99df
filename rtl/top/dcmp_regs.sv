// ============================================================================
// dcmp_regs.sv : AHB-Lite register slave and counter mirrors
// ============================================================================

module dcmp_regs (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_core_n,
  input  logic           scan_en,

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

  output logic           snap_req,
  output logic           snap_clear,
  input  logic           snap_ack,
  input  logic [191:0]   snap_counts,
  input  logic [12:0]    snap_status
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0]  ADDR_ID            = 10'h000;
  localparam logic [9:0]  ADDR_CTRL          = 10'h001;
  localparam logic [9:0]  ADDR_STATUS        = 10'h002;
  localparam logic [9:0]  ADDR_SCRATCH       = 10'h003;
  localparam logic [9:0]  ADDR_BLOCKS_OK     = 10'h004;
  localparam logic [9:0]  ADDR_BLOCKS_CRC    = 10'h005;
  localparam logic [9:0]  ADDR_BLOCKS_FORMAT = 10'h006;
  localparam logic [9:0]  ADDR_BLOCKS_ABORT  = 10'h007;
  localparam logic [9:0]  ADDR_DROP_UNKNOWN  = 10'h008;
  localparam logic [9:0]  ADDR_DROP_EXCESS   = 10'h009;
  localparam logic [31:0] ID_VALUE           = 32'h4443_4D50;
  localparam logic [1:0]  TRANS_NONSEQ       = 2'b10;
  localparam logic [1:0]  TRANS_SEQ          = 2'b11;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic                 transfer;
  logic [9:0]           addr_word;
  logic                 read_only;
  logic                 unmapped;
  logic                 error;
  logic                 resp_first;
  logic                 resp_second;
  logic                 phase_write;
  logic                 phase_read;
  logic [9:0]           phase_addr;
  logic [3:0]           phase_bytes;
  logic [3:0]           addr_bytes;
  logic [3:0]           write_bytes;

  logic [31:0]          scratch;
  logic                 clear_pending;
  logic                 clear_write;
  logic                 ack_sync;
  logic                 idle;
  logic                 start;
  logic                 load;
  logic                 core_rst_seen_n;
  logic                 mirror_clear;
  logic                 mirror_clk;
  logic [5:0][31:0]     mirror_counts;
  logic [12:0]          mirror_status;
  logic [31:0]          read_value;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  // Byte lanes of the transfer; sizes above a word act as a word
  always_comb begin
    case (ahb_hsize)
      3'd0:    addr_bytes = 4'b0001 << ahb_haddr[1:0];
      3'd1:    addr_bytes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: addr_bytes = 4'b1111;
    endcase
  end

  assign transfer = ahb_hsel && (ahb_htrans == TRANS_NONSEQ || ahb_htrans == TRANS_SEQ);

  // Writes to read-only registers and any access above DROP_EXCESS
  assign addr_word = ahb_haddr[11:2];
  assign read_only = addr_word == ADDR_ID || addr_word == ADDR_STATUS
                  || (addr_word >= ADDR_BLOCKS_OK && addr_word <= ADDR_DROP_EXCESS);
  assign unmapped  = addr_word > ADDR_DROP_EXCESS;
  assign error     = transfer && (unmapped || (ahb_hwrite && read_only));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_write <= 1'b0;
      phase_read  <= 1'b0;
      phase_addr  <= 10'd0;
      phase_bytes <= 4'd0;
    end
    else if (ahb_hready) begin
      phase_write <= transfer && ahb_hwrite;
      phase_read  <= transfer && !ahb_hwrite;
      phase_addr  <= ahb_haddr[11:2];
      phase_bytes <= addr_bytes;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // ERROR takes two cycles, the first with a wait state. An erroring access
  // needs no gating of its own, since its offset is neither CTRL nor SCRATCH
  // and reads as 0. The second cycle lasts while ahb_hready is low, as a
  // write's data phase does, so that the master never sees it cut short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_first  <= 1'b0;
      resp_second <= 1'b0;
    end
    else begin
      resp_first  <= ahb_hready && error;
      resp_second <= resp_first || (resp_second && !ahb_hready);
    end
  end

  // rst_n is the rst_fab_n port itself, so ahb_hreadyout is high in every
  // cycle of reset. A response cut in its first cycle ends there as OKAY.
  assign ahb_hreadyout = !resp_first || !rst_n;
  assign ahb_hresp     = (resp_first && rst_n) || resp_second;

  // ==========================================================================
  // Writes
  // ==========================================================================

  assign write_bytes = (phase_write && ahb_hready) ? phase_bytes : 4'd0;
  assign clear_write = (phase_addr == ADDR_CTRL) && write_bytes[0] && ahb_hwdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end
    else if (phase_addr == ADDR_SCRATCH) begin
      for (int b = 0; b < 4; b++) begin
        if (write_bytes[b]) begin
          scratch[8*b +: 8] <= ahb_hwdata[8*b +: 8];
        end
      end
    end
  end

  // ==========================================================================
  // Snapshot handshake
  // ==========================================================================

  // Four-phase request to clk_core. snap_clear changes only while the
  // handshake is idle and a cycle before the request rises, so clk_core sees
  // it settled. CTRL bit 0 reads 1 until a snapshot taken after the clear
  // has been loaded.
  dcmp_sync #(.WIDTH(1)) u_sync_ack (
    .clk (clk),
    .d   (snap_ack),
    .q   (ack_sync)
  );

  assign idle  = !snap_req && !ack_sync;
  assign start = idle && (snap_clear == clear_pending);
  assign load  = snap_req && ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_req      <= 1'b0;
      snap_clear    <= 1'b0;
      clear_pending <= 1'b0;
    end
    else begin
      if (start) begin
        snap_req <= 1'b1;
      end
      else if (load) begin
        snap_req <= 1'b0;
      end

      if (idle) begin
        snap_clear <= clear_pending;
      end

      if (clear_write) begin
        clear_pending <= 1'b1;
      end
      else if (start && snap_clear) begin
        clear_pending <= 1'b0;
      end
    end
  end

  // Mirrors, refreshed by every load. rst_n alone leaves them as they are,
  // so that a read in the first cycle after it returns the counters. They
  // are cleared only while rst_n meets the core reset, as at power-up, when
  // the counters are in reset and the mirrors hold no known value. The clear
  // comes from a flop so that no reset fans out to every mirror bit.
  dcmp_sync #(.WIDTH(1)) u_sync_core_rst (
    .clk (clk),
    .d   (rst_core_n),
    .q   (core_rst_seen_n)
  );

  always_ff @(posedge clk) begin
    mirror_clear <= !rst_n && !core_rst_seen_n;
  end

  dcmp_clock_gate u_mirror_gate (
    .clk         (clk),
    .enable      (load || mirror_clear),
    .test_enable (scan_en),
    .gated_clk   (mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    if (mirror_clear) begin
      mirror_counts <= '0;
      mirror_status <= 13'd0;
    end
    else begin
      mirror_counts <= snap_counts;
      mirror_status <= snap_status;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (phase_addr)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CTRL:          read_value = {31'd0, clear_pending || snap_clear};
      ADDR_STATUS:        read_value = {19'd0, mirror_status};
      ADDR_SCRATCH:       read_value = scratch;
      ADDR_BLOCKS_OK:     read_value = mirror_counts[0];
      ADDR_BLOCKS_CRC:    read_value = mirror_counts[1];
      ADDR_BLOCKS_FORMAT: read_value = mirror_counts[2];
      ADDR_BLOCKS_ABORT:  read_value = mirror_counts[3];
      ADDR_DROP_UNKNOWN:  read_value = mirror_counts[4];
      ADDR_DROP_EXCESS:   read_value = mirror_counts[5];
      default:            read_value = 32'd0;
    endcase
  end

  assign ahb_hrdata = phase_read ? read_value : 32'd0;

endmodule
