// ============================================================================
// dcmp_lane_tb.sv : self-checking testbench of the decoder lane
// ============================================================================

`timescale 1ns/1ps

module dcmp_lane_tb;

  import dcmp_lane_tb_pkg::*;

  // ==========================================================================
  // Credits and limits
  // ==========================================================================

  localparam int LINE_CREDITS = 8;
  localparam int WORD_CREDITS = 12;
  localparam int ERROR_LIMIT  = 12;

  // ==========================================================================
  // Clock
  // ==========================================================================

  real  period_ns;
  logic clk_core;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         rst_core_n;
  logic         rbus_valid;
  logic         rbus_first;
  logic         rbus_last;
  logic         rbus_abort;
  logic [7:0]   rbus_tag;
  logic [13:0]  rbus_length;
  logic [255:0] rbus_data;
  logic         rbus_credit;
  logic         lout_valid;
  logic         lout_last;
  logic [7:0]   lout_tag;
  logic [1:0]   lout_status;
  logic [63:0]  lout_data;
  logic         lout_credit;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  dcmp_lane dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rbus_valid  (rbus_valid),
    .rbus_first  (rbus_first),
    .rbus_last   (rbus_last),
    .rbus_abort  (rbus_abort),
    .rbus_tag    (rbus_tag),
    .rbus_length (rbus_length),
    .rbus_data   (rbus_data),
    .rbus_credit (rbus_credit),
    .lout_valid  (lout_valid),
    .lout_last   (lout_last),
    .lout_tag    (lout_tag),
    .lout_status (lout_status),
    .lout_data   (lout_data),
    .lout_credit (lout_credit),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string test_name;
  int    seed;
  bit    check_bound;
  bit    input_gaps;
  bit    bus_junk;
  bit    beat_delays;
  bit    host_stalls;
  int    watchdog_cycles;
  int    error_count;

  dcmp_lane_stimulus stimulus;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  int   cycle;
  int   reset_hold;
  int   resume_extent;
  bit   reset_seen_low;

  // Read bus
  int   line_credits;
  int   drive_extent;
  int   drive_line;
  int   drive_gap;
  int   first_line_cycle;
  int   lines_sent;
  int   lines_at_release;
  int   resets_requested;

  // Output side and packer model
  int   check_extent;
  int   check_word;
  int   words_outstanding;
  int   packer_words;
  int   packer_wait;
  int   credit_pulses;
  int   stall_left;
  int   last_word_cycle;
  int   word_cycle [BLOCK_WORDS];
  int   blocks_done;

  // Throughput bound
  int   bound_checked;
  int   bound_misses;
  int   bound_slack_min;

  // $finish takes effect at the end of the time step, so later reports in
  // the same step are counted but not printed.
  function automatic void report(string message);
    error_count++;
    if (error_count > ERROR_LIMIT)
      return;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int sequence_of_byte(int extent, int position);
    for (int index = 0; index < stimulus.sequence_count[extent]; index++)
      if (stimulus.sequence_end[extent][index] > position)
        return index;
    return -1;
  endfunction

  function automatic string describe_sequence(int extent, int index);
    if (index < 0)
      return "no sequence (zero fill)";
    return $sformatf("sequence %0d (L=%0d M=%0d offset=%0d, ends at byte %0d)", index,
                     stimulus.sequence_literals[extent][index], stimulus.sequence_match[extent][index],
                     stimulus.sequence_offset[extent][index], stimulus.sequence_end[extent][index]);
  endfunction

  // --------------------------------------------------------------------------
  // Throughput bound per sequence
  // --------------------------------------------------------------------------

  // Sequence k ends at byte E(k) and may take ceil(n/8)+1 cycles. Word
  // E(j)/8 cannot be complete before the cycle after sequence j, and word
  // E(k)/8-1 is complete by the last cycle of sequence k, so with a free
  // output side their output cycles differ by at most the sum of the bounds
  // of sequences j+1 to k, less one. Windows of up to 64 sequences are
  // checked, because a lane that sends a sequence's words in a burst hides
  // its idle cycles from short windows. The last word waits for the CRC and
  // is left out.
  localparam int BOUND_WINDOW = 64;

  function automatic int sequence_cost(int extent, int index);
    int bytes;
    bytes = stimulus.sequence_end[extent][index]
            - ((index == 0) ? 0 : stimulus.sequence_end[extent][index - 1]);
    return (bytes + 7) / 8 + 1;
  endfunction

  function automatic void check_block_bound(int extent);
    int  words_k;
    int  words_j;
    int  allowed;
    int  measured;
    int  slack;
    int  worst_slack;
    int  worst_j;
    for (int k = 1; k < stimulus.sequence_count[extent]; k++) begin
      words_k = stimulus.sequence_end[extent][k] / 8;
      if (words_k < 1 || words_k - 1 > BLOCK_WORDS - 2)
        continue;
      allowed     = sequence_cost(extent, k);
      worst_slack = 1 << 30;
      worst_j     = -1;
      for (int j = k - 1; j >= 0 && j >= k - BOUND_WINDOW; j--) begin
        words_j = stimulus.sequence_end[extent][j] / 8;
        if (words_j <= words_k - 1) begin
          measured = word_cycle[words_k - 1] - word_cycle[words_j];
          slack    = allowed - 1 - measured;
          bound_checked++;
          if (slack < worst_slack) begin
            worst_slack = slack;
            worst_j     = j;
          end
        end
        allowed += sequence_cost(extent, j);
      end
      if (worst_j >= 0 && worst_slack < bound_slack_min)
        bound_slack_min = worst_slack;
      if (worst_slack < 0) begin
        bound_misses++;
        if (check_bound)
          report($sformatf("extent %0d: sequences %0d to %0d took %0d cycles over their bound; last %s",
                           extent, worst_j + 1, k, -worst_slack, describe_sequence(extent, k)));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Output word check
  // --------------------------------------------------------------------------

  function automatic void check_word_out();
    int          base;
    logic [7:0]  got;
    logic [7:0]  want;
    bit          data_ok;
    logic [63:0] want_word;
    logic [1:0]  want_status;
    bit          want_last;

    if (words_outstanding >= WORD_CREDITS)
      report("output word sent with no credit left");
    words_outstanding++;
    packer_words++;

    if (check_extent >= stimulus.extent_total) begin
      report($sformatf("unexpected output word, tag %02h", lout_tag));
      return;
    end

    base      = check_word * 8;
    data_ok   = 1'b1;
    want_word = '0;
    for (int index = 0; index < 8; index++) begin
      got  = lout_data[8*index +: 8];
      want = stimulus.expect_bytes[check_extent][base + index];
      want_word[8*index +: 8] = want;
      if (got !== want && !(stimulus.expect_loose[check_extent][base + index] && got === 8'h00))
        data_ok = 1'b0;
    end
    want_last   = (check_word == BLOCK_WORDS - 1);
    want_status = want_last ? stimulus.expect_status[check_extent] : STATUS_OK;

    if (!data_ok)
      report($sformatf("extent %0d (%s) word %0d: data %016h, expected %016h; %s",
                       check_extent, stimulus.extent_label[check_extent], check_word, lout_data, want_word,
                       describe_sequence(check_extent, sequence_of_byte(check_extent, base))));
    if (lout_tag !== stimulus.extent_tag[check_extent])
      report($sformatf("extent %0d word %0d: tag %02h, expected %02h",
                       check_extent, check_word, lout_tag, stimulus.extent_tag[check_extent]));
    if (lout_last !== want_last)
      report($sformatf("extent %0d word %0d: last %b, expected %b",
                       check_extent, check_word, lout_last, want_last));
    if (lout_status !== want_status)
      report($sformatf("extent %0d (%s) word %0d: status %0d, expected %0d",
                       check_extent, stimulus.extent_label[check_extent], check_word, lout_status, want_status));

    word_cycle[check_word] = cycle;
    last_word_cycle        = cycle;
    check_word++;
    if (check_word == BLOCK_WORDS) begin
      if (stimulus.extent_timed[check_extent] && !input_gaps && !beat_delays && !host_stalls)
        check_block_bound(check_extent);
      blocks_done++;
      check_extent++;
      check_word = 0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Read bus line
  // --------------------------------------------------------------------------

  task automatic drive_idle();
    rbus_valid <= 1'b0;
    if (bus_junk) begin
      rbus_first  <= stimulus.random_next() % 2 == 1;
      rbus_last   <= stimulus.random_next() % 2 == 1;
      rbus_abort  <= stimulus.random_next() % 2 == 1;
      rbus_tag    <= 8'(stimulus.random_next());
      rbus_length <= 14'(stimulus.random_next());
      rbus_data   <= {8{stimulus.random_next()}};
    end else begin
      rbus_first  <= 1'b0;
      rbus_last   <= 1'b0;
      rbus_abort  <= 1'b0;
      rbus_tag    <= 8'h00;
      rbus_length <= 14'd0;
      rbus_data   <= '0;
    end
  endtask

  task automatic drive_line_out();
    logic [255:0] data;
    int           index;
    int           lines;
    lines = stimulus.extent_lines(drive_extent);
    for (int byte_index = 0; byte_index < LINE_BYTES; byte_index++) begin
      index = drive_line * LINE_BYTES + byte_index;
      if (stimulus.extent_abort[drive_extent])
        data[8*byte_index +: 8] = 8'h00;
      else if (index < stimulus.extent_length[drive_extent])
        data[8*byte_index +: 8] = stimulus.extent_bytes[drive_extent][index];
      else
        data[8*byte_index +: 8] = 8'(stimulus.random_next());
    end
    rbus_valid  <= 1'b1;
    rbus_first  <= (drive_line == 0);
    rbus_last   <= (drive_line == lines - 1);
    rbus_abort  <= stimulus.extent_abort[drive_extent];
    rbus_tag    <= stimulus.extent_tag[drive_extent];
    rbus_length <= 14'(stimulus.extent_length[drive_extent]);
    rbus_data   <= data;
    if (first_line_cycle < 0)
      first_line_cycle = cycle;
    lines_sent++;
    line_credits--;
    drive_line++;
    if (drive_line == lines) begin
      drive_extent++;
      drive_line = 0;
    end
    if (input_gaps)
      drive_gap = stimulus.random_percent(70) ? 0
                : stimulus.random_percent(75) ? stimulus.random_range(1, 3)
                : stimulus.random_percent(90) ? stimulus.random_range(4, 20)
                : stimulus.random_range(30, 120);
  endtask

  // ==========================================================================
  // Cycle loop
  // ==========================================================================

  // Every input is driven with nonblocking assignments on the rising edge,
  // and every output is sampled on the same edge before the lane updates it.
  bit reset_low_before;

  always @(posedge clk_core) begin
    bit reset_now;
    bit reset_next;

    reset_now = rst_core_n;
    cycle++;
    if (cycle > watchdog_cycles) begin
      report($sformatf("watchdog: %0d cycles, extent %0d word %0d, %0d lines sent, %0d line credits, %0d words outstanding",
                       cycle, check_extent, check_word, lines_sent, line_credits, words_outstanding));
      $display("BENCH FAIL");
      $finish;
    end

    // Outputs. While the lane is in reset the packer and the read bus are in
    // reset too and ignore them; in the first cycle after release they must
    // be idle, or a word or credit from before the reset reaches a fresh top.
    if (reset_low_before && reset_now === 1'b1) begin
      if (lout_valid !== 1'b0 || rbus_credit !== 1'b0)
        report($sformatf("lout_valid %b, rbus_credit %b in the first cycle after a reset",
                         lout_valid, rbus_credit));
    end else if (reset_now === 1'b1) begin
      if (lout_valid !== 1'b0 && lout_valid !== 1'b1)
        report("lout_valid unknown");
      if (rbus_credit !== 1'b0 && rbus_credit !== 1'b1)
        report("rbus_credit unknown");
      if (lout_valid === 1'b1)
        check_word_out();
      if (rbus_credit === 1'b1) begin
        line_credits++;
        if (line_credits > LINE_CREDITS)
          report("rbus_credit returned a line that was never sent");
      end
      if (lout_credit === 1'b1)
        words_outstanding--;
    end
    reset_low_before = (reset_now !== 1'b1);

    // Reset request
    if (reset_hold > 0) begin
      reset_hold--;
      reset_next = 1'b0;
    end else begin
      reset_next = 1'b1;
    end
    rst_core_n <= reset_next;

    // The packer and the read bus restart with the lane
    if (reset_now !== 1'b1) begin
      reset_seen_low    = 1'b1;
      line_credits      = LINE_CREDITS;
      words_outstanding = 0;
      packer_words      = 0;
      packer_wait       = 0;
      credit_pulses     = 0;
      stall_left        = 0;
      drive_extent      = resume_extent;
      drive_line        = 0;
      drive_gap         = 0;
      check_extent      = resume_extent;
      check_word        = 0;
    end

    // Packer: a beat of four words leaves, then its credits return one a cycle
    if (stall_left > 0)
      stall_left--;
    else if (host_stalls && stimulus.random_range(0, 999) < 2)
      stall_left = stimulus.random_range(50, 400);
    if (packer_wait > 0)
      packer_wait--;
    else if (stall_left == 0 && packer_words >= 4) begin
      packer_words  -= 4;
      credit_pulses += 4;
      packer_wait    = beat_delays ? stimulus.random_range(0, 6) : 0;
    end
    if (reset_next && reset_now === 1'b1 && credit_pulses > 0) begin
      lout_credit <= 1'b1;
      credit_pulses--;
    end else begin
      lout_credit <= 1'b0;
    end

    // Read bus
    if (!reset_next) begin
      drive_idle();
    end else if (drive_gap > 0) begin
      drive_gap--;
      drive_idle();
    end else if (line_credits > 0 && drive_extent < stimulus.extent_total) begin
      if (reset_now !== 1'b1)
        lines_at_release++;
      drive_line_out();
    end else begin
      drive_idle();
    end
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic request_reset(int cycles, int next_extent);
    @(negedge clk_core);
    resume_extent = next_extent;
    reset_hold    = cycles;
    resets_requested++;
    wait_cycles(cycles + 1);
  endtask

  task automatic finish_run();
    if (check_extent != stimulus.extent_total)
      report($sformatf("run ended with %0d of %0d blocks", check_extent, stimulus.extent_total));
    if (line_credits != LINE_CREDITS)
      report($sformatf("%0d of %0d line credits returned at the end", line_credits, LINE_CREDITS));
    if (drive_extent != stimulus.extent_total)
      report("not every line was sent");
    if (lines_at_release != resets_requested + 1)
      report($sformatf("a line was offered in the first cycle after %0d of %0d resets",
                       lines_at_release, resets_requested + 1));
    $display("run %s seed %0d: %0d blocks checked, %0d lines, %0d cycles",
             test_name, seed, blocks_done, lines_sent, cycle);
    if (bound_checked > 0)
      $display("sequence bound: %0d windows, %0d sequences over, least slack %0d cycles%s",
               bound_checked, bound_misses, bound_slack_min, check_bound ? "" : " (not judged in this run)");
    if (test_name == "main" && error_count == 0)
      $display("FIGURE cycles %0d", last_word_cycle - first_line_cycle + 1);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic void build_run();
    case (test_name)

      "main": begin
        check_bound = 1'b1;
        stimulus.build_sweep_block("offset sweep, literal count outer", 1'b1, 6'b011111);
        stimulus.build_sweep_block("offset sweep, offset outer", 1'b0, 6'b101011);
        stimulus.build_random_block("random short sequences", PROFILE_SHORT);
        stimulus.build_random_block("random mixed sequences", PROFILE_MIXED);
      end

      "random": begin
        input_gaps  = 1'b1;
        bus_junk    = 1'b1;
        beat_delays = 1'b1;
        stimulus.build_random_block("random mixed sequences", PROFILE_MIXED);
        stimulus.build_random_block("random long sequences", PROFILE_LONG);
        stimulus.build_random_block("random mixed sequences", PROFILE_MIXED);
        stimulus.build_bypass_edge_block("offsets 25 to 48 at every source alignment");
      end

      "extensions": begin
        bus_junk = 1'b1;
        stimulus.build_extension_block("extension edges and long runs");
        stimulus.build_random_block("random long sequences", PROFILE_LONG);
        stimulus.build_format_block("stream ends after a match", FAULT_ENDS_AFTER_MATCH);
        stimulus.build_window_block("extension runs across the decode window");
        stimulus.build_bypass_edge_block("offsets 25 to 48 at every source alignment");
      end

      "stall": begin
        input_gaps  = 1'b1;
        beat_delays = 1'b1;
        host_stalls = 1'b1;
        stimulus.build_random_block("random mixed sequences", PROFILE_MIXED);
        stimulus.build_abort_line("abort line");
        stimulus.build_random_block("random long sequences", PROFILE_LONG);
        stimulus.build_bypass_edge_block("offsets 25 to 48 at every source alignment");
      end

      "reset": begin
        input_gaps = 1'b1;
        stimulus.build_random_block("random mixed sequences, six-cycle reset in mid-extent", PROFILE_MIXED);
        stimulus.build_random_block("random mixed sequences, two-cycle reset after three lines", PROFILE_MIXED);
        stimulus.build_random_block("random mixed sequences", PROFILE_MIXED);
        stimulus.build_random_block("random short sequences", PROFILE_SHORT);
      end

      "reset_pulse": begin
        input_gaps = 1'b1;
        stimulus.build_random_block("random mixed sequences, one-cycle reset in mid-extent", PROFILE_MIXED);
        stimulus.build_random_block("random mixed sequences, one-cycle reset after three lines", PROFILE_MIXED);
        stimulus.build_random_block("random short sequences", PROFILE_SHORT);
      end

      "crc_abort": begin
        stimulus.build_crc_block("CRC mismatch in trailer byte 0", stimulus.random_range(0, 7));
        stimulus.build_abort_line("abort line");
        stimulus.build_crc_block("CRC mismatch in trailer byte 3", stimulus.random_range(24, 31));
      end

      "format_offset": begin
        stimulus.build_format_block("offset 0", FAULT_OFFSET_ZERO);
        stimulus.build_format_block("offset 4,096", FAULT_OFFSET_FAR);
        stimulus.build_format_block("offset beyond the bytes produced", FAULT_OFFSET_HISTORY);
      end

      "format_overrun": begin
        stimulus.build_format_block("literal run past 8,192", FAULT_OVERRUN_LITERALS);
        stimulus.build_format_block("match past 8,192", FAULT_OVERRUN_MATCH);
        stimulus.build_format_block("literal after 8,192 bytes", FAULT_OVERRUN_AFTER_FULL);
      end

      "format_ends": begin
        stimulus.build_format_block("stream ends at 8,000 bytes or less", FAULT_ENDS_EARLY);
        stimulus.build_format_block("stream ends after a token", FAULT_ENDS_AFTER_TOKEN);
        stimulus.build_format_block("stream ends in a literal run", FAULT_ENDS_IN_LITERALS);
        stimulus.build_run_end_block("stream ends after a literal nibble of 15 and 9 bytes of 255", RUN_LITERAL, 9);
        stimulus.build_run_end_block("stream ends after a literal nibble of 15 and 10 bytes of 255", RUN_LITERAL, 10);
        stimulus.build_run_end_block("stream ends after a literal nibble of 15 and 11 bytes of 255", RUN_LITERAL, 11);
        stimulus.build_run_end_block("stream ends after a literal nibble of 15 and 13 bytes of 255", RUN_LITERAL, 13);
        stimulus.build_run_end_block("stream ends after an offset and 9 bytes of 255", RUN_MATCH_OFFSET, 9);
        stimulus.build_run_end_block("stream ends after a match token and 9 bytes of 255", RUN_MATCH_TOKEN, 9);
      end

      "format_truncated": begin
        stimulus.build_format_block("stream ends in an offset", FAULT_ENDS_IN_OFFSET);
        stimulus.build_format_block("stream ends in a literal extension", FAULT_ENDS_IN_LITERAL_EXTENSION);
        stimulus.build_format_block("stream ends in a match extension", FAULT_ENDS_IN_MATCH_EXTENSION);
        stimulus.build_run_end_block("stream ends after a literal nibble of 15 and 1 byte of 255", RUN_LITERAL, 1);
        stimulus.build_run_end_block("stream ends after a literal nibble of 15 and 2 bytes of 255", RUN_LITERAL, 2);
        stimulus.build_run_end_block("stream ends after a literal nibble of 15 and 3 bytes of 255", RUN_LITERAL, 3);
        stimulus.build_run_end_block("stream ends after a literal nibble of 15 and 4 bytes of 255", RUN_LITERAL, 4);
        stimulus.build_run_end_block("stream ends after an offset and 1 byte of 255", RUN_MATCH_OFFSET, 1);
        stimulus.build_run_end_block("stream ends after an offset and 3 bytes of 255", RUN_MATCH_OFFSET, 3);
        stimulus.build_run_end_block("stream ends after a match token and 2 bytes of 255", RUN_MATCH_TOKEN, 2);
      end

      "format_short": begin
        stimulus.build_format_block("extent of 1 to 3 bytes", FAULT_SHORT_EXTENT);
        stimulus.build_format_block("extent of 4 bytes", FAULT_EMPTY_STREAM);
        stimulus.build_random_block("random mixed sequences after errors", PROFILE_MIXED);
      end

      default: begin
        $display("ERROR unknown test '%s'", test_name);
        $display("BENCH FAIL");
        $finish;
      end

    endcase
  endfunction

  initial begin
    int stall_allowance;

    rst_core_n        = 1'b0;
    rbus_valid        = 1'b0;
    rbus_first        = 1'b0;
    rbus_last         = 1'b0;
    rbus_abort        = 1'b0;
    rbus_tag          = 8'h00;
    rbus_length       = 14'd0;
    rbus_data         = '0;
    lout_credit       = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;
    check_bound       = 1'b0;
    input_gaps        = 1'b0;
    bus_junk          = 1'b0;
    beat_delays       = 1'b0;
    host_stalls       = 1'b0;
    error_count       = 0;
    cycle             = 0;
    reset_hold        = 8;
    resume_extent     = 0;
    reset_seen_low    = 1'b0;
    reset_low_before  = 1'b0;
    line_credits      = LINE_CREDITS;
    drive_extent      = 0;
    drive_line        = 0;
    drive_gap         = 0;
    first_line_cycle  = -1;
    lines_sent        = 0;
    lines_at_release  = 0;
    resets_requested  = 0;
    check_extent      = 0;
    check_word        = 0;
    words_outstanding = 0;
    packer_words      = 0;
    packer_wait       = 0;
    credit_pulses     = 0;
    stall_left        = 0;
    last_word_cycle   = 0;
    blocks_done       = 0;
    bound_checked     = 0;
    bound_misses      = 0;
    bound_slack_min   = 1 << 30;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "main";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stimulus = new(seed);

    // Generator self-check: CRC-32C of "123456789" is E3069283
    begin
      logic [31:0] crc;
      string       text;
      text = "123456789";
      crc  = 32'hFFFFFFFF;
      for (int index = 0; index < text.len(); index++)
        crc = stimulus.crc_byte(crc, text[index]);
      if (~crc != 32'hE3069283) begin
        $display("ERROR CRC-32C check value %08h", ~crc);
        $display("BENCH FAIL");
        $finish;
      end
    end

    build_run();

    stall_allowance = host_stalls ? 12000 : 0;
    watchdog_cycles = 2000 + 3000 * stimulus.extent_total + stall_allowance;

    // Resets in mid-extent; a line is offered in the first cycle after each
    if (test_name == "reset") begin
      wait (check_extent == 0 && check_word >= 300);
      request_reset(6, 1);
      wait (drive_extent == 1 && drive_line >= 3);
      request_reset(2, 2);
    end
    if (test_name == "reset_pulse") begin
      wait (check_extent == 0 && check_word >= 300);
      request_reset(1, 1);
      wait (drive_extent == 1 && drive_line >= 3);
      request_reset(1, 2);
    end

    wait (reset_seen_low && check_extent == stimulus.extent_total);
    wait_cycles(64);
    finish_run();
  end

endmodule
