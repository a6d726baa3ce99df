// ============================================================================
// dcmp_line_fifo.sv : read bus pin register and input line FIFO
// ============================================================================

module dcmp_line_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,
  input  logic         scan_en,
  input  logic         rbus_valid,
  input  logic         rbus_first,
  input  logic         rbus_last,
  input  logic         rbus_abort,
  input  logic [7:0]   rbus_tag,
  input  logic [13:0]  rbus_length,
  input  logic [255:0] rbus_data,
  output logic         rbus_credit,
  output logic         head_valid,
  output logic         head_first,
  output logic         head_last,
  output logic         head_abort,
  output logic [7:0]   head_tag,
  output logic [13:0]  head_length,
  output logic [255:0] head_data,
  input  logic         pop
);

  localparam int META_WIDTH = 25;

  logic                  pin_valid;
  logic [META_WIDTH-1:0] pin_meta;
  logic [255:0]          pin_data;
  logic                  pin_clk;
  logic [2:0]            write_pointer;
  logic [2:0]            read_pointer;
  logic [3:0]            count;
  logic [META_WIDTH-1:0] entry_meta [8];
  logic [255:0]          entry_data [8];
  logic [META_WIDTH-1:0] read_meta;

  // Pin register
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      pin_valid <= 1'b0;
    end
    else begin
      pin_valid <= rbus_valid;
    end
  end

  dcmp_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (rbus_valid),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_meta <= {rbus_first, rbus_last, rbus_abort, rbus_tag, rbus_length};
    pin_data <= rbus_data;
  end

  // Line storage
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic         entry_clk;
    logic [META_WIDTH-1:0] stored_meta;
    logic [255:0] stored_data;

    dcmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (pin_valid && (write_pointer == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_meta <= pin_meta;
      stored_data <= pin_data;
    end

    assign entry_meta[e] = stored_meta;
    assign entry_data[e] = stored_data;
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end
    else begin
      if (pin_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, pin_valid} - {3'd0, pop};
    end
  end

  // Head of the FIFO
  assign read_meta   = entry_meta[read_pointer];
  assign head_valid  = (count != 4'd0);
  assign head_first  = read_meta[24];
  assign head_last   = read_meta[23];
  assign head_abort  = read_meta[22];
  assign head_tag    = read_meta[21:14];
  assign head_length = read_meta[13:0];
  assign head_data   = entry_data[read_pointer];

  // One credit for each line taken. The flop is on the port's reset and
  // is masked while the local reset is still high, so no credit from before
  // a reset leaves after it.
  always_ff @(posedge clk) begin
    if (!pin_rst_n) begin
      rbus_credit <= 1'b0;
    end
    else begin
      rbus_credit <= pop && rst_n;
    end
  end

endmodule
