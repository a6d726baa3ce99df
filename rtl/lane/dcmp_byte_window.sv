// ============================================================================
// dcmp_byte_window.sv : two-line byte window of the stream
// ============================================================================

module dcmp_byte_window (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         load,
  input  logic         load_half,
  input  logic [255:0] load_data,
  input  logic [5:0]   position,
  output logic [175:0] window_bytes
);

  logic [511:0] window;
  logic [2:0]   word_index [4];
  logic [255:0] word_span;
  
  // Line storage, line k in half k mod 2
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic         half_clk;
    logic [255:0] stored;

    dcmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load && (load_half == 1'(h))),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      stored <= load_data;
    end

    assign window[256*h +: 256] = stored;
  end

  // Four words from the current one, then the byte shift
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      word_index[k] = position[5:3] + 3'(k);
      word_span[64*k +: 64] = window[64*word_index[k] +: 64];
    end
    window_bytes = 176'(word_span >> {position[2:0], 3'b000});
  end

endmodule
