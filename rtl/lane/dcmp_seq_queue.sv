// ============================================================================
// dcmp_seq_queue.sv : queue of parsed entries ahead of the copier
// ============================================================================

module dcmp_seq_queue #(
  parameter int WIDTH = 93
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [2:0]       count
);

  logic [2:0]       push_index;
  logic [WIDTH-1:0] entry [5];

  // Entries move one place towards the head on a pop, so the head that the
  // expander decodes comes straight from flops.
  assign push_index = pop ? count - 3'd1 : count;
  assign entry[4]   = '0;

  // Entry storage
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic             entry_clk;
    logic             take_push;
    logic             take_next;
    logic [WIDTH-1:0] stored;

    assign take_push = push && (push_index == 3'(e));
    assign take_next = pop && (count > 3'(e + 1));

    dcmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_push || take_next),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (take_push) begin
        stored <= push_data;
      end
      else begin
        stored <= entry[e + 1];
      end
    end

    assign entry[e] = stored;
  end

  // Count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end
    else begin
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_data  = entry[0];

endmodule
