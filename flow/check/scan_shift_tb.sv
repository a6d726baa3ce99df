// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                  clk;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;

  // Every clock root gets the shift clock. Functional inputs stay low,
  // because a flop with scan_en high takes only its scan input.
`ifdef SCAN_LEVEL_TOP
  dcmp_top dut (
    .clk_core    (clk),
    .clk_flash   (clk),
    .clk_fab     (clk),
    .rst_core_n  (1'b0),
    .rst_flash_n (1'b0),
    .rst_fab_n   (1'b0),
    .fin_tvalid  (1'b0),
    .fin_tdata   ('0),
    .fin_tkeep   ('0),
    .fin_tlast   (1'b0),
    .fin_tid     ('0),
    .fin_tuser   ('0),
    .cmd_valid   (1'b0),
    .cmd_data    ('0),
    .hst_tready  (1'b0),
    .ahb_hsel    (1'b0),
    .ahb_haddr   ('0),
    .ahb_htrans  ('0),
    .ahb_hwrite  (1'b0),
    .ahb_hsize   ('0),
    .ahb_hwdata  ('0),
    .ahb_hready  (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  dcmp_lane dut (
    .clk_core    (clk),
    .rst_core_n  (1'b0),
    .rbus_valid  (1'b0),
    .rbus_first  (1'b0),
    .rbus_last   (1'b0),
    .rbus_abort  (1'b0),
    .rbus_tag    ('0),
    .rbus_length ('0),
    .rbus_data   ('0),
    .lout_credit (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // ==========================================================================
  // Pattern and check
  // ==========================================================================

  // The bit driven before rising edge n reaches the last flop at edge
  // n + length - 1, so scan_out shows it until edge n + length.
  int          longest;
  int          cycles;
  logic [31:0] state [SCAN_PORTS];
  bit          sent  [SCAN_PORTS][$];
  int          checked [SCAN_PORTS];
  int          errors  [SCAN_PORTS];
  int          unknown [SCAN_PORTS];
  int          failed;

  function automatic logic [31:0] next_state(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    clk     = 1'b0;
    scan_in = '0;
    longest = 0;
    for (int chain = 0; chain < SCAN_PORTS; chain++) begin
      state[chain]   = 32'h9E3779B9 ^ (32'(chain + 1) * 32'h85EBCA6B);
      checked[chain] = 0;
      errors[chain]  = 0;
      unknown[chain] = 0;
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    end

    // Every chain sees at least its own length of pattern after it fills
    cycles = 2 * longest + 64;
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      for (int chain = 0; chain < SCAN_PORTS; chain++) begin
        state[chain]   = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;

      // After edge e the output holds the bit sent before edge e - length + 1
      for (int chain = 0; chain < SCAN_PORTS; chain++) begin
        int bit_index;
        bit_index = edge_index - CHAIN_LENGTH[chain];
        if (bit_index >= 0) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          else if (scan_out[chain] !== (sent[chain][bit_index] ^ CHAIN_INVERTS[chain]))
            errors[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < SCAN_PORTS; chain++) begin
      $display("chain %2d: %4d flops, %s, %4d bits checked, %4d wrong, %4d unknown", chain,
               CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverted" : "not inverted",
               checked[chain], errors[chain], unknown[chain]);
      if (checked[chain] == 0 || errors[chain] != 0 || unknown[chain] != 0)
        failed++;
    end
    if (failed == 0)
      $display("SCAN PASS %0d chains", SCAN_PORTS);
    else
      $display("SCAN FAIL %0d of %0d chains", failed, SCAN_PORTS);
    $finish;
  end

endmodule
