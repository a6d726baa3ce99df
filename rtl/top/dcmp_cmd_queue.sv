// ============================================================================
// dcmp_cmd_queue.sv : command intake, slot allocation and command order
// ============================================================================

module dcmp_cmd_queue (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           cmd_valid,
  output logic           cmd_ready,
  // Bits 63:22 of a command are reserved and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]    cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [7:0]     slot_alloc,
  output logic [63:0]    slot_tag,
  output logic [111:0]   slot_length,
  input  logic [7:0]     slot_release,

  output logic           head_valid,
  output logic [2:0]     head_slot,
  input  logic           head_pop
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic           ready_q;
  logic           accept;
  logic           tag_held;
  logic [7:0]     tag_match;
  logic [13:0]    length_field;
  logic [13:0]    length_value;
  logic [7:0]     slot_load;
  logic [2:0]     alloc_slot;

  logic [2:0]     order [8];
  logic [2:0]     head_ptr;
  logic [2:0]     tail_ptr;
  logic [3:0]     depth;

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Ready is registered from the command on the port in the cycle before,
  // because the port budgets leave no time for the tag compare between
  // cmd_data and cmd_ready. The scheduler holds a command until it is
  // taken, so the check stays valid. Ready drops for a cycle after each
  // command so that the next one is checked against its own tag.
  always_comb begin
    for (int s = 0; s < 8; s++)
      tag_match[s] = slot_alloc[s] && (slot_tag[8*s +: 8] == cmd_data[7:0]);
  end

  assign tag_held  = |tag_match;
  assign accept    = cmd_valid && ready_q;
  assign cmd_ready = ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= cmd_valid && !accept && !(&slot_alloc) && !tag_held;
  end

  // ==========================================================================
  // Slot allocation
  // ==========================================================================

  always_comb begin
    alloc_slot = '0;
    for (int s = 7; s >= 0; s--) begin
      if (!slot_alloc[s])
        alloc_slot = 3'(s);
    end
  end

  // A length of 0 or above 8,192 is taken as 8,192
  assign length_field = cmd_data[21:8];
  assign length_value = ((length_field == 14'd0) || (length_field > 14'd8192)) ? 14'd8192
                                                                               : length_field;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_alloc <= '0;
    else begin
      for (int s = 0; s < 8; s++) begin
        if (accept && (alloc_slot == 3'(s)))
          slot_alloc[s] <= 1'b1;
        else if (slot_release[s])
          slot_alloc[s] <= 1'b0;
      end
    end
  end

  // Tag and length of each slot. These take cmd_data straight from a port,
  // so they use enable flops rather than a clock gate: a testbench that
  // drives the port from a process woken by the clock edge would otherwise
  // race the gated clock in simulation.
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [7:0]  tag_q;
    logic [13:0] length_q;

    assign slot_load[s] = accept && (alloc_slot == 3'(s));

    always_ff @(posedge clk) begin
      if (slot_load[s]) begin
        tag_q    <= cmd_data[7:0];
        length_q <= length_value;
      end
    end

    assign slot_tag[8*s +: 8]      = tag_q;
    assign slot_length[14*s +: 14] = length_q;
  end

  // ==========================================================================
  // Command order
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (accept)
      order[tail_ptr] <= alloc_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= '0;
      tail_ptr <= '0;
      depth    <= '0;
    end
    else begin
      if (accept)
        tail_ptr <= tail_ptr + 3'd1;
      if (head_pop)
        head_ptr <= head_ptr + 3'd1;
      if (accept && !head_pop)
        depth <= depth + 4'd1;
      else if (head_pop && !accept)
        depth <= depth - 4'd1;
    end
  end

  assign head_valid = depth != 4'd0;
  assign head_slot  = order[head_ptr];

endmodule
