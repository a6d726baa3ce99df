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

  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [WIDTH-1:0] entry [4];

  // Entry storage
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    dcmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[e] = stored;
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end
    else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_data  = entry[read_pointer];

endmodule
