// ============================================================================
// dcmp_dispatch.sv : extents to lanes, line reads and read bus
// ============================================================================

module dcmp_dispatch (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           head_valid,
  input  logic [2:0]     head_slot,
  output logic           head_pop,
  input  logic [7:0]     slot_complete,
  input  logic [7:0]     slot_aborted,
  input  logic [63:0]    slot_tag,
  input  logic [111:0]   slot_length,
  output logic [7:0]     slot_release,

  input  logic [7:0]     bank_busy,
  input  logic           read_busy,
  output logic [7:0]     read_bank,
  output logic [7:0]     read_row,
  input  logic [255:0]   read_data,

  output logic [3:0]     rbus_valid,
  output logic           rbus_first,
  output logic           rbus_last,
  output logic           rbus_abort,
  output logic [7:0]     rbus_tag,
  output logic [13:0]    rbus_length,
  output logic [255:0]   rbus_data,
  input  logic [3:0]     rbus_credit
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic [3:0]     lane_active;
  logic [3:0]     lane_abort;
  logic [2:0]     lane_slot [4];
  logic [7:0]     lane_line [4];
  logic [7:0]     lane_end [4];
  logic [3:0]     lane_credit [4];

  logic [3:0]     credit_q;
  logic [1:0]     assign_ptr;
  logic [3:0]     assign_pick;
  logic [1:0]     assign_lane;
  logic [7:0]     slot_end [8];
  logic [7:0]     head_end;

  logic [1:0]     issue_ptr;
  logic [3:0]     lane_final;
  logic [3:0]     eligible;
  logic [3:0]     issue_pick;
  logic [1:0]     issue_lane;
  logic           issue;
  logic           issue_abort;
  logic           issue_final;
  logic [2:0]     issue_slot;
  logic [7:0]     issue_line;

  logic           fetch_valid;
  logic [3:0]     fetch_lane;
  logic           fetch_first;
  logic           fetch_last;
  logic           fetch_abort;
  logic [2:0]     fetch_slot;

  logic           select_valid;
  logic [3:0]     select_lane;
  logic           select_first;
  logic           select_last;
  logic           select_abort;
  logic [7:0]     select_tag;
  logic [13:0]    select_length;

  logic           bus_clk;

  // ==========================================================================
  // Round robin
  // ==========================================================================

  function automatic logic [3:0] next_after(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant;
    logic [1:0] lane;
    grant = '0;
    for (int step = 1; step <= 4; step++) begin
      lane = last + 2'(step);
      if (request[lane] && (grant == 4'd0))
        grant[lane] = 1'b1;
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] grant);
    logic [1:0] index;
    index = '0;
    for (int k = 0; k < 4; k++) begin
      if (grant[k])
        index = index | 2'(k);
    end
    return index;
  endfunction

  // ==========================================================================
  // Lane assignment
  // ==========================================================================

  // The oldest command goes out once its extent is complete, to the next
  // free lane after the last one given an extent.
  assign assign_pick = next_after(~lane_active, assign_ptr);
  assign assign_lane = encode(assign_pick);
  assign head_pop    = head_valid && slot_complete[head_slot] && (lane_active != 4'hf);

  // Last line of each slot is ceil(length / 32) - 1. A length of 8,192 has
  // zero in its low 13 bits and wraps to 255.
  always_comb begin
    for (int s = 0; s < 8; s++)
      slot_end[s] = slot_length[14*s+5 +: 8] - {7'd0, slot_length[14*s +: 5] == 5'd0};
  end

  assign head_end = slot_end[head_slot];

  // ==========================================================================
  // Line issue
  // ==========================================================================

  // A lane with a credit may send its next line unless the line writer may
  // use that bank or the read select in this cycle. An aborted extent sends
  // one line without a bank access.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_final[k] = lane_abort[k] || (lane_line[k] == lane_end[k]);
      eligible[k]   = lane_active[k] && (lane_credit[k] != 4'd0) && !read_busy
                      && (lane_abort[k] || !bank_busy[lane_line[k][2:0]]);
    end
  end

  assign issue_pick  = next_after(eligible, issue_ptr);
  assign issue_lane  = encode(issue_pick);
  assign issue       = eligible != 4'd0;
  assign issue_abort = |(issue_pick & lane_abort);
  assign issue_final = |(issue_pick & lane_final);
  assign issue_slot  = lane_slot[issue_lane];
  assign issue_line  = lane_line[issue_lane];

  always_comb begin
    for (int k = 0; k < 8; k++)
      read_bank[k] = issue && !issue_abort && (issue_line[2:0] == 3'(k));
  end

  assign read_row = {issue_slot, issue_line[7:3]};

  // ==========================================================================
  // Lane state
  // ==========================================================================

  // Credits are registered on entry, as the lane's side is
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_q <= '0;
    else
      credit_q <= rbus_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_active  <= '0;
      assign_ptr   <= 2'd3;
      issue_ptr    <= 2'd3;
      slot_release <= '0;
      for (int k = 0; k < 4; k++)
        lane_credit[k] <= 4'd8;
    end
    else begin
      for (int k = 0; k < 4; k++) begin
        if (head_pop && assign_pick[k])
          lane_active[k] <= 1'b1;
        else if (issue && issue_pick[k] && issue_final)
          lane_active[k] <= 1'b0;
        lane_credit[k] <= lane_credit[k] - {3'd0, issue && issue_pick[k]} + {3'd0, credit_q[k]};
      end
      if (head_pop)
        assign_ptr <= assign_lane;
      if (issue)
        issue_ptr <= issue_lane;

      for (int t = 0; t < 8; t++) begin
        slot_release[t] <= 1'b0;
        for (int k = 0; k < 4; k++) begin
          if (issue && issue_pick[k] && lane_final[k] && (lane_slot[k] == 3'(t)))
            slot_release[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (head_pop && assign_pick[k]) begin
        lane_slot[k]  <= head_slot;
        lane_abort[k] <= slot_aborted[head_slot];
        lane_line[k]  <= '0;
        lane_end[k]   <= head_end;
      end
      else if (issue && issue_pick[k]) begin
        lane_line[k] <= lane_line[k] + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Read bus pipeline
  // ==========================================================================

  // fetch_*: the read is in the bank input register. select_*: the bank's
  // output is valid and passes the 8-to-1 select into the bus register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid  <= 1'b0;
      select_valid <= 1'b0;
      rbus_valid   <= '0;
      rbus_first   <= 1'b0;
      rbus_last    <= 1'b0;
      rbus_abort   <= 1'b0;
    end
    else begin
      fetch_valid  <= issue;
      select_valid <= fetch_valid;
      rbus_valid   <= select_valid ? select_lane : 4'd0;
      if (select_valid) begin
        rbus_first <= select_first;
        rbus_last  <= select_last;
        rbus_abort <= select_abort;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_lane  <= issue_pick;
      fetch_first <= issue_line == 8'd0;
      fetch_last  <= issue_final;
      fetch_abort <= issue_abort;
      fetch_slot  <= issue_slot;
    end
    if (fetch_valid) begin
      select_lane   <= fetch_lane;
      select_first  <= fetch_first;
      select_last   <= fetch_last;
      select_abort  <= fetch_abort;
      select_tag    <= slot_tag[8*fetch_slot +: 8];
      select_length <= slot_length[14*fetch_slot +: 14];
    end
  end

  dcmp_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  // An aborted line has no bank read, so the select gives zero data
  always_ff @(posedge bus_clk) begin
    rbus_tag    <= select_tag;
    rbus_length <= select_length;
    rbus_data   <= read_data;
  end

endmodule
