// ============================================================================
// dcmp_out_fifo.sv : output word FIFO and packer credits
// ============================================================================

module dcmp_out_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pin_rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        push_last,
  input  logic [1:0]  push_status,
  input  logic [7:0]  push_tag,
  output logic        full,
  output logic        lout_valid,
  output logic        lout_last,
  output logic [7:0]  lout_tag,
  output logic [1:0]  lout_status,
  output logic [63:0] lout_data,
  input  logic        lout_credit
);

  localparam int          WIDTH           = 75;
  localparam logic [3:0]  PACKER_CREDITS  = 4'd12;
  localparam logic [4:0]  LAST_ENTRY      = 5'(DEPTH - 1);

  logic [4:0]       write_pointer;
  logic [4:0]       read_pointer;
  logic [5:0]       count;
  logic [5:0]       count_next;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] head;
  logic             credit_pin;
  logic [3:0]       credits;
  logic             send;

  // Entry storage
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    dcmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 5'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_last, push_status, push_tag, push_data};
    end

    assign entry[e] = stored;
  end

  // Pointers, count and credits. Full is a flop because it heads the stall
  // tree of the copier.
  assign count_next = count + {5'd0, push} - {5'd0, send};
  assign send = (count != 6'd0) && (credits != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      count         <= 6'd0;
      full          <= 1'b0;
      credits       <= PACKER_CREDITS;
    end
    else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? 5'd0 : write_pointer + 5'd1;
      end
      if (send) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? 5'd0 : read_pointer + 5'd1;
      end
      count      <= count_next;
      full       <= (count_next == 6'(DEPTH));
      credits    <= credits + {3'd0, credit_pin} - {3'd0, send};
    end
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_pointer == 5'(e)) begin
        head = entry[e];
      end
    end
  end

  // Credit pin register
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      credit_pin <= 1'b0;
    end
    else begin
      credit_pin <= lout_credit;
    end
  end

  // Output register, on the port's reset and masked like the read bus
  // credit, so no word from before a reset leaves after it
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      lout_valid  <= 1'b0;
      lout_last   <= 1'b0;
      lout_status <= 2'd0;
      lout_tag    <= 8'd0;
    end
    else begin
      lout_valid <= send && rst_n;
      if (send) begin
        lout_last   <= head[74];
        lout_status <= head[73:72];
        lout_tag    <= head[71:64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      lout_data <= head[63:0];
    end
  end

endmodule
