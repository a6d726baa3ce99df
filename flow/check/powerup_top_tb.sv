// ============================================================================
// powerup_top_tb.sv : four-state power-up check of the aggregator top
// ============================================================================

`timescale 1ns/1ps

module powerup_top_tb;

  // rst_core_n and rst_flash_n are low together for at least 10 clk_flash
  // cycles (12.5 ns) at power-up; rst_fab_n needs only its own clock.
  localparam int FLASH_RESET_CYCLES = 10;
  localparam int CORE_RESET_CYCLES  = 13;
  localparam int FAB_RESET_CYCLES   = 4;
  localparam int IDLE_CYCLES        = 300;
  localparam int WATCHDOG           = 20000;
  localparam int BLOCK_BEATS        = 256;

  localparam logic [7:0]  TAG         = 8'h5A;
  localparam logic [31:0] ID_VALUE    = 32'h44434D50;
  localparam logic [31:0] SCRATCH_VAL = 32'hC0FFEE01;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic           clk_core;
  logic           clk_flash;
  logic           clk_fab;
  logic           rst_core_n;
  logic           rst_flash_n;
  logic           rst_fab_n;
  logic           fin_tvalid;
  logic           fin_tready;
  logic [127:0]   fin_tdata;
  logic [15:0]    fin_tkeep;
  logic           fin_tlast;
  logic [7:0]     fin_tid;
  logic [12:0]    fin_tuser;
  logic           cmd_valid;
  logic           cmd_ready;
  logic [63:0]    cmd_data;
  logic           hst_tvalid;
  logic           hst_tready;
  logic [255:0]   hst_tdata;
  logic           hst_tlast;
  logic [7:0]     hst_tid;
  logic [1:0]     hst_tuser;
  logic           ahb_hsel;
  logic [11:0]    ahb_haddr;
  logic [1:0]     ahb_htrans;
  logic           ahb_hwrite;
  logic [2:0]     ahb_hsize;
  logic [31:0]    ahb_hwdata;
  logic           ahb_hreadyout;
  logic [31:0]    ahb_hrdata;
  logic           ahb_hresp;

  dcmp_top dut (
    .clk_core      (clk_core),
    .clk_flash     (clk_flash),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_flash_n   (rst_flash_n),
    .rst_fab_n     (rst_fab_n),
    .fin_tvalid    (fin_tvalid),
    .fin_tready    (fin_tready),
    .fin_tdata     (fin_tdata),
    .fin_tkeep     (fin_tkeep),
    .fin_tlast     (fin_tlast),
    .fin_tid       (fin_tid),
    .fin_tuser     (fin_tuser),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .hst_tvalid    (hst_tvalid),
    .hst_tready    (hst_tready),
    .hst_tdata     (hst_tdata),
    .hst_tlast     (hst_tlast),
    .hst_tid       (hst_tid),
    .hst_tuser     (hst_tuser),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // Three unrelated clocks with their own phases
  initial begin
    clk_core = 1'b0;
    forever #0.5 clk_core = ~clk_core;
  end

  initial begin
    clk_flash = 1'b0;
    #0.3;
    forever #0.625 clk_flash = ~clk_flash;
  end

  initial begin
    clk_fab = 1'b0;
    #0.7;
    forever #2.0 clk_fab = ~clk_fab;
  end

  // ==========================================================================
  // Extent
  // ==========================================================================

  // One literal of A5, a match of 8,191 bytes at offset 1 (32 extension
  // bytes of 255 and one of 12), and a last token with no literals
  localparam int STREAM_BYTES = 38;
  localparam int EXTENT_BYTES = STREAM_BYTES + 4;

  logic [7:0] extent [48];

  function automatic logic [31:0] block_crc();
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < 8192; index++) begin
      crc = crc ^ 32'h000000A5;
      for (int step = 0; step < 8; step++)
        crc = crc[0] ? ((crc >> 1) ^ 32'h82F63B78) : (crc >> 1);
    end
    return ~crc;
  endfunction

  task automatic build_extent();
    logic [31:0] crc;
    for (int index = 0; index < 48; index++)
      extent[index] = 8'h00;
    extent[0] = 8'h1F;
    extent[1] = 8'hA5;
    extent[2] = 8'h01;
    extent[3] = 8'h00;
    for (int index = 4; index < 36; index++)
      extent[index] = 8'hFF;
    extent[36] = 8'h0C;
    extent[37] = 8'h00;
    crc = block_crc();
    for (int index = 0; index < 4; index++)
      extent[STREAM_BYTES + index] = crc[8*index +: 8];
  endtask

  // ==========================================================================
  // Checks in each domain
  // ==========================================================================

  int  errors;
  int  core_cycle;
  bit  core_checking;
  bit  flash_checking;
  bit  fab_checking;
  int  beats;
  bit  block_done;
  bit  data_ok;
  logic [1:0] block_status;

  task automatic report(string message);
    errors++;
    if (errors <= 12)
      $display("ERROR %0t: %s", $time, message);
  endtask

  always @(posedge clk_core) begin
    core_cycle++;
    if (core_checking) begin
      if ($isunknown(cmd_ready))
        report("cmd_ready unknown");
      if ($isunknown(hst_tvalid))
        report("hst_tvalid unknown");
      if ($isunknown({hst_tlast, hst_tuser}))
        report("hst_tlast or hst_tuser unknown");
      if (hst_tvalid === 1'b1) begin
        if ($isunknown({hst_tid, hst_tdata}))
          report("host beat with unknown tag or data");
        if (hst_tready === 1'b1) begin
          if (hst_tid !== TAG || hst_tdata !== {32{8'hA5}})
            data_ok = 1'b0;
          beats++;
          if (hst_tlast === 1'b1) begin
            block_status = hst_tuser;
            block_done   = 1'b1;
            if (beats != BLOCK_BEATS)
              report($sformatf("last beat at beat %0d", beats));
          end
        end
      end
    end
  end

  always @(posedge clk_flash) begin
    if (flash_checking && $isunknown(fin_tready))
      report("fin_tready unknown");
  end

  always @(posedge clk_fab) begin
    if (fab_checking) begin
      if ($isunknown(ahb_hreadyout))
        report("ahb_hreadyout unknown");
      if ($isunknown(ahb_hresp))
        report("ahb_hresp unknown");
    end
  end

  // ==========================================================================
  // Power-up resets
  // ==========================================================================

  // Each reset is released on an edge of its own clock, and its domain is
  // checked from the cycle that follows.
  initial begin
    rst_flash_n    = 1'b0;
    flash_checking = 1'b0;
    repeat (FLASH_RESET_CYCLES) @(posedge clk_flash);
    rst_flash_n    <= 1'b1;
    flash_checking <= 1'b1;
  end

  initial begin
    rst_core_n    = 1'b0;
    core_checking = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    rst_core_n    <= 1'b1;
    core_checking <= 1'b1;
  end

  initial begin
    rst_fab_n    = 1'b0;
    fab_checking = 1'b0;
    repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
    rst_fab_n    <= 1'b1;
    fab_checking <= 1'b1;
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  bit command_taken;

  // Registers: SCRATCH written, then ID and SCRATCH read back
  task automatic ahb_access(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] read);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr  <= address;
    ahb_hsize  <= 3'd2;
    @(posedge clk_fab);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= value;
    @(posedge clk_fab);
    while (ahb_hreadyout !== 1'b1)
      @(posedge clk_fab);
    read = ahb_hrdata;
  endtask

  initial begin
    logic [31:0] read;
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = '0;

    // counter and STATUS reads in the first cycles after rst_fab_n
    wait (rst_fab_n === 1'b1);
    ahb_access(1'b0, 12'h020, 32'd0, read);
    if (read !== 32'd0)
      report($sformatf("DROP_UNKNOWN read %h after power-up, expected 0", read));
    // the ingress flush may still be under way in bit 12
    ahb_access(1'b0, 12'h008, 32'd0, read);
    if ($isunknown(read) || {read[31:13], read[11:0]} != 0)
      report($sformatf("STATUS read %h after power-up, expected no slot or lane in use", read));

    wait (core_cycle >= CORE_RESET_CYCLES + IDLE_CYCLES);
    @(posedge clk_fab);
    ahb_access(1'b1, 12'h00C, SCRATCH_VAL, read);
    ahb_access(1'b0, 12'h000, 32'd0, read);
    if (read !== ID_VALUE)
      report($sformatf("ID read %h, expected %h", read, ID_VALUE));
    ahb_access(1'b0, 12'h00C, 32'd0, read);
    if (read !== SCRATCH_VAL)
      report($sformatf("SCRATCH read %h, expected %h", read, SCRATCH_VAL));
  end

  // Command for the extent, held until taken
  initial begin
    cmd_valid     = 1'b0;
    cmd_data      = '0;
    hst_tready    = 1'b1;
    command_taken = 1'b0;
    wait (core_cycle >= CORE_RESET_CYCLES + IDLE_CYCLES);
    @(posedge clk_core);
    cmd_valid <= 1'b1;
    cmd_data  <= {42'd0, 14'(EXTENT_BYTES), TAG};
    do
      @(posedge clk_core);
    while (cmd_ready !== 1'b1);
    cmd_valid     <= 1'b0;
    command_taken <= 1'b1;
  end

  // One fragment of three beats once the command is taken
  initial begin
    fin_tvalid = 1'b0;
    fin_tdata  = '0;
    fin_tkeep  = '0;
    fin_tlast  = 1'b0;
    fin_tid    = '0;
    fin_tuser  = '0;
    build_extent();
    wait (command_taken);
    @(posedge clk_flash);
    for (int beat = 0; beat < 3; beat++) begin
      fin_tvalid <= 1'b1;
      fin_tid    <= TAG;
      fin_tuser  <= 13'd0;
      fin_tlast  <= (beat == 2);
      fin_tkeep  <= (beat == 2) ? 16'h03FF : 16'hFFFF;
      for (int index = 0; index < 16; index++)
        fin_tdata[8*index +: 8] <= (16*beat + index < EXTENT_BYTES) ? extent[16*beat + index] : 8'h00;
      do
        @(posedge clk_flash);
      while (fin_tready !== 1'b1);
    end
    fin_tvalid <= 1'b0;
    fin_tlast  <= 1'b0;
  end

  // ==========================================================================
  // End
  // ==========================================================================

  initial begin
    errors     = 0;
    core_cycle = 0;
    beats      = 0;
    block_done = 1'b0;
    data_ok    = 1'b1;
    fork
      wait (block_done);
      wait (core_cycle >= WATCHDOG);
    join_any
    disable fork;
    repeat (100) @(posedge clk_core);

    if (!block_done)
      report($sformatf("no block after %0d clk_core cycles, %0d beats", core_cycle, beats));
    else if (block_status !== 2'd0 || !data_ok)
      report($sformatf("block status %0d, data %s", block_status, data_ok ? "right" : "wrong"));
    $display("top power-up: %0d clk_core cycles, %0d host beats, %0d errors", core_cycle, beats, errors);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
