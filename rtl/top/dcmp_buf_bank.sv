// ============================================================================
// dcmp_buf_bank.sv : eight reassembly banks with registered inputs
// ============================================================================

module dcmp_buf_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   bank_access,
  input  logic [7:0]   bank_write,
  input  logic [63:0]  bank_row,
  input  logic         write_load,
  input  logic [255:0] write_data,
  output logic [255:0] write_held,
  input  logic [7:0]   read_pick,
  output logic [255:0] read_data
);

  logic [7:0]   access_q;
  logic [7:0]   write_q;
  logic [63:0]  row_q;
  logic [255:0] data_q;
  logic         data_clk;
  logic [7:0]   pick_access;
  logic [7:0]   pick_output;
  logic [255:0] bank_out [8];

  // ==========================================================================
  // Bank input registers
  // ==========================================================================

  // The macro inputs come straight from flops so that the 218 ps access and
  // the macro's setup each have a cycle of their own. The write data is one
  // register shared by all banks, so hold delay can be added ahead of its
  // fanout.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q    <= '0;
      pick_access <= '0;
      pick_output <= '0;
    end
    else begin
      access_q    <= bank_access;
      pick_access <= read_pick;
      pick_output <= pick_access;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= bank_write;
    row_q   <= bank_row;
  end

  dcmp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= write_data;
  end

  assign write_held = data_q;

  // ==========================================================================
  // Banks
  // ==========================================================================

  fakeram7_256x256 u_bank0 (
    .clk     (clk),
    .ce_in   (access_q[0]),
    .we_in   (write_q[0]),
    .addr_in (row_q[7:0]),
    .wd_in   (data_q),
    .rd_out  (bank_out[0])
  );

  fakeram7_256x256 u_bank1 (
    .clk     (clk),
    .ce_in   (access_q[1]),
    .we_in   (write_q[1]),
    .addr_in (row_q[15:8]),
    .wd_in   (data_q),
    .rd_out  (bank_out[1])
  );

  fakeram7_256x256 u_bank2 (
    .clk     (clk),
    .ce_in   (access_q[2]),
    .we_in   (write_q[2]),
    .addr_in (row_q[23:16]),
    .wd_in   (data_q),
    .rd_out  (bank_out[2])
  );

  fakeram7_256x256 u_bank3 (
    .clk     (clk),
    .ce_in   (access_q[3]),
    .we_in   (write_q[3]),
    .addr_in (row_q[31:24]),
    .wd_in   (data_q),
    .rd_out  (bank_out[3])
  );

  fakeram7_256x256 u_bank4 (
    .clk     (clk),
    .ce_in   (access_q[4]),
    .we_in   (write_q[4]),
    .addr_in (row_q[39:32]),
    .wd_in   (data_q),
    .rd_out  (bank_out[4])
  );

  fakeram7_256x256 u_bank5 (
    .clk     (clk),
    .ce_in   (access_q[5]),
    .we_in   (write_q[5]),
    .addr_in (row_q[47:40]),
    .wd_in   (data_q),
    .rd_out  (bank_out[5])
  );

  fakeram7_256x256 u_bank6 (
    .clk     (clk),
    .ce_in   (access_q[6]),
    .we_in   (write_q[6]),
    .addr_in (row_q[55:48]),
    .wd_in   (data_q),
    .rd_out  (bank_out[6])
  );

  fakeram7_256x256 u_bank7 (
    .clk     (clk),
    .ce_in   (access_q[7]),
    .we_in   (write_q[7]),
    .addr_in (row_q[63:56]),
    .wd_in   (data_q),
    .rd_out  (bank_out[7])
  );

  // ==========================================================================
  // Read select
  // ==========================================================================

  // The output of a bank is valid only in the cycle after its access, so
  // the select is the read's bank delayed by two cycles. No pick gives zero.
  always_comb begin
    read_data = '0;
    for (int k = 0; k < 8; k++) begin
      if (pick_output[k])
        read_data = read_data | bank_out[k];
    end
  end

endmodule
