// ============================================================================
// powerup_lane_tb.sv : four-state power-up check of the decoder lane
// ============================================================================

`timescale 1ns/1ps

module powerup_lane_tb;

  // The top holds rst_core_n low for at least 10 clk_flash cycles at
  // power-up, which is 13 clk_core cycles at the lane's port.
  localparam int RESET_CYCLES = 13;
  localparam int IDLE_CYCLES  = 300;
  localparam int WATCHDOG     = 6000;
  localparam int BLOCK_WORDS  = 1024;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk_core;
  logic         rst_core_n;
  logic         rbus_valid;
  logic         rbus_first;
  logic         rbus_last;
  logic         rbus_abort;
  logic [7:0]   rbus_tag;
  logic [13:0]  rbus_length;
  logic [255:0] rbus_data;
  logic         rbus_credit;
  logic         lout_valid;
  logic         lout_last;
  logic [7:0]   lout_tag;
  logic [1:0]   lout_status;
  logic [63:0]  lout_data;
  logic         lout_credit;
  logic [11:0]  scan_out;

  dcmp_lane dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rbus_valid  (rbus_valid),
    .rbus_first  (rbus_first),
    .rbus_last   (rbus_last),
    .rbus_abort  (rbus_abort),
    .rbus_tag    (rbus_tag),
    .rbus_length (rbus_length),
    .rbus_data   (rbus_data),
    .rbus_credit (rbus_credit),
    .lout_valid  (lout_valid),
    .lout_last   (lout_last),
    .lout_tag    (lout_tag),
    .lout_status (lout_status),
    .lout_data   (lout_data),
    .lout_credit (lout_credit),
    .scan_en     (1'b0),
    .scan_in     (12'd0),
    .scan_out    (scan_out)
  );

  initial begin
    clk_core = 1'b0;
    forever #0.5 clk_core = ~clk_core;
  end

  // ==========================================================================
  // Extent
  // ==========================================================================

  // One literal of A5, a match of 8,191 bytes at offset 1 (32 extension
  // bytes of 255 and one of 12), and a last token with no literals
  localparam int STREAM_BYTES = 38;
  localparam int EXTENT_BYTES = STREAM_BYTES + 4;

  logic [7:0] extent [64];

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
    for (int index = 0; index < 64; index++)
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
  // Checks
  // ==========================================================================

  int  cycle;
  bit  checking;
  int  errors;
  int  words;
  int  blocks;
  logic [1:0] statuses [2];
  bit  data_ok;

  task automatic report(string message);
    errors++;
    if (errors <= 10)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // The packer's side: each word's credit comes back four cycles later
  logic [3:0] credit_delay;

  always @(posedge clk_core) begin
    cycle++;
    if (checking) begin
      if ($isunknown(rbus_credit))
        report("rbus_credit unknown");
      if ($isunknown(lout_valid))
        report("lout_valid unknown");
      if ($isunknown({lout_last, lout_status}))
        report("lout_last or lout_status unknown");
      if (lout_valid === 1'b1) begin
        if ($isunknown({lout_tag, lout_data}))
          report("word with unknown tag or data");
        if (blocks == 1 && lout_data !== {8{8'hA5}})
          data_ok = 1'b0;
        words++;
        if (lout_last === 1'b1) begin
          if (blocks < 2)
            statuses[blocks] = lout_status;
          blocks++;
        end
      end
    end
    credit_delay <= {credit_delay[2:0], lout_valid === 1'b1};
    lout_credit  <= credit_delay[3];
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic send_line(bit first, bit last, bit abort, logic [7:0] tag, int length, int line);
    rbus_valid  <= 1'b1;
    rbus_first  <= first;
    rbus_last   <= last;
    rbus_abort  <= abort;
    rbus_tag    <= tag;
    rbus_length <= 14'(length);
    for (int index = 0; index < 32; index++)
      rbus_data[8*index +: 8] <= abort ? 8'h00 : extent[32*line + index];
    @(posedge clk_core);
    rbus_valid <= 1'b0;
  endtask

  initial begin
    rst_core_n   = 1'b0;
    rbus_valid   = 1'b0;
    rbus_first   = 1'b0;
    rbus_last    = 1'b0;
    rbus_abort   = 1'b0;
    rbus_tag     = 8'h00;
    rbus_length  = 14'd0;
    rbus_data    = '0;
    lout_credit  = 1'b0;
    credit_delay = 4'd0;
    cycle        = 0;
    checking     = 1'b0;
    errors       = 0;
    words        = 0;
    blocks       = 0;
    data_ok      = 1'b1;
    build_extent();

    // Power-up reset, released on a clock edge
    repeat (RESET_CYCLES) @(posedge clk_core);
    rst_core_n <= 1'b1;
    checking   <= 1'b1;

    // Idle, then an abort line and one extent
    repeat (IDLE_CYCLES) @(posedge clk_core);
    send_line(1'b1, 1'b1, 1'b1, 8'h3C, 1234, 0);
    send_line(1'b1, 1'b0, 1'b0, 8'hC3, EXTENT_BYTES, 0);
    send_line(1'b0, 1'b1, 1'b0, 8'hC3, EXTENT_BYTES, 1);

    fork
      wait (blocks == 2);
      repeat (WATCHDOG) @(posedge clk_core);
    join_any
    disable fork;
    repeat (100) @(posedge clk_core);

    if (blocks != 2 || words != 2 * BLOCK_WORDS)
      report($sformatf("%0d blocks and %0d words after %0d cycles, expected 2 and %0d",
                       blocks, words, cycle, 2 * BLOCK_WORDS));
    else if (statuses[0] !== 2'd3 || statuses[1] !== 2'd0 || !data_ok)
      report($sformatf("statuses %0d and %0d, expected 3 and 0; extent data %s",
                       statuses[0], statuses[1], data_ok ? "right" : "wrong"));
    $display("lane power-up: reset %0d cycles, %0d cycles checked, %0d words, %0d errors",
             RESET_CYCLES, cycle - RESET_CYCLES, words, errors);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
