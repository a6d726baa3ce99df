// ============================================================================
// dcmp_packer.sv : lane words to host beats
// ============================================================================

module dcmp_packer (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic [3:0]     lout_valid,
  input  logic [3:0]     lout_last,
  input  logic [31:0]    lout_tag,
  input  logic [7:0]     lout_status,
  input  logic [255:0]   lout_data,
  output logic [3:0]     lout_credit,

  output logic           hst_tvalid,
  input  logic           hst_tready,
  output logic [255:0]   hst_tdata,
  output logic           hst_tlast,
  output logic [7:0]     hst_tid,
  output logic [1:0]     hst_tuser,

  output logic           done_valid,
  output logic [1:0]     done_lane,
  output logic [1:0]     done_status
);

  localparam int LANES = 4;
  localparam int SLOTS = 3;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic [LANES-1:0]          beat_ready;
  logic [LANES-1:0]          grant;
  logic [LANES-1:0]          take;
  logic [LANES-1:0][255:0]   lane_data;
  logic [LANES-1:0]          lane_last;
  logic [LANES-1:0][7:0]     lane_tag;
  logic [LANES-1:0][1:0]     lane_status;

  logic [1:0]                last_served;
  logic [1:0]                grant_lane;
  logic                      any_ready;
  logic                      load;
  logic                      out_clk;
  logic [1:0]                out_lane;

  logic [255:0]              next_data;
  logic                      next_last;
  logic [7:0]                next_tag;
  logic [1:0]                next_status;

  // ==========================================================================
  // Lane buffers
  // ==========================================================================

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic                in_valid;
    logic                in_last;
    logic [7:0]          in_tag;
    logic [1:0]          in_status;
    logic [63:0]         in_data;

    logic [1:0]          write_slot;
    logic [1:0]          write_word;
    logic [1:0]          read_slot;
    logic [1:0]          full_beats;
    logic [1:0]          beats_next;
    logic                ready;
    logic [3:0]          owed;
    logic                credit;
    logic                beat_done;

    logic [SLOTS-1:0][255:0] slot_data;
    logic [SLOTS-1:0]        slot_last;
    logic [SLOTS-1:0][7:0]   slot_tag;
    logic [SLOTS-1:0][1:0]   slot_status;

    // Input register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid <= 1'b0;
      end
      else begin
        in_valid <= lout_valid[k];
      end
    end

    always_ff @(posedge clk) begin
      in_last   <= lout_last[k];
      in_tag    <= lout_tag[8*k +: 8];
      in_status <= lout_status[2*k +: 2];
      in_data   <= lout_data[64*k +: 64];
    end

    // Word storage, one clock gate per word. The fourth word of a beat
    // also holds the beat's tag, last flag and status.
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      for (genvar w = 0; w < 4; w++) begin : g_word
        logic        word_clk;
        logic [63:0] word;

        dcmp_clock_gate u_gate (
          .clk         (clk),
          .enable      (in_valid && write_slot == 2'(s) && write_word == 2'(w)),
          .test_enable (scan_en),
          .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
          word <= in_data;
        end

        assign slot_data[s][64*w +: 64] = word;

        if (w == 3) begin : g_tail
          logic       last;
          logic [7:0] tag;
          logic [1:0] status;

          always_ff @(posedge word_clk) begin
            last   <= in_last;
            tag    <= in_tag;
            status <= in_last ? in_status : 2'd0;
          end

          assign slot_last[s]   = last;
          assign slot_tag[s]    = tag;
          assign slot_status[s] = status;
        end
      end
    end

    // Pointers and beat count
    assign beat_done  = in_valid && (write_word == 2'd3);
    assign beats_next = full_beats + {1'b0, beat_done} - {1'b0, take[k]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot <= 2'd0;
        write_word <= 2'd0;
        read_slot  <= 2'd0;
        full_beats <= 2'd0;
        ready      <= 1'b0;
      end
      else begin
        if (in_valid) begin
          write_word <= write_word + 2'd1;
        end
        if (beat_done) begin
          write_slot <= (write_slot == 2'(SLOTS - 1)) ? 2'd0 : write_slot + 2'd1;
        end
        if (take[k]) begin
          read_slot <= (read_slot == 2'(SLOTS - 1)) ? 2'd0 : read_slot + 2'd1;
        end
        full_beats <= beats_next;
        ready      <= (beats_next != 2'd0);
      end
    end

    // Held as a flop of its own because it starts the round robin
    assign beat_ready[k] = ready;

    // Credit return. A taken beat frees four words at once, and the credit
    // wire carries one a cycle, so the rest wait in the owed count.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        owed   <= 4'd0;
        credit <= 1'b0;
      end
      else begin
        credit <= take[k] || (owed != 4'd0);
        if (take[k]) begin
          owed <= owed + 4'd3;
        end
        else if (owed != 4'd0) begin
          owed <= owed - 4'd1;
        end
      end
    end

    assign lout_credit[k] = credit;

    // Oldest beat
    always_comb begin
      lane_data[k]   = slot_data[0];
      lane_last[k]   = slot_last[0];
      lane_tag[k]    = slot_tag[0];
      lane_status[k] = slot_status[0];
      for (int s = 1; s < SLOTS; s++) begin
        if (read_slot == 2'(s)) begin
          lane_data[k]   = slot_data[s];
          lane_last[k]   = slot_last[s];
          lane_tag[k]    = slot_tag[s];
          lane_status[k] = slot_status[s];
        end
      end
    end
  end

  // ==========================================================================
  // Round robin
  // ==========================================================================

  // The grant depends on registered state only, so hst_tready reaches the
  // pointer and count updates through one gate and the output register
  // only through its clock gate enable.
  always_comb begin
    grant      = '0;
    grant_lane = last_served;
    for (int step = 1; step <= LANES; step++) begin
      if (grant == '0 && beat_ready[2'(last_served + 2'(step))]) begin
        grant_lane                        = 2'(last_served + 2'(step));
        grant[2'(last_served + 2'(step))] = 1'b1;
      end
    end
  end

  assign any_ready = |beat_ready;
  assign load      = any_ready && (!hst_tvalid || hst_tready);
  assign take      = grant & {LANES{load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= 2'd3;
    end
    else if (load) begin
      last_served <= grant_lane;
    end
  end

  // Lane select
  always_comb begin
    next_data   = '0;
    next_last   = 1'b0;
    next_tag    = '0;
    next_status = '0;
    for (int k = 0; k < LANES; k++) begin
      if (grant[k]) begin
        next_data   = next_data   | lane_data[k];
        next_last   = next_last   | lane_last[k];
        next_tag    = next_tag    | lane_tag[k];
        next_status = next_status | lane_status[k];
      end
    end
  end

  // ==========================================================================
  // Host beat register
  // ==========================================================================

  dcmp_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    hst_tdata <= next_data;
    hst_tlast <= next_last;
    hst_tid   <= next_tag;
    hst_tuser <= next_last ? next_status : 2'd0;
    out_lane  <= grant_lane;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hst_tvalid <= 1'b0;
    end
    else begin
      hst_tvalid <= any_ready || (hst_tvalid && !hst_tready);
    end
  end

  // ==========================================================================
  // Block done events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
    end
    else begin
      done_valid <= hst_tvalid && hst_tready && hst_tlast;
    end
  end

  always_ff @(posedge clk) begin
    done_lane   <= out_lane;
    done_status <= hst_tuser;
  end

endmodule
