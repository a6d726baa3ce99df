// ============================================================================
// dcmp_buf_bank.sv : eight reassembly banks with registered inputs
// ============================================================================

module dcmp_buf_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   write_bank,
  input  logic [7:0]   write_row,
  input  logic [255:0] write_data,
  output logic [255:0] write_held,
  input  logic [7:0]   read_bank,
  input  logic [7:0]   read_row,
  output logic [255:0] read_data
);

  logic [7:0]   access_q;
  logic [7:0]   write_q;
  logic [7:0]   write_row_q;
  logic [7:0]   read_row_q;
  logic [255:0] data_q;
  logic         data_clk;
  logic [7:0]   pick_access;
  logic [7:0]   pick_output;
  logic [7:0]   bank_row [8];
  logic [255:0] bank_out [8];
  logic [255:0] pair_out [4];

  // ==========================================================================
  // Bank input registers
  // ==========================================================================

  // At most one write and one read reach the banks in a cycle, so the write
  // data and the two rows are single registers shared by all banks. Hold
  // delay is then added once ahead of each fanout. The macro's 218 ps
  // access and its setup each get a cycle of their own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q    <= '0;
      pick_access <= '0;
      pick_output <= '0;
    end
    else begin
      access_q    <= write_bank | read_bank;
      pick_access <= read_bank;
      pick_output <= pick_access;
    end
  end

  always_ff @(posedge clk) begin
    write_q     <= write_bank;
    write_row_q <= write_row;
    read_row_q  <= read_row;
  end

  dcmp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|write_bank),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= write_data;
  end

  assign write_held = data_q;

  always_comb begin
    for (int k = 0; k < 8; k++)
      bank_row[k] = write_q[k] ? write_row_q : read_row_q;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  fakeram7_256x256 u_bank0 (
    .clk     (clk),
    .ce_in   (access_q[0]),
    .we_in   (write_q[0]),
    .addr_in (bank_row[0]),
    .wd_in   (data_q),
    .rd_out  (bank_out[0])
  );

  fakeram7_256x256 u_bank1 (
    .clk     (clk),
    .ce_in   (access_q[1]),
    .we_in   (write_q[1]),
    .addr_in (bank_row[1]),
    .wd_in   (data_q),
    .rd_out  (bank_out[1])
  );

  fakeram7_256x256 u_bank2 (
    .clk     (clk),
    .ce_in   (access_q[2]),
    .we_in   (write_q[2]),
    .addr_in (bank_row[2]),
    .wd_in   (data_q),
    .rd_out  (bank_out[2])
  );

  fakeram7_256x256 u_bank3 (
    .clk     (clk),
    .ce_in   (access_q[3]),
    .we_in   (write_q[3]),
    .addr_in (bank_row[3]),
    .wd_in   (data_q),
    .rd_out  (bank_out[3])
  );

  fakeram7_256x256 u_bank4 (
    .clk     (clk),
    .ce_in   (access_q[4]),
    .we_in   (write_q[4]),
    .addr_in (bank_row[4]),
    .wd_in   (data_q),
    .rd_out  (bank_out[4])
  );

  fakeram7_256x256 u_bank5 (
    .clk     (clk),
    .ce_in   (access_q[5]),
    .we_in   (write_q[5]),
    .addr_in (bank_row[5]),
    .wd_in   (data_q),
    .rd_out  (bank_out[5])
  );

  fakeram7_256x256 u_bank6 (
    .clk     (clk),
    .ce_in   (access_q[6]),
    .we_in   (write_q[6]),
    .addr_in (bank_row[6]),
    .wd_in   (data_q),
    .rd_out  (bank_out[6])
  );

  fakeram7_256x256 u_bank7 (
    .clk     (clk),
    .ce_in   (access_q[7]),
    .we_in   (write_q[7]),
    .addr_in (bank_row[7]),
    .wd_in   (data_q),
    .rd_out  (bank_out[7])
  );

  // ==========================================================================
  // Read select
  // ==========================================================================

  // The output of a bank is valid only in the cycle after its access, so
  // the select is the read's bank delayed by two cycles. No pick gives zero.
  // Each bank pair has a select of its own, which synthesis keeps as a
  // module, so that no gate joins two pairs and each select can be placed
  // at the mouth of its pair's channel.
  dcmp_pair_select u_pair0 (
    .pick  (pick_output[1:0]),
    .data0 (bank_out[0]),
    .data1 (bank_out[1]),
    .out   (pair_out[0])
  );

  dcmp_pair_select u_pair1 (
    .pick  (pick_output[3:2]),
    .data0 (bank_out[2]),
    .data1 (bank_out[3]),
    .out   (pair_out[1])
  );

  dcmp_pair_select u_pair2 (
    .pick  (pick_output[5:4]),
    .data0 (bank_out[4]),
    .data1 (bank_out[5]),
    .out   (pair_out[2])
  );

  dcmp_pair_select u_pair3 (
    .pick  (pick_output[7:6]),
    .data0 (bank_out[6]),
    .data1 (bank_out[7]),
    .out   (pair_out[3])
  );

  assign read_data = pair_out[0] | pair_out[1] | pair_out[2] | pair_out[3];

endmodule
