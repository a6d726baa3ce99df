// ============================================================================
// dcmp_top_tb.sv : self-checking testbench of the aggregator top
// ============================================================================

module dcmp_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dcmp_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_CTRL        = 12'h004;
  localparam bit [11:0] REG_STATUS      = 12'h008;
  localparam bit [11:0] REG_SCRATCH     = 12'h00C;
  localparam bit [11:0] REG_COUNT_OK    = 12'h010;
  localparam bit [11:0] REG_COUNT_CRC   = 12'h014;
  localparam bit [11:0] REG_COUNT_FMT   = 12'h018;
  localparam bit [11:0] REG_COUNT_ABORT  = 12'h01C;
  localparam bit [11:0] REG_DROP_UNKNOWN = 12'h020;
  localparam bit [11:0] REG_DROP_EXCESS  = 12'h024;
  localparam bit [11:0] REG_UNMAPPED    = 12'hFF0;

  localparam bit [31:0] ID_VALUE        = 32'h4443_4D50;
  localparam bit [31:0] CTRL_DEFAULT    = 32'h0000_0000;
  localparam bit [31:0] CTRL_CLEAR      = 32'h0000_0001;
  localparam bit [31:0] SCRATCH_DEFAULT = 32'h0000_0000;
  localparam bit [31:0] STATUS_IDLE     = 32'h0000_0000;

  localparam bit        HRESP_OKAY      = 1'b0;
  localparam bit        HRESP_ERROR     = 1'b1;
  localparam bit [1:0]  HTRANS_IDLE     = 2'b00;
  localparam bit [1:0]  HTRANS_BUSY     = 2'b01;
  localparam bit [1:0]  HTRANS_NONSEQ   = 2'b10;
  localparam bit [1:0]  HTRANS_SEQ      = 2'b11;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk_core  = 1'b0;
  logic clk_flash = 1'b0;
  logic clk_fab   = 1'b0;
  real  core_period_ns = 1.0;

  localparam real FLASH_PERIOD_NS = 1.25;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("INFO clk_core period %0.3f ns", core_period_ns);
    #0.100ns;
    forever #(core_period_ns / 2.0 * 1ns) clk_core = ~clk_core;
  end

  // The reset runs start clk_flash at a phase drawn from the seed, its
  // rising edges 5 to 245 ps after those of clk_core at the default period
  // and in steps of 250 ps from there. The other runs keep one phase, so
  // that their figures repeat.
  real flash_start_ns = 0.370;

  initial begin
    string        run;
    int           seed;
    random_source phase_source;

    if ($value$plusargs("test=%s", run) && (run == "reset_core" || run == "reset_flash")) begin
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      phase_source = new(64'(seed) ^ 64'hC3A5_C85C_97CB_3127);
      flash_start_ns = 0.225 + 0.250 * phase_source.range(0, 4) + 0.001 * phase_source.range(5, 245);
    end
    $display("INFO clk_flash starts at %0.3f ns", flash_start_ns);
    #(flash_start_ns * 1ns);
    forever #(FLASH_PERIOD_NS / 2.0 * 1ns) clk_flash = ~clk_flash;
  end

  initial begin
    #0.830ns;
    forever #2.000ns clk_fab = ~clk_fab;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_core_n  = 1'b0;
  logic         rst_flash_n = 1'b0;
  logic         rst_fab_n   = 1'b0;

  logic         fin_tvalid  = 1'b0;
  wire          fin_tready;
  logic [127:0] fin_tdata   = '0;
  logic [15:0]  fin_tkeep   = '0;
  logic         fin_tlast   = 1'b0;
  logic [7:0]   fin_tid     = '0;
  logic [12:0]  fin_tuser   = '0;

  logic         cmd_valid   = 1'b0;
  wire          cmd_ready;
  logic [63:0]  cmd_data    = '0;

  wire          hst_tvalid;
  logic         hst_tready  = 1'b0;
  wire  [255:0] hst_tdata;
  wire          hst_tlast;
  wire  [7:0]   hst_tid;
  wire  [1:0]   hst_tuser;

  logic         ahb_hsel    = 1'b0;
  logic [11:0]  ahb_haddr   = '0;
  logic [1:0]   ahb_htrans  = 2'b00;
  logic         ahb_hwrite  = 1'b0;
  logic [2:0]   ahb_hsize   = 3'b010;
  logic [31:0]  ahb_hwdata  = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;

  logic         scan_en     = 1'b0;
  logic [71:0]  scan_in     = '0;
  wire  [71:0]  scan_out;

  // The bus holds this slave and a model of another one, whose wait states
  // the bench inserts to see that an address phase waits for hready.
  logic other_slave_ready = 1'b1;

  assign ahb_hready = ahb_hreadyout & other_slave_ready;

  dcmp_top dut (
    .clk_core      (clk_core),
    .clk_flash     (clk_flash),
    .clk_fab       (clk_fab),
    .rst_core_n    (rst_core_n),
    .rst_flash_n   (rst_flash_n),
    .rst_fab_n     (rst_fab_n),
    .fin_tvalid    (fin_tvalid),
    .fin_tready    (fin_tready),
    .fin_tdata     (fin_tdata),
    .fin_tkeep     (fin_tkeep),
    .fin_tlast     (fin_tlast),
    .fin_tid       (fin_tid),
    .fin_tuser     (fin_tuser),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .hst_tvalid    (hst_tvalid),
    .hst_tready    (hst_tready),
    .hst_tdata     (hst_tdata),
    .hst_tlast     (hst_tlast),
    .hst_tid       (hst_tid),
    .hst_tuser     (hst_tuser),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  random_source  rng;
  string         test_name;
  int            errors = 0;
  bit            host_started = 0;
  longint        core_cycle = 0;
  longint        flash_cycle = 0;
  realtime       last_progress_time = 0;

  // scoreboard
  expected_block expected_by_tag [256][$];
  expected_block current_by_tag [256];
  expected_block finished_blocks [$];
  int            outstanding_blocks = 0;
  longint        beat_cycles [$];

  // expected counter values since the last counter snapshot
  bit [31:0]     counter_base [6];
  int            model_status_count [4];
  int            model_drop_unknown = 0;
  int            model_drop_excess  = 0;

  // command driver
  extent_item    command_queue [$];
  extent_item    command_current;
  extent_item    issued_commands [$];
  extent_item    tag_owner [256];
  bit            command_hold = 0;
  int            command_window = 8;
  bit            command_noise = 0;
  int            command_wait = 0;

  // ingress driver
  fragment_item  ingress_queue [$];
  fragment_item  ingress_current;
  int            ingress_beat = 0;
  int            ingress_gap_left = -1;
  int            ingress_beat_gap_left = 0;
  bit            ingress_hold = 0;
  int            ingress_stall_percent = 0;
  bit            ingress_midpacket = 0;
  realtime       ingress_first_offer_time = 0;

  // host sink
  int            ready_percent = 100;
  int            ready_run_left = 0;
  bit            ready_state = 1;
  bit            host_hold = 0;

  // long host stalls, after which the packer holds a beat of every lane
  int            stall_period = 0;
  int            stall_left = 0;
  int            burst_left = 0;
  bit [7:0]      burst_tags [$];
  int            burst_waiting [256];
  bit            burst_held;
  bit [7:0]      burst_held_tag;
  int            rotation_checks = 0;

  // resets in traffic
  int            core_reset_left = 20;
  longint        core_reset_assert_cycle = -1000;
  longint        core_reset_release_cycle = -1000;
  realtime       core_reset_assert_time = -1.0;
  bit            core_reset_window = 0;
  bit            core_loss_pending = 0;
  bit            core_release_check = 0;
  fragment_item  core_reset_held_packet;
  int            core_reset_held_beats = -1;
  bit            core_reset_held_sampled = 0;
  bit            core_reset_quiet = 0;
  bit            commands_in_reset = 0;

  // The core logic is in reset from the edge on which the seventh stage of
  // the reset pipeline takes rst_core_n low until the edge on which it
  // takes it high; at power-up from the start.
  localparam int CORE_RESET_STAGES = 7;
  realtime       core_logic_reset_from = 0.0;
  realtime       core_logic_reset_until = -1.0;
  realtime       fin_tready_fall_time = -1.0;
  bit            fin_tready_seen = 0;

  // fin_tready must be low from the clk_flash edge two cycles before the
  // core logic enters reset. At power-up the pipeline holds no known value
  // until rst_core_n reaches its last stage, so that reset is judged on the
  // seventh clk_core edge.
  longint        core_entry_cycle = CORE_RESET_STAGES - 1;
  bit            core_entry_pending = 1;
  int            core_resets_driven = 1;
  int            core_entry_checks = 0;
  realtime       fin_tready_low_since = -1.0;

  // cmd_ready and hst_tvalid must be exactly 0 from the cycle after the
  // first edge that samples rst_core_n low until the core logic has left
  // reset (interface specification, section 5.1), which is up to the edge
  // on which the seventh pipeline stage takes the release. The bench keeps
  // its own copy of the seven stages. It starts high, so that power-up is
  // judged from the second clk_core edge, before host_started.
  bit [6:0]      quiet_stages       = '1;
  longint        quiet_first_edge   = 0;
  longint        quiet_release_edge = -1;
  bit            quiet_cmd_failed   = 0;
  bit            quiet_host_failed  = 0;
  int            quiet_resets       = 0;
  longint        quiet_edges        = 0;
  int            quiet_cmd_resets   = 0;
  int            quiet_host_resets  = 0;

  // first grant after a core reset, lane k holding the k-th extent
  localparam int FIRST_BEATS = 8;
  extent_item    first_extents [$];
  bit            first_hold = 0;
  int            first_beats_left = 0;
  int            first_armed = 0;
  int            first_checks = 0;
  string         first_where;

  int            flash_reset_left = 12;
  int            flash_gap_left = 0;
  int            flash_next_left = 0;
  bit            flash_reset_in_traffic = 0;
  realtime       flash_reset_assert_time = -1.0;
  bit            flash_release_offer = 0;
  bit            flash_release_offered = 0;
  int            flash_high_cycles = 1000;
  int            flash_must_abort = 0;

  // release times as driven, for the overlapping resets
  realtime       core_release_time = -1.0;
  realtime       flash_release_time = -1.0;
  int            overlap_flash_first = 0;
  int            overlap_flash_last = 0;
  int            overlap_close_first = 0;
  int            overlap_close_last = 0;

  // command on the port between two close pulses
  bit            flash_gap_offer = 0;
  int            flash_gap_issued = -1;
  bit            flash_gap_offered = 0;

  // Pulses as clk_core sees them, in the core cycle of the first edge
  // after each fall and release. Pulses less than three clk_flash cycles
  // apart count as one.
  longint        flash_fall_edge [$];
  longint        flash_release_edge [$];
  bit            flash_low_seen = 0;
  bit            flash_command_armed = 0;
  longint        flash_armed_cycle = 0;
  int            flash_release_checks = 0;


  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
    if (errors == 1)
      $display("BENCH FAIL first error in run %s", test_name);
    if (errors >= 20) begin
      $display("ERROR too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void finish_run();
    $display("INFO run %s ended at %0t, core cycle %0d", test_name, $realtime, core_cycle);
    $display("INFO fin_tready judged at %0d of %0d core resets", core_entry_checks, core_resets_driven);
    if (core_entry_checks != core_resets_driven)
      fail($sformatf("fin_tready judged at %0d of %0d core resets", core_entry_checks, core_resets_driven));
    if (first_armed > 0)
      $display("INFO first grant judged after %0d of %0d resets built for it", first_checks, first_armed);
    if (first_checks != first_armed)
      fail($sformatf("first grant judged after %0d of %0d resets built for it", first_checks, first_armed));
    $display("INFO cmd_ready and hst_tvalid judged low on %0d edges of %0d core resets", quiet_edges, quiet_resets);
    if (quiet_cmd_resets > 0 || quiet_host_resets > 0)
      $display("INFO cmd_ready not low in %0d and hst_tvalid not low in %0d of the %0d core resets",
               quiet_cmd_resets, quiet_host_resets, quiet_resets);
    if (quiet_resets == 0 || quiet_edges == 0)
      fail("cmd_ready and hst_tvalid judged through no core reset");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic void expect_block(expected_block block);
    expected_by_tag[block.tag].push_back(block);
    outstanding_blocks++;
  endfunction

  function automatic expected_block block_of_extent(extent_item item, string origin);
    expected_block block;
    block = new(item.tag, origin);
    block.data = item.block;
    block.status = item.status;
    block.source = item;
    item.expected = block;
    return block;
  endfunction

  function automatic bit extent_settled(extent_item item);
    if (item == null)
      return 1;
    if (item.lost)
      return 1;
    // fragments taken at the port must have left the ingress FIFO
    return item.block_done && (item.cancelled || (item.fragments_taken >= item.fragments_total &&
                                                  $realtime - item.last_taken_time > 100.0));
  endfunction

  // Every lane holds a full beat at the first grant, so the beats leave
  // from lane 0 on, one lane after the other. Lane k holds the k-th extent
  // given out after the reset.
  function automatic void judge_first_grant(bit [7:0] tag);
    int index;
    int lane;
    index = FIRST_BEATS - first_beats_left;
    lane = -1;
    foreach (first_extents[number])
      if (first_extents[number].tag == tag)
        lane = number;
    first_beats_left--;
    if (lane != index % 4) begin
      fail($sformatf("%s: host beat %0d is of tag %02h (%s), expected tag %02h of lane %0d: lanes not given out or served from lane 0 on",
                     first_where, index, tag, lane < 0 ? "none of the four" : $sformatf("lane %0d", lane),
                     first_extents[index % 4].tag, index % 4));
      first_beats_left = 0;
    end
    else if (first_beats_left == 0)
      $display("INFO %s: first %0d host beats from lanes 0 to 3 in turn", first_where, FIRST_BEATS);
    if (first_beats_left == 0)
      first_checks++;
  endfunction

  function automatic void take_beat(bit [255:0] data, bit last, bit [7:0] tag, bit [1:0] user);
    expected_block block;
    bit [255:0]    reference;
    int            index;
    bit            verdict;

    last_progress_time = $realtime;
    beat_cycles.push_back(core_cycle);
    if ($isunknown({data, last, tag, user})) begin
      fail($sformatf("host beat with unknown bits, tag %02h", tag));
      return;
    end
    if (current_by_tag[tag] == null) begin
      if (expected_by_tag[tag].size() == 0) begin
        fail($sformatf("host beat of tag %02h with no block expected", tag));
        return;
      end
      current_by_tag[tag] = expected_by_tag[tag].pop_front();
      current_by_tag[tag].first_cycle = core_cycle;
    end
    block = current_by_tag[tag];
    index = block.beats_seen;

    // beat against both outcomes that the block may have
    reference = block.beat(index);
    if (block.normal_allowed && block.matches_normal && data !== reference) begin
      block.matches_normal = 0;
      if (!block.abort_allowed)
        fail($sformatf("tag %02h (%s) beat %0d data\n  got      %064h\n  expected %064h",
                       tag, block.origin, index, data, reference));
    end
    if (block.abort_allowed && block.matches_abort && data !== '0) begin
      block.matches_abort = 0;
      if (!block.normal_allowed)
        fail($sformatf("tag %02h (%s) beat %0d of an aborted block is not zero: %064h",
                       tag, block.origin, index, data));
    end
    if (last != (index == BLOCK_BEATS - 1))
      fail($sformatf("tag %02h beat %0d has tlast %0b", tag, index, last));
    if (index != BLOCK_BEATS - 1 && user != 2'd0)
      fail($sformatf("tag %02h beat %0d has tuser %0d before the last beat", tag, index, user));

    if (first_beats_left > 0)
      judge_first_grant(tag);

    block.beats_seen++;
    if (burst_left > 0)
      burst_tags.push_back(tag);
    if (index != BLOCK_BEATS - 1 && !last)
      return;

    // block verdict on its last beat
    verdict = 0;
    if (user == STATUS_ABORT && block.abort_allowed)
      verdict = block.matches_abort;
    else if (block.normal_allowed && user == block.status)
      verdict = block.matches_normal;
    if (!verdict)
      fail($sformatf("tag %02h (%s) ended with status %0d (expected %0d%s), data %s",
                     tag, block.origin, user, block.status,
                     block.abort_allowed ? " or abort" : "",
                     (user == STATUS_ABORT ? block.matches_abort : block.matches_normal) ? "equal" : "differs"));
    model_status_count[user]++;
    if (user != STATUS_OK)
      $display("INFO block tag %02h (%s) status %0d", tag, block.origin, user);
    block.last_cycle = core_cycle;
    finished_blocks.push_back(block);
    current_by_tag[tag] = null;
    outstanding_blocks--;
    if (block.source != null)
      block.source.block_done = 1;
  endfunction

  // After a long stall the packer holds up to three full beats of every
  // block that has begun and not ended, each block on a lane of its own.
  // The beat held at the port is the last grant before the stall.
  function automatic void note_stall_end();
    int remaining;
    burst_tags.delete();
    foreach (burst_waiting[tag]) begin
      burst_waiting[tag] = 0;
      if (current_by_tag[tag] != null)
        burst_waiting[tag] = BLOCK_BEATS - current_by_tag[tag].beats_seen;
    end
    burst_held = hst_tvalid;
    burst_held_tag = hst_tid;
    if (hst_tvalid) begin
      remaining = (current_by_tag[hst_tid] != null) ? burst_waiting[hst_tid] : BLOCK_BEATS;
      burst_waiting[hst_tid] = remaining - 1;
    end
    foreach (burst_waiting[tag])
      if (burst_waiting[tag] > 3)
        burst_waiting[tag] = 3;
  endfunction

  // Round robin over the lanes with a full beat: no block is served a
  // second time while another block still surely has a beat waiting and
  // has not been served since.
  function automatic void check_rotation();
    int waiting [256];
    int served [256];
    int blocks;
    bit [7:0] current;

    blocks = 0;
    foreach (waiting[tag]) begin
      waiting[tag] = burst_waiting[tag];
      served[tag] = -1;
      if (waiting[tag] > 0)
        blocks++;
    end
    if (blocks < 3 || burst_tags.size() < 8)
      return;
    rotation_checks++;

    foreach (burst_tags[index]) begin
      current = burst_tags[index];
      if (served[current] >= 0)
        foreach (waiting[other])
          if (other != int'(current) && waiting[other] > 0 && served[other] < served[current]) begin
            fail($sformatf("after a host stall tag %02h is served again at beat %0d while tag %02h waits with a full beat: lanes not served in turn",
                           current, index, other));
            return;
          end
      if (!(burst_held && index == 0) && waiting[current] > 0)
        waiting[current]--;
      served[current] = index;
    end
  endfunction

  // A core reset loses every block in flight and every open extent
  function automatic void lose_everything();
    int lost_blocks;
    lost_blocks = 0;
    if (first_hold || first_beats_left > 0) begin
      fail($sformatf("%s: core reset before the first grant was judged", first_where));
      first_hold = 0;
      first_beats_left = 0;
    end
    for (int tag = 0; tag < 256; tag++) begin
      if (current_by_tag[tag] != null) begin
        lost_blocks++;
        current_by_tag[tag] = null;
      end
      lost_blocks += expected_by_tag[tag].size();
      expected_by_tag[tag].delete();
    end
    foreach (issued_commands[index])
      issued_commands[index].lost = 1;
    issued_commands.delete();
    outstanding_blocks = 0;
    $display("INFO core reset lost %0d blocks", lost_blocks);

    // counters restart with the core logic
    model_status_count = '{0, 0, 0, 0};
    model_drop_unknown = 0;
    model_drop_excess = 0;
    counter_base = '{0, 0, 0, 0, 0, 0};
  endfunction

  // ==========================================================================
  // Flash reset as clk_core sees it
  // ==========================================================================

  function automatic void flash_track();
    if (!rst_flash_n && !flash_low_seen) begin
      if (flash_release_edge.size() > 0 && flash_release_edge.size() == flash_fall_edge.size() &&
          flash_high_cycles < 3)
        void'(flash_release_edge.pop_back());
      else
        flash_fall_edge.push_back(core_cycle);
    end
    if (rst_flash_n && flash_low_seen)
      flash_release_edge.push_back(core_cycle);
    flash_low_seen = !rst_flash_n;
    while (flash_fall_edge.size() > 2) begin
      void'(flash_fall_edge.pop_front());
      void'(flash_release_edge.pop_front());
    end
  endfunction

  // Cycles count from the first clk_core edge that sees rst_flash_n
  // change. cmd_ready is low at the latest 4 cycles after a fall and rises
  // 5 to 6 cycles after the release, so as sampled it is surely low from
  // the sixth edge after a fall to the sixth after the release, and high
  // by the eighth.
  function automatic bit flash_cmd_low_sure();
    foreach (flash_fall_edge[index])
      if (core_cycle >= flash_fall_edge[index] + 5 &&
          (index >= flash_release_edge.size() || core_cycle <= flash_release_edge[index] + 5))
        return 1;
    return 0;
  endfunction

  function automatic bit flash_cmd_low_allowed();
    foreach (flash_fall_edge[index])
      if (index >= flash_release_edge.size() || core_cycle <= flash_release_edge[index] + 6)
        return 1;
    return 0;
  endfunction

  // ==========================================================================
  // Command driver and core reset
  // ==========================================================================

  function automatic bit command_may_issue(extent_item item);
    int open_commands;
    if (command_hold)
      return 0;
    if (item.from_case)
      return 1;
    if (!item.from_case && !extent_settled(tag_owner[item.tag]))
      return 0;
    open_commands = 0;
    foreach (issued_commands[index])
      if (!issued_commands[index].block_done)
        open_commands++;
    return open_commands < command_window;
  endfunction

  // Commands whose block has not left: an upper bound of the slots in use,
  // because a slot is released before its block's first beat.
  function automatic int blocks_open();
    int open;
    open = 0;
    foreach (issued_commands[index])
      if (issued_commands[index].accepted && !issued_commands[index].block_done)
        open++;
    return open;
  endfunction

  // Slots that cannot have been released yet: the extent is not complete.
  function automatic int slots_surely_held();
    int held;
    held = 0;
    foreach (issued_commands[index]) begin
      extent_item item;
      item = issued_commands[index];
      if (item.accepted && !item.from_case && !item.cancelled && !item.excess_sent &&
          item.fragments_taken < item.fragments_total)
        held++;
    end
    return held;
  endfunction

  // Next command; data holds while a command waits
  task automatic offer_command();
    if (command_current == null) begin
      if (command_queue.size() > 0 && command_may_issue(command_queue[0])) begin
        command_current = command_queue.pop_front();
        if (!command_current.from_case)
          command_current.command_length = command_current.length;
        issued_commands.push_back(command_current);
        tag_owner[command_current.tag] = command_current;
        cmd_data <= {command_noise ? {rng.next(), 10'(rng.next())} : 42'd0,
                     14'(command_current.command_length), command_current.tag};
      end
      else if (command_noise)
        cmd_data <= {rng.next(), rng.next()};
    end
    cmd_valid <= (command_current != null);
  endtask

  always @(posedge clk_core) begin
    longint release_edge;

    core_cycle <= core_cycle + 1;
    flash_track();

    // slot limit, judged before this edge's handshake
    if (cmd_ready && rst_core_n && !core_reset_window && slots_surely_held() >= 8)
      fail("cmd_ready high while eight slots hold incomplete extents");

    // no command while clk_core sees a flash reset
    if (host_started && cmd_ready !== 1'b0 && flash_cmd_low_sure()) begin
      if (cmd_valid && command_current != null)
        fail($sformatf("command of tag %02h taken while clk_core sees the flash reset", command_current.tag));
      else
        fail("cmd_ready high while clk_core sees the flash reset");
    end

    // the command offered through a flash reset is taken in the first
    // cycle with cmd_ready high
    if (flash_command_armed && flash_release_edge.size() > 0 &&
        flash_release_edge.size() == flash_fall_edge.size() &&
        flash_release_edge[flash_release_edge.size() - 1] > flash_armed_cycle) begin
      release_edge = flash_release_edge[flash_release_edge.size() - 1];
      if (core_cycle >= release_edge + 6 && cmd_ready) begin
        flash_command_armed = 0;
        flash_release_checks++;
        if (!cmd_valid || command_current == null)
          fail("no command offered in the first cycle with cmd_ready high after the flash reset");
        else
          $display("INFO command of tag %02h taken on edge %0d after the flash reset release",
                   command_current.tag, core_cycle - release_edge + 1);
      end
      else if (core_cycle >= release_edge + 7) begin
        flash_command_armed = 0;
        if (!rst_core_n || core_reset_window || blocks_open() >= 8)
          fail("cmd_ready after the flash reset not judged: core reset or slots in use");
        else
          fail($sformatf("cmd_ready still low on edge %0d after the flash reset release",
                         core_cycle - release_edge + 1));
      end
    end

    // a generated command waits only while every slot may be in use
    command_wait = (cmd_valid && !cmd_ready && !flash_cmd_low_allowed()) ? command_wait + 1 : 0;
    if (command_wait == 4 && command_current != null && !core_reset_window)
      if (!command_current.from_case && blocks_open() < 8)
        fail($sformatf("cmd_ready low for tag %02h with %0d blocks open", command_current.tag, blocks_open()));

    // handshake
    if (cmd_valid && cmd_ready) begin
      if (command_current == null)
        fail("command taken while none was offered");
      else begin
        command_current.accepted = 1;
        command_current.accepted_cycle = core_cycle;
        last_progress_time = $realtime;
      end
      command_current = null;
    end


    // core reset, driven here so that a command follows its release at once
    if (core_reset_left > 0) begin
      if (rst_core_n) begin
        core_reset_assert_cycle = core_cycle + 1;
        core_reset_release_cycle = -1000;
        core_reset_assert_time = $realtime;
        core_logic_reset_from = $realtime + real'(CORE_RESET_STAGES) * core_period_ns;
        core_logic_reset_until = -1.0;
        fin_tready_fall_time = -1.0;
        core_entry_cycle = core_cycle + CORE_RESET_STAGES;
        core_entry_pending = 1;
        core_resets_driven++;
        core_reset_window = 1;
        core_loss_pending = 1;
        core_reset_held_packet = ingress_current;
        core_reset_held_beats = -1;
        core_reset_held_sampled = 0;

        // the back end starts no further fragment of an outstanding tag
        foreach (issued_commands[index])
          issued_commands[index].lost = 1;
      end
      rst_core_n <= 1'b0;
      core_reset_left--;
      if (commands_in_reset)
        offer_command();
      else begin
        command_current = null;
        cmd_valid <= 1'b0;
      end
    end
    else begin
      if (!rst_core_n) begin
        core_logic_reset_until = $realtime + real'(CORE_RESET_STAGES) * core_period_ns;
        core_release_time = $realtime;
      end
      if (!rst_core_n && core_reset_window) begin
        core_reset_release_cycle = core_cycle + 1;
        core_release_check = !core_reset_quiet;
      end
      rst_core_n <= 1'b1;
      offer_command();
      if (core_release_check) begin
        core_release_check = 0;
        if (command_current == null)
          fail("no command offered in the first cycle after the core reset");
      end
    end

    // fin_tready drop two clk_flash cycles ahead of the core reset
    if (core_entry_pending && core_cycle == core_entry_cycle) begin
      core_entry_pending = 0;
      core_entry_checks++;
      if (fin_tready_low_since < 0)
        fail($sformatf("fin_tready not low at the clk_flash edge two cycles before the core logic enters reset at %0t",
                       $realtime));
      else if ($realtime - fin_tready_low_since < 2.0 * FLASH_PERIOD_NS - 0.001)
        fail($sformatf("fin_tready not yet low at the clk_flash edge two cycles before the core logic enters reset at %0t: low from %0.3f ns, %0.2f ns ahead",
                       $realtime, fin_tready_low_since, $realtime - fin_tready_low_since));
    end
    if (core_entry_pending && core_cycle > core_entry_cycle) begin
      core_entry_pending = 0;
      fail($sformatf("core reset passed its last stage at core cycle %0d with fin_tready not judged",
                     core_entry_cycle));
    end

    // blocks in flight are lost once the core logic is in reset
    if (core_loss_pending && core_cycle >= core_reset_assert_cycle + CORE_RESET_STAGES) begin
      core_loss_pending = 0;
      lose_everything();
    end
    if (core_reset_window && rst_core_n && core_reset_release_cycle > 0 &&
        core_cycle > core_reset_release_cycle + CORE_RESET_STAGES + 3)
      core_reset_window = 0;
  end

  // ==========================================================================
  // First grant after a core reset
  // ==========================================================================

  // hst_tready stays low until 400 cycles after the last fragment of the
  // four was taken, by when every lane holds three full beats
  function automatic bit first_lanes_filled();
    foreach (first_extents[index]) begin
      if (!first_extents[index].accepted ||
          first_extents[index].fragments_taken < first_extents[index].fragments_total)
        return 0;
      if ($realtime - first_extents[index].last_taken_time < 400.0 * core_period_ns)
        return 0;
    end
    return 1;
  endfunction

  // ==========================================================================
  // Host sink and port checks in clk_core
  // ==========================================================================

  logic         previous_valid = 1'b0;
  logic         previous_ready = 1'b0;
  logic [255:0] previous_data;
  logic         previous_last;
  logic [7:0]   previous_tid;
  logic [1:0]   previous_user;

  always @(posedge clk_core) begin
    // judged only once the first reset has acted
    if (host_started) begin
      if ($isunknown({hst_tvalid, cmd_ready}))
        fail("hst_tvalid or cmd_ready unknown");

      // core logic in reset, as sampled from the edge after the last stage
      // falls up to the edge on which it rises
      if (core_cycle >= core_reset_assert_cycle + CORE_RESET_STAGES &&
          core_cycle <= core_reset_release_cycle + CORE_RESET_STAGES - 1 &&
          core_reset_release_cycle >= core_reset_assert_cycle) begin
        if (cmd_ready)
          fail("cmd_ready high while the core logic is in reset");
        if (hst_tvalid)
          fail("hst_tvalid high while the core logic is in reset");
      end
      else if (core_reset_window && core_cycle >= core_reset_assert_cycle + CORE_RESET_STAGES &&
               core_reset_release_cycle < core_reset_assert_cycle) begin
        if (cmd_ready)
          fail("cmd_ready high while the core logic is in reset");
        if (hst_tvalid)
          fail("hst_tvalid high while the core logic is in reset");
      end

      // a beat once offered stays until taken
      if (previous_valid && !previous_ready && !core_reset_window) begin
        if (!hst_tvalid)
          fail("hst_tvalid fell before the beat was taken");
        else if (hst_tdata !== previous_data || hst_tlast !== previous_last ||
                 hst_tid !== previous_tid || hst_tuser !== previous_user)
          fail("host beat changed before it was taken");
      end

      if (hst_tvalid && hst_tready)
        take_beat(hst_tdata, hst_tlast, hst_tid, hst_tuser);
    end

    previous_valid <= hst_tvalid;
    previous_ready <= hst_tready;
    previous_data  <= hst_tdata;
    previous_last  <= hst_tlast;
    previous_tid   <= hst_tid;
    previous_user  <= hst_tuser;

    // ready pattern: stalls and the bursts after them, else runs of random
    // length
    if (burst_left > 0) begin
      burst_left--;
      if (burst_left == 0)
        check_rotation();
    end
    if (stall_period > 0 && stall_left == 0 && burst_left == 0 && core_cycle % stall_period == 0)
      stall_left = 200;
    if (first_hold && first_lanes_filled())
      first_hold = 0;
    if (first_hold || host_hold)
      hst_tready <= 1'b0;
    else if (stall_left > 0) begin
      stall_left--;
      hst_tready <= 1'b0;
      if (stall_left == 0) begin
        burst_left = 13;
        note_stall_end();
      end
    end
    else if (burst_left > 0)
      hst_tready <= 1'b1;
    else if (ready_percent >= 100)
      hst_tready <= 1'b1;
    else begin
      if (ready_run_left == 0) begin
        ready_state = rng.chance(ready_percent);
        ready_run_left = ready_state ? rng.range(1, 24) : rng.range(1, 12);
      end
      ready_run_left--;
      hst_tready <= ready_state;
    end
  end

  // ==========================================================================
  // Host and command ports through a core reset
  // ==========================================================================

  // Edges count from 1, the first that samples rst_core_n low
  function automatic string quiet_where();
    string detail;
    if (quiet_resets == 1)
      detail = "power-up";
    else if (quiet_release_edge < quiet_first_edge)
      detail = "rst_core_n low";
    else
      detail = $sformatf("rst_core_n high from edge %0d", quiet_release_edge - quiet_first_edge + 1);
    return $sformatf("edge %0d of core reset %0d (%s)", core_cycle - quiet_first_edge + 1, quiet_resets, detail);
  endfunction

  // The first breach of each port fails the run. Later ones are listed
  // and counted, one for each reset, so that the error limit does not end
  // the run before the directed phases.
  function automatic void quiet_breach(string message, ref int resets);
    resets++;
    if (resets == 1)
      fail(message);
    else
      $display("INFO also %s", message);
  endfunction

  always @(posedge clk_core) begin
    if (quiet_stages != '1) begin
      quiet_edges++;
      if (cmd_ready !== 1'b0 && !quiet_cmd_failed) begin
        quiet_cmd_failed = 1;
        quiet_breach($sformatf("cmd_ready %b at %s, before the core logic left reset", cmd_ready, quiet_where()),
                     quiet_cmd_resets);
      end
      if (hst_tvalid !== 1'b0 && !quiet_host_failed) begin
        quiet_host_failed = 1;
        quiet_breach($sformatf("hst_tvalid %b with hst_tready %b at %s, before the core logic left reset",
                               hst_tvalid, hst_tready, quiet_where()), quiet_host_resets);
      end
    end

    // rst_core_n as sampled; a fall inside the window extends it
    if (!rst_core_n && quiet_stages[0]) begin
      if (quiet_stages == '1) begin
        quiet_resets++;
        quiet_first_edge  = core_cycle;
        quiet_cmd_failed  = 0;
        quiet_host_failed = 0;
      end
      quiet_release_edge = -1;
    end
    if (rst_core_n && !quiet_stages[0])
      quiet_release_edge = core_cycle;
    quiet_stages = {quiet_stages[5:0], rst_core_n === 1'b1};
  end

  // ==========================================================================
  // Ingress driver and flash reset
  // ==========================================================================

  function automatic bit fragment_may_start(fragment_item item);
    if (item.owner == null)
      return 1;
    return item.owner.accepted && !item.owner.lost;
  endfunction

  function automatic bit fragment_cancelled(fragment_item item);
    if (item.owner == null)
      return 0;
    return item.owner.cancelled || (item.owner.lost && item.kind != FRAGMENT_CASE);
  endfunction

  // The back end cancels every fragment of the extents it was serving. An
  // extent whose last fragment may still be in the ingress FIFO may abort.
  function automatic void back_end_reset();
    extent_item item;
    int         aborted;
    int         either;

    aborted = 0;
    either = 0;
    foreach (issued_commands[index]) begin
      item = issued_commands[index];
      if (!item.accepted || item.block_done || item.cancelled || item.lost)
        continue;
      if (item.fragments_taken < item.fragments_total) begin
        item.cancelled = 1;
        aborted++;
        mark_abort(item, 0);
      end
      else if ($realtime - item.last_taken_time < 150.0 && item.expected != null)
        if (!item.expected.abort_allowed) begin
          either++;
          mark_abort(item, 1);
        end
    end
    flash_must_abort += aborted;
    $display("INFO flash reset at %0t, ingress %s: %0d extents must abort, %0d may",
             $realtime, ingress_beat > 0 ? "inside a packet" : "between packets", aborted, either);
  endfunction

  always @(posedge clk_flash) begin
    flash_cycle <= flash_cycle + 1;
    flash_high_cycles <= rst_flash_n ? flash_high_cycles + 1 : 0;

    // port checks
    if (host_started) begin
      if (!rst_flash_n && fin_tready)
        fail("fin_tready high while rst_flash_n is low");
      if ($isunknown(fin_tready))
        fail("fin_tready unknown");
    end

    // The value sampled here has held since the previous edge. It must be
    // low if any part of that cycle lies in the core logic's reset.
    if (flash_cycle >= 2 && fin_tready !== 1'b0 && $realtime > core_logic_reset_from &&
        (core_logic_reset_until < 0 || $realtime - FLASH_PERIOD_NS < core_logic_reset_until))
      fail($sformatf("fin_tready high in the clk_flash cycle before %0t, while the core logic is in reset (from %0t%s)",
                     $realtime, core_logic_reset_from,
                     core_logic_reset_until < 0 ? "" : $sformatf(" to %0t", core_logic_reset_until)));

    // margin of the drop
    if (fin_tready_seen && fin_tready === 1'b0 && core_reset_window &&
        core_reset_assert_time >= 0 && $realtime - FLASH_PERIOD_NS >= core_reset_assert_time &&
        fin_tready_fall_time < 0) begin
      fin_tready_fall_time = $realtime - FLASH_PERIOD_NS;
      $display("INFO fin_tready low %0.2f ns before the core logic enters reset",
               core_logic_reset_from - fin_tready_fall_time);
    end
    fin_tready_seen = (fin_tready === 1'b1);

    // Start of the current low level, the edge at which fin_tready fell.
    // It changes only on clk_flash edges, so a low level sampled at the
    // first edge has held from time 0.
    if (fin_tready !== 1'b0)
      fin_tready_low_since = -1.0;
    else if (fin_tready_low_since < 0)
      fin_tready_low_since = (flash_cycle == 0) ? 0.0 : $realtime - FLASH_PERIOD_NS;

    // beats of the held packet taken before the flush began
    if (core_reset_window && !core_reset_held_sampled && core_reset_assert_time >= 0 &&
        $realtime >= core_reset_assert_time + 6.0 * core_period_ns) begin
      core_reset_held_sampled = 1;
      if (core_reset_held_packet == null)
        core_reset_held_beats = -1;
      else if (core_reset_held_packet != ingress_current)
        core_reset_held_packet = null;
      else
        core_reset_held_beats = ingress_beat;
    end

    // handshake
    if (fin_tvalid && fin_tready) begin
      if (ingress_current == null) begin
        fail("ingress beat taken with no fragment offered");
        ingress_current = new(FRAGMENT_UNKNOWN, null, 8'd0, 0);
      end
      last_progress_time = $realtime;
      if (ingress_current.kind == FRAGMENT_EXCESS)
        ingress_current.owner.excess_sent = 1;
      if (flash_release_offer) begin
        flash_release_offer = 0;
        $display("INFO first beat after the flash reset taken at %0t", $realtime);
      end
      ingress_midpacket = !fin_tlast;
      ingress_beat++;
      ingress_current.beats_taken = ingress_beat;
      if (fin_tlast) begin
        if (ingress_current.owner != null) begin
          ingress_current.owner.fragments_taken++;
          ingress_current.owner.last_taken_time = $realtime;
        end
        // a packet that was cut by a core reset but not begun is stored whole
        if (ingress_current == core_reset_held_packet && core_reset_held_sampled) begin
          if (core_reset_held_beats == 0)
            model_drop_unknown++;
          core_reset_held_packet = null;
        end
        ingress_current = null;
        ingress_beat = 0;
        ingress_gap_left = -1;
      end
      else
        ingress_beat_gap_left = ingress_current.beat_gap(ingress_beat);
    end

    // flash reset: the back end restarts with a new packet, and offers a
    // packet that it had not begun again after the release
    if (flash_reset_left > 0) begin
      if (rst_flash_n) begin
        flash_reset_assert_time = $realtime;
        if (flash_reset_in_traffic)
          back_end_reset();
        if (flash_gap_issued >= 0) begin
          flash_gap_offered = issued_commands.size() > flash_gap_issued;
          flash_gap_issued = -1;
        end
      end
      rst_flash_n <= 1'b0;
      flash_reset_left--;
      if (ingress_current != null) begin
        if (ingress_beat == 0)
          ingress_queue.push_front(ingress_current);
        else if (ingress_current.owner != null)
          ingress_current.owner.cut_by_reset = 1;
      end
      ingress_current = null;
      ingress_beat = 0;
      ingress_gap_left = -1;
      ingress_midpacket = 0;
      fin_tvalid <= 1'b0;
      if (flash_reset_left == 0 && flash_reset_in_traffic && flash_next_left == 0)
        flash_release_offer = 1;

      // Between two close pulses the next command is on the port. It is
      // offered from the first pulse's last cycle, because cmd_ready can
      // rise only a cycle after cmd_valid and the gap is short.
      if (flash_reset_left == 0 && flash_gap_offer) begin
        flash_gap_offer = 0;
        flash_gap_issued = issued_commands.size();
        command_hold = 0;
      end
    end
    else begin
      if (!rst_flash_n)
        flash_release_time = $realtime;
      rst_flash_n <= 1'b1;

      // released cycles before the second of two close pulses
      if (flash_next_left > 0) begin
        flash_gap_left--;
        if (flash_gap_left <= 0) begin
          flash_reset_left = flash_next_left;
          flash_next_left = 0;
        end
      end

      // drop fragments whose extent was lost or aborted
      while (ingress_queue.size() > 0 && fragment_cancelled(ingress_queue[0]))
        void'(ingress_queue.pop_front());

      // next fragment: its command first, then its idle cycles
      if (ingress_current == null)
        if (!ingress_hold && ingress_queue.size() > 0)
          if (fragment_may_start(ingress_queue[0])) begin
            if (ingress_gap_left < 0)
              ingress_gap_left = ingress_queue[0].gap_cycles;
            if (ingress_gap_left > 0) begin
              ingress_gap_left--;
              last_progress_time = $realtime;
            end
            else begin
              ingress_current = ingress_queue.pop_front();
              ingress_beat = 0;
              ingress_gap_left = -1;
            end
          end

      if (flash_release_offer) begin
        flash_release_offered = (ingress_current != null);
        if (ingress_current == null) begin
          flash_release_offer = 0;
          fail("no fragment ready to offer in the first cycle after the flash reset");
        end
      end

      // drive the beat; it stays until taken
      if (ingress_current != null) begin
        if (!fin_tvalid || fin_tready || !rst_flash_n) begin
          if (ingress_beat_gap_left > 0) begin
            ingress_beat_gap_left--;
            fin_tvalid <= 1'b0;
          end
          else if (ingress_beat > 0 && ingress_stall_percent > 0 && rng.chance(ingress_stall_percent))
            fin_tvalid <= 1'b0;
          else begin
            fin_tvalid <= 1'b1;
            fin_tdata  <= ingress_current.beat_data(ingress_beat);
            fin_tkeep  <= ingress_current.beat_keep(ingress_beat);
            fin_tlast  <= (ingress_beat == ingress_current.beat_count() - 1);
            fin_tid    <= ingress_current.tag;
            fin_tuser  <= 13'(ingress_current.offset);
          end
        end
      end
      else
        fin_tvalid <= 1'b0;
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // The test thread drives the bus 0.2 ns after a clk_fab edge and reads
  // what was sampled at the edge, so that it never races the slave.
  logic        fab_hreadyout;
  logic [31:0] fab_hrdata;
  logic        fab_hresp;

  always @(posedge clk_fab) begin
    fab_hreadyout <= ahb_hreadyout;
    fab_hrdata    <= ahb_hrdata;
    fab_hresp     <= ahb_hresp;
  end

  task automatic fab_cycle();
    @(posedge clk_fab);
    #0.2ns;
  endtask

  function automatic string response_name(logic response);
    if (response === HRESP_OKAY)
      return "OKAY";
    if (response === HRESP_ERROR)
      return "ERROR";
    return $sformatf("hresp %b", response);
  endfunction

  function automatic string transfer_name(bit [11:0] address, bit write, bit [2:0] size);
    string width;
    case (size)
      3'b000:  width = "byte";
      3'b001:  width = "halfword";
      default: width = "word";
    endcase
    return $sformatf("%s %s of %03h", width, write ? "write" : "read", address);
  endfunction

  // A write to ID, STATUS or a counter, or any access above DROP_EXCESS,
  // gets ERROR. Narrow accesses are judged by their word offset.
  function automatic bit error_due(bit [11:0] address, bit write);
    bit [11:0] offset;
    offset = {address[11:2], 2'b00};
    if (offset > REG_DROP_EXCESS)
      return 1'b1;
    return write && (offset == REG_ID || offset == REG_STATUS || offset >= REG_COUNT_OK);
  endfunction

  // ERROR responses that the test thread expects to complete
  int error_responses_due = 0;

  // Each task starts in a clk_fab cycle and ends 0.2 ns after an edge. An
  // ERROR takes exactly one wait cycle.
  task automatic ahb_transfer(input bit [11:0] address, input bit write,
                              input bit [31:0] write_value, output bit [31:0] read_value,
                              input bit [2:0] size = 3'b010, input bit response = HRESP_OKAY);
    int    wait_cycles;
    string name;

    name = transfer_name(address, write, size);
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    do
      fab_cycle();
    while (!fab_hreadyout);
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_haddr  = 12'(rng.next());
    ahb_hsize  = 3'b010;
    if (write)
      ahb_hwdata = write_value;
    if (response == HRESP_ERROR)
      error_responses_due++;

    wait_cycles = 0;
    fab_cycle();
    while (!fab_hreadyout) begin
      wait_cycles++;
      if (fab_hresp !== HRESP_ERROR || fab_hrdata !== 32'd0)
        fail($sformatf("AHB %s: wait cycle with hresp %b and hrdata %08h", name, fab_hresp, fab_hrdata));
      fab_cycle();
    end
    read_value = fab_hrdata;
    if (!write && $isunknown(fab_hrdata))
      fail($sformatf("AHB %s returned unknown bits", name));
    if (fab_hresp !== response)
      fail($sformatf("AHB %s ended with %s, expected %s", name, response_name(fab_hresp),
                     response_name(response)));
    else if (wait_cycles != int'(response))
      fail($sformatf("AHB %s ended with %s after %0d wait cycles, expected %0d", name,
                     response_name(response), wait_cycles, int'(response)));
    if (response == HRESP_ERROR && fab_hrdata !== 32'd0)
      fail($sformatf("AHB %s: hrdata %08h in the second ERROR cycle", name, fab_hrdata));
  endtask

  task automatic ahb_write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] unused;
    ahb_transfer(address, 1'b1, value, unused);
  endtask

  task automatic ahb_read(input bit [11:0] address, output bit [31:0] value);
    ahb_transfer(address, 1'b0, 32'd0, value);
  endtask

  // ==========================================================================
  // Bus monitor
  // ==========================================================================

  // Every transfer sampled with rst_fab_n high gets OKAY with no wait state,
  // or the two-cycle ERROR with hrdata 0. A first ERROR cycle that meets
  // rst_fab_n low ends as OKAY, and a second one still completes as ERROR.
  typedef enum int {DUE_OKAY, DUE_ERROR_FIRST, DUE_ERROR_SECOND} response_due_t;

  response_due_t response_due    = DUE_OKAY;
  bit [11:0]     due_address     = '0;
  bit            due_write       = 1'b0;
  bit [2:0]      due_size        = 3'b010;
  int            errors_seen     = 0;
  int            errors_cut      = 0;

  always @(posedge clk_fab) begin
    if (host_started) begin
      if (!rst_fab_n && ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout low while rst_fab_n is low");
      case (response_due)
        DUE_ERROR_FIRST:
          if (!rst_fab_n) begin
            errors_cut++;
            if (ahb_hresp !== HRESP_OKAY)
              fail($sformatf("first ERROR cycle of the %s, cut by rst_fab_n: hresp %b, expected OKAY",
                             transfer_name(due_address, due_write, due_size), ahb_hresp));
          end
          else if (ahb_hreadyout !== 1'b0 || ahb_hresp !== HRESP_ERROR || ahb_hrdata !== 32'd0)
            fail($sformatf("first ERROR cycle of the %s: hreadyout %b, hresp %b, hrdata %08h, expected 0, 1, 0",
                           transfer_name(due_address, due_write, due_size), ahb_hreadyout, ahb_hresp,
                           ahb_hrdata));
        DUE_ERROR_SECOND:
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== HRESP_ERROR || ahb_hrdata !== 32'd0)
            fail($sformatf("second ERROR cycle of the %s: hreadyout %b, hresp %b, hrdata %08h, expected 1, 1, 0",
                           transfer_name(due_address, due_write, due_size), ahb_hreadyout, ahb_hresp,
                           ahb_hrdata));
          else
            errors_seen++;
        default:
          if (ahb_hreadyout !== 1'b1 || ahb_hresp !== HRESP_OKAY)
            fail($sformatf("hreadyout %b, hresp %b where OKAY with no wait state is due", ahb_hreadyout,
                           ahb_hresp));
      endcase
    end

    // the address phase is not sampled in the first ERROR cycle
    if (response_due == DUE_ERROR_FIRST && rst_fab_n)
      response_due <= DUE_ERROR_SECOND;
    else if (rst_fab_n && ahb_hready && ahb_hsel && ahb_htrans[1]) begin
      response_due <= error_due(ahb_haddr, ahb_hwrite) ? DUE_ERROR_FIRST : DUE_OKAY;
      due_address  <= ahb_haddr;
      due_write    <= ahb_hwrite;
      due_size     <= ahb_hsize;
    end
    else
      response_due <= DUE_OKAY;
  end

  // ==========================================================================
  // Register checks
  // ==========================================================================

  task automatic read_counters(output bit [31:0] values [6]);
    ahb_read(REG_COUNT_OK, values[0]);
    ahb_read(REG_COUNT_CRC, values[1]);
    ahb_read(REG_COUNT_FMT, values[2]);
    ahb_read(REG_COUNT_ABORT, values[3]);
    ahb_read(REG_DROP_UNKNOWN, values[4]);
    ahb_read(REG_DROP_EXCESS, values[5]);
  endtask

  // Counters read now less the snapshot must equal the model's counts
  task automatic check_counters(string where);
    bit [31:0] values [6];
    int        expected [6];
    string     names [6];

    names = '{"blocks ok", "CRC mismatch", "format error", "ingress abort",
              "dropped unknown", "dropped excess"};
    expected[0] = model_status_count[0];
    expected[1] = model_status_count[1];
    expected[2] = model_status_count[2];
    expected[3] = model_status_count[3];
    expected[4] = model_drop_unknown;
    expected[5] = model_drop_excess;

    // the mirror into clk_fab trails the core's counters
    repeat (16) fab_cycle();
    read_counters(values);
    for (int index = 0; index < 6; index++) begin
      bit [31:0] delta;
      delta = values[index] - counter_base[index];
      if (delta != 32'(expected[index]))
        fail($sformatf("%s: counter %s is %0d, expected %0d", where, names[index], delta, expected[index]));
      else
        $display("INFO %s: counter %s %0d", where, names[index], delta);
    end
  endtask

  task automatic snapshot_counters();
    repeat (16) fab_cycle();
    read_counters(counter_base);
    model_status_count = '{0, 0, 0, 0};
    model_drop_unknown = 0;
    model_drop_excess = 0;
  endtask

  // Constant, unmapped, read-only and scratch behaviour of the map
  task automatic check_identity();
    bit [31:0] value;
    bit [31:0] unused;

    ahb_read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
    ahb_transfer(REG_ID + 12'd1, 1'b0, 32'd0, value, 3'b000);
    if (value != ID_VALUE)
      fail($sformatf("byte read of ID reads %08h, expected the whole word %08h", value, ID_VALUE));
    for (int half = 0; half < 2; half++) begin
      ahb_transfer(REG_ID + 12'(2 * half), 1'b0, 32'd0, value, 3'b001);
      if (value != ID_VALUE)
        fail($sformatf("halfword read of ID reads %08h, expected the whole word %08h", value, ID_VALUE));
    end
    ahb_transfer(REG_ID, 1'b1, ~ID_VALUE, value, 3'b010, HRESP_ERROR);
    ahb_read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %08h after a write", value));
    ahb_transfer(REG_UNMAPPED, 1'b0, 32'd0, value, 3'b010, HRESP_ERROR);
    if (value != 32'd0)
      fail($sformatf("unmapped address reads %08h", value));
    ahb_read(REG_CTRL, value);
    if (value != CTRL_DEFAULT)
      fail($sformatf("CTRL reads %08h, default %08h", value, CTRL_DEFAULT));
    ahb_write(REG_SCRATCH, 32'h5A5A_1234);
    ahb_read(REG_SCRATCH, value);
    if (value != 32'h5A5A_1234)
      fail($sformatf("SCRATCH reads %08h after a write of 5a5a1234", value));
    ahb_write(REG_SCRATCH, 32'hA5A5_EDCB);
    ahb_read(REG_SCRATCH, value);
    if (value != 32'hA5A5_EDCB)
      fail($sformatf("SCRATCH reads %08h after a write of a5a5edcb", value));

    // a write whose address phase waits out another slave's wait states
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr  = 12'h800;
    ahb_hwrite = 1'b1;
    fab_cycle();
    other_slave_ready = 1'b0;
    ahb_hsel   = 1'b1;
    ahb_haddr  = REG_SCRATCH;
    ahb_hwdata = 32'hDEAD_0000;
    repeat (2) fab_cycle();
    other_slave_ready = 1'b1;
    fab_cycle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0BAD_F00D;
    fab_cycle();
    ahb_hwdata = 32'hDEAD_0001;
    ahb_read(REG_SCRATCH, value);
    if (value != 32'h0BAD_F00D)
      fail($sformatf("SCRATCH reads %08h after a write behind another slave's wait states", value));
    ahb_transfer(REG_UNMAPPED, 1'b1, 32'hFFFF_FFFF, unused, 3'b010, HRESP_ERROR);
  endtask

  // STATUS once the traffic has drained, and while blocks are in flight
  task automatic check_status_idle(string where);
    bit [31:0] value;
    repeat (16) fab_cycle();
    ahb_read(REG_STATUS, value);
    if (value != STATUS_IDLE)
      fail($sformatf("%s: STATUS reads %08h with no traffic", where, value));
  endtask

  task automatic check_status_busy(string where);
    bit [31:0] value;
    ahb_read(REG_STATUS, value);
    $display("INFO %s: STATUS %08h in traffic", where, value);
    if (value[7:0] == 8'd0 || value[11:8] == 4'd0)
      fail($sformatf("%s: STATUS reads %08h while slots and lanes are busy", where, value));
  endtask

  // Clear by CTRL, which clears itself; the counters must read 0 after it
  task automatic check_counter_clear(string where);
    bit [31:0] values [6];
    bit [31:0] value;
    ahb_write(REG_CTRL, CTRL_CLEAR);
    repeat (16) fab_cycle();
    ahb_read(REG_CTRL, value);
    if (value != CTRL_DEFAULT)
      fail($sformatf("%s: CTRL reads %08h after a counter clear", where, value));
    read_counters(values);
    foreach (values[index])
      if (values[index] != 32'd0)
        fail($sformatf("%s: counter at %03h reads %0d after a clear", where, REG_COUNT_OK + 12'(4 * index),
                       values[index]));
    counter_base = '{0, 0, 0, 0, 0, 0};
    model_status_count = '{0, 0, 0, 0};
    model_drop_unknown = 0;
    model_drop_excess = 0;
  endtask

  // ==========================================================================
  // Traffic building
  // ==========================================================================

  int extent_number = 0;

  function automatic extent_item new_extent(bit [7:0] tag, block_profile profile, int window = -1);
    extent_item item;
    item = new(extent_number, tag);
    extent_number++;
    if (window >= 0)
      item.lead_window(window);
    item.generate_stream(rng, profile);
    return item;
  endfunction

  // Queues commands, fragments and expected blocks. The first `interleaved`
  // extents send their fragments mixed, the rest one extent after another.
  function automatic void queue_traffic(extent_item items [$], int interleaved,
                                        int size_min, int size_max, int gap_max);
    fragment_item per_extent [$][$];
    fragment_item pieces [$];
    int           pick;
    int           remaining;

    foreach (items[index]) begin
      pieces.delete();
      split_extent(rng, items[index], size_min, size_max, pieces);
      foreach (pieces[piece])
        pieces[piece].gap_cycles = (gap_max > 0) ? rng.range(0, gap_max) : 0;
      per_extent.push_back(pieces);
      command_queue.push_back(items[index]);
      expect_block(block_of_extent(items[index], $sformatf("extent %0d", items[index].number)));
    end

    // first extents mixed at packet boundaries
    if (interleaved > per_extent.size())
      interleaved = per_extent.size();
    remaining = 0;
    for (int index = 0; index < interleaved; index++)
      remaining += per_extent[index].size();
    while (remaining > 0) begin
      pick = rng.range(0, interleaved - 1);
      if (per_extent[pick].size() > 0) begin
        ingress_queue.push_back(per_extent[pick].pop_front());
        remaining--;
      end
    end
    for (int index = interleaved; index < per_extent.size(); index++)
      for (int piece = 0; piece < per_extent[index].size(); piece++)
        ingress_queue.push_back(per_extent[index][piece]);
  endfunction

  // Four extents whose lanes fill their first host beat in the same cycle.
  // Lane k's first 32 bytes take 3 - k more lane cycles, against the read
  // bus, which starts lane k's extent k cycles after lane 0's. Extent 0 is
  // sent last, so that dispatch finds all four complete and gives them out
  // in consecutive cycles. The tie itself is not seen at the ports: should
  // lane 0 ever fill its beat alone first, the check still passes, so a
  // change of the lane's or the read bus's latency needs these delays
  // measured again.
  function automatic void queue_first_grant(string where, bit [7:0] first_tag);
    extent_item   item;
    block_profile profile;
    fragment_item pieces [$];

    profile = new(1, 4, 200, 400, 0);
    first_extents.delete();
    for (int lane = 0; lane < 4; lane++) begin
      item = new(extent_number, 8'(first_tag + lane));
      extent_number++;
      item.lead_delay(3 - lane);
      item.generate_stream(rng, profile);
      first_extents.push_back(item);
      command_queue.push_back(item);
      expect_block(block_of_extent(item, $sformatf("extent %0d, lane %0d after %s", item.number, lane, where)));
    end
    for (int lane = 1; lane <= 4; lane++) begin
      pieces.delete();
      split_extent(rng, first_extents[lane % 4], 256, 2048, pieces);
      foreach (pieces[index])
        ingress_queue.push_back(pieces[index]);
    end

    first_where = where;
    first_hold = 1;
    first_beats_left = FIRST_BEATS;
    first_armed++;
  endfunction

  task automatic wait_first_grant();
    while (first_hold || first_beats_left > 0) begin
      @(posedge clk_core);
      if ($realtime - last_progress_time > 5000.0) begin
        fail($sformatf("%s: no progress for 5 us before the first grant was judged", first_where));
        report_outstanding();
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================

  function automatic bit traffic_done();
    if (command_current != null)
      return 0;
    if (ingress_current != null)
      return 0;
    return outstanding_blocks == 0 && command_queue.size() == 0 && ingress_queue.size() == 0;
  endfunction

  task automatic wait_traffic_done(string where);
    while (!traffic_done()) begin
      @(posedge clk_core);
      if ($realtime - last_progress_time > 5000.0) begin
        fail($sformatf("%s: no progress for 5 us; %0d blocks outstanding, %0d commands and %0d fragments queued",
                       where, outstanding_blocks, command_queue.size(), ingress_queue.size()));
        report_outstanding();
        finish_run();
      end
    end
    repeat (20) @(posedge clk_core);
  endtask

  function automatic void report_outstanding();
    for (int tag = 0; tag < 256; tag++) begin
      if (current_by_tag[tag] != null)
        $display("INFO tag %02h (%s): %0d beats received", tag, current_by_tag[tag].origin,
                 current_by_tag[tag].beats_seen);
      for (int index = 0; index < expected_by_tag[tag].size(); index++)
        $display("INFO tag %02h (%s): no beat received", tag, expected_by_tag[tag][index].origin);
    end
    if (command_current != null)
      $display("INFO command of tag %02h offered, not taken", command_current.tag);
    foreach (issued_commands[index])
      if (!issued_commands[index].block_done)
        $display("INFO extent %0d tag %02h: accepted %0b, %0d of %0d fragments taken",
                 issued_commands[index].number, issued_commands[index].tag,
                 issued_commands[index].accepted, issued_commands[index].fragments_taken,
                 issued_commands[index].fragments_total);
    if (command_queue.size() > 0)
      $display("INFO next command: tag %02h of extent %0d", command_queue[0].tag, command_queue[0].number);
    if (ingress_queue.size() > 0)
      $display("INFO next fragment: tag %02h at offset %0d, kind %s, extent %0d",
               ingress_queue[0].tag, ingress_queue[0].offset, ingress_queue[0].kind.name(),
               ingress_queue[0].owner == null ? -1 : ingress_queue[0].owner.number);
    if (ingress_current != null)
      $display("INFO fragment of tag %02h at offset %0d: %0d beats taken",
               ingress_current.tag, ingress_current.offset, ingress_beat);
  endfunction

  task automatic wait_blocks_started(extent_item items [$], int count);
    int started;
    do begin
      @(posedge clk_core);
      started = 0;
      foreach (items[index])
        if (items[index].expected != null)
          if (items[index].expected.beats_seen > 0)
            started++;
    end while (started < count);
  endtask

  function automatic bit inside_packet();
    if (ingress_current == null)
      return 0;
    return ingress_beat > 0 && ingress_beat < ingress_current.beat_count() - 1;
  endfunction

  task automatic wait_midpacket();
    do
      @(posedge clk_flash);
    while (!inside_packet());
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Sustained workload: 64 blocks at about 2.5:1, egress figure
  task automatic run_workload();
    extent_item    items [$];
    block_profile  profile;
    longint        firsts [$];
    longint        lasts [$];
    longint        window_start;
    longint        window_end;
    int            window_beats;
    longint        bound_cycles;
    longint        stream_bytes;
    longint        sequences;
    real           figure;

    profile = new();
    for (int index = 0; index < 64; index++)
      items.push_back(new_extent(8'(index * 3 + 1), profile));
    bound_cycles = 0;
    stream_bytes = 0;
    sequences = 0;
    foreach (items[index]) begin
      bound_cycles += items[index].bound_cycles;
      stream_bytes += items[index].length;
      sequences += items[index].sequences;
    end
    $display("INFO workload: 64 blocks, ratio %0.2f, %0.1f output bytes per sequence",
             64.0 * BLOCK_BYTES / real'(stream_bytes), 64.0 * BLOCK_BYTES / real'(sequences));
    snapshot_counters();
    queue_traffic(items, 4, 256, 2048, 0);
    wait_blocks_started(items, 8);
    check_status_busy("workload");
    wait_traffic_done("workload");

    // Lanes are not seen at the ports, so the window in which all four are
    // busy is taken from the host beats: it opens in the cycle by which four
    // blocks have each sent a beat and closes in the cycle in which the
    // fourth block from the end sends its last beat. Both ends are counted.
    foreach (finished_blocks[index]) begin
      firsts.push_back(finished_blocks[index].first_cycle);
      lasts.push_back(finished_blocks[index].last_cycle);
    end
    firsts.sort();
    lasts.sort();
    window_start = firsts[3];
    window_end = lasts[lasts.size() - 4];
    window_beats = 0;
    foreach (beat_cycles[index])
      if (beat_cycles[index] >= window_start && beat_cycles[index] <= window_end)
        window_beats++;
    figure = real'(window_beats) * BEAT_BYTES / real'(window_end - window_start + 1);
    $display("INFO egress window: cycles %0d to %0d, %0d beats", window_start, window_end, window_beats);
    $display("FIGURE egress_bytes_per_cycle %0.2f", figure);
    $display("FIGURE format_bound_bytes_per_cycle %0.2f",
             4.0 * 64.0 * BLOCK_BYTES / real'(bound_cycles));
    $display("FIGURE cycles %0d", lasts[lasts.size() - 1] - firsts[0]);
    check_counters("workload");
  endtask

  // One block at a time: a lane alone against the packer's credit loop.
  // Sequences are whole multiples of 8 bytes, so the lane's bound is 8 B a
  // cycle; the rate is taken from each block's first to its last beat.
  task automatic run_single_lane();
    extent_item    items [$];
    block_profile  profile;
    real           rate;
    real           bound;
    real           worst;

    profile = new(8, 24, 16, 64, 10, 8);
    for (int index = 0; index < 6; index++)
      items.push_back(new_extent(8'(8'hE0 + index), profile));
    command_window = 1;
    snapshot_counters();
    queue_traffic(items, 1, 256, 2048, 0);
    wait_traffic_done("single_lane");

    worst = 100.0;
    foreach (items[index]) begin
      rate = real'((BLOCK_BEATS - 1) * BEAT_BYTES) /
             real'(items[index].expected.last_cycle - items[index].expected.first_cycle);
      bound = real'(BLOCK_BYTES) / real'(items[index].bound_cycles);
      $display("INFO tag %02h alone: %0.2f B/cycle, format bound %0.2f", items[index].tag, rate, bound);
      if (rate < 0.95 * bound)
        fail($sformatf("tag %02h alone leaves at %0.2f B/cycle, below 95%% of its bound %0.2f",
                       items[index].tag, rate, bound));
      if (rate < worst)
        worst = rate;
    end
    $display("FIGURE single_lane_bytes_per_cycle %0.2f", worst);
    check_counters("single_lane");
  endtask

  // Every stream fault of the data formats, four extents in a row so that
  // each lane gets one, blocks whose extension runs end one bit away from
  // 255, and runs set against the parser's decode windows
  task automatic run_streams();
    extent_item    items [$];
    extent_item    item;
    block_profile  plain;
    block_profile  edges;
    block_profile  dense;
    damage_t       kinds [$];

    plain = new();
    edges = new(12, 30, 24, 62, 10, 1, 1);
    dense = new(0, 3, 4, 7, 40);
    ready_percent = 70;
    kinds = '{DAMAGE_CUT_LITERALS, DAMAGE_CUT_OFFSET, DAMAGE_CUT_LITERAL_EXTENSION,
              DAMAGE_CUT_MATCH_EXTENSION, DAMAGE_OVERRUN, DAMAGE_TINY, DAMAGE_OFFSET_ZERO,
              DAMAGE_OFFSET_FAR, DAMAGE_OFFSET_BEYOND, DAMAGE_TRUNCATED, DAMAGE_CRC};
    // first, so that the lanes take them in turn from lane 0
    for (int index = 0; index < 8; index++)
      items.push_back(new_extent(8'(8'hB0 + index), plain, index / 4));
    for (int index = 0; index < 8; index++)
      items.push_back(new_extent(8'(8'hC0 + index), edges));
    for (int index = 0; index < 8; index++)
      items.push_back(new_extent(8'(8'hD0 + index), dense));
    foreach (kinds[kind])
      for (int copy = 0; copy < 4; copy++) begin
        item = new_extent(8'(kind * 4 + copy), plain);
        item.apply_damage(rng, kinds[kind]);
        items.push_back(item);
      end
    $display("INFO streams: %0d blocks, %0d stream faults", items.size(), kinds.size());
    snapshot_counters();
    queue_traffic(items, 1, 64, 2048, 0);
    wait_traffic_done("streams");
    check_counters("streams");
  endtask

  // Host back-pressure, damaged blocks, dropped fragments and tag reuse
  task automatic run_backpressure();
    extent_item    items [$];
    extent_item    item;
    block_profile  profiles [3];
    damage_t       damages [$];
    fragment_item  piece;
    fragment_item  pieces [$];
    fragment_item  excess;
    bit [7:0]      tag_pool [10];
    int            position;
    int            excess_extent;

    profiles[0] = new();
    profiles[1] = new(40, 120, 4, 20, 20);
    profiles[2] = new(0, 6, 60, 400, 30);
    foreach (tag_pool[index])
      tag_pool[index] = 8'(8'hA0 + index * 5);
    damages = '{DAMAGE_CRC, DAMAGE_OFFSET_ZERO, DAMAGE_OFFSET_FAR, DAMAGE_OFFSET_BEYOND,
                DAMAGE_TRUNCATED, DAMAGE_CRC};

    ready_percent = 55;
    stall_period = 1500;
    ingress_stall_percent = 10;
    command_window = 8;
    command_noise = 1;

    for (int index = 0; index < 28; index++) begin
      item = new_extent(tag_pool[index % 10], profiles[index % 3]);
      if (index >= 3 && index < 3 + damages.size() * 3 && (index % 3) == 0)
      begin
        item.apply_damage(rng, damages[(index - 3) / 3]);
        $display("INFO extent %0d: %s, status %0d", item.number, item.damage.name(), item.status);
      end
      items.push_back(item);
    end
    $display("INFO backpressure: 28 blocks, lengths %0d to %0d", items[1].length, items[2].length);

    snapshot_counters();
    foreach (items[index]) begin
      item = items[index];
      pieces.delete();
      split_extent(rng, item, (index % 2) ? 1 : 200, (index % 2) ? 300 : 2048, pieces);
      foreach (pieces[number])
        pieces[number].gap_cycles = rng.chance(30) ? rng.range(1, 12) : 0;
      command_queue.push_back(item);

      // extent 9 gets a fragment past its length in the middle of its fragments
      excess_extent = 10;
      if (index == excess_extent) begin
        excess = new(FRAGMENT_EXCESS, item, item.tag, item.length + rng.range(0, 40));
        excess.bytes = new[48];
        foreach (excess.bytes[number])
          excess.bytes[number] = 8'(rng.next());
        position = pieces.size() / 2;
        pieces.insert(position, excess);
        item.fragments_total++;
        model_drop_excess++;
        model_drop_unknown += pieces.size() - position - 1;
        item.status = STATUS_ABORT;
        item.block = new[BLOCK_BYTES];
        foreach (item.block[number])
          item.block[number] = 0;
        for (int later = position + 1; later < pieces.size(); later++)
          pieces[later].kind = FRAGMENT_STALE;
      end
      expect_block(block_of_extent(item, $sformatf("extent %0d", item.number)));
      foreach (pieces[number])
        ingress_queue.push_back(pieces[number]);

      // a fragment of a tag that no command holds
      if (index == 14) begin
        piece = new(FRAGMENT_UNKNOWN, null, 8'h3C, 100);
        piece.bytes = new[70];
        foreach (piece.bytes[number])
          piece.bytes[number] = 8'(rng.next());
        ingress_queue.push_back(piece);
        model_drop_unknown++;
      end
    end

    wait_traffic_done("backpressure");
    check_counters("backpressure");
    $display("INFO backpressure: lane rotation checked after %0d host stalls", rotation_checks);
    if (rotation_checks == 0)
      fail("backpressure: no host stall found four lanes with a full beat");
  endtask

  // Flash reset alone in mid-traffic: inside a packet, with the port idle
  // between packets while extents are open, and as two pulses two
  // clk_flash cycles apart, which count as one
  task automatic run_reset_flash();
    extent_item    items [$];
    block_profile  profile;
    fragment_item  stray;
    int            must_abort;

    profile = new();
    command_window = 6;
    for (int index = 0; index < 10; index++)
      items.push_back(new_extent(8'(8'h10 + index), profile));
    snapshot_counters();
    queue_traffic(items, 4, 256, 2048, 0);
    flash_reset_in_traffic = 1;

    for (int pulse = 1; pulse <= 3; pulse++) begin
      wait_blocks_started(items, 3);
      if (pulse == 3)
        while (command_queue.size() > 0)
          @(posedge clk_core);

      // no command in flight around the reset
      command_hold = 1;
      while (command_current != null)
        @(posedge clk_core);
      repeat (12) @(posedge clk_core);
      if (pulse == 1)
        wait_midpacket();
      else if (pulse == 2) begin
        ingress_hold = 1;
        while (ingress_current != null)
          @(posedge clk_flash);
        repeat (4) @(posedge clk_flash);
      end

      // a packet of a tag that no command holds, first after the release
      stray = new(FRAGMENT_UNKNOWN, null, 8'(8'hF0 + pulse), 0);
      stray.bytes = new[40];
      foreach (stray.bytes[index])
        stray.bytes[index] = 8'(rng.next());
      ingress_queue.push_front(stray);
      model_drop_unknown++;
      must_abort = flash_must_abort;
      flash_armed_cycle = core_cycle;
      flash_command_armed = 1;
      items.delete();
      for (int index = 0; index < 6; index++)
        items.push_back(new_extent(8'(8'h20 * pulse + 8'h10 + index), profile));

      if (pulse < 3) begin
        // new commands offered during the reset
        flash_reset_left = 16;
        #14ns;
        @(posedge clk_core);
        queue_traffic(items, 1, 256, 2048, 0);
        command_window = 7;
        command_hold = 0;
        ingress_hold = 0;
      end
      else begin
        // A command taken between the pulses would wait for ever for the
        // fragments that the back end cancels at the second one
        queue_traffic(items, 1, 256, 2048, 0);
        command_window = 8;
        flash_gap_offer = 1;
        flash_gap_left = 2;
        flash_next_left = 6;
        flash_reset_left = 4;
      end
      while (flash_reset_left > 0 || flash_next_left > 0)
        @(posedge clk_flash);
      @(posedge clk_flash);
      @(posedge clk_flash);
      if (flash_must_abort == must_abort)
        fail("flash reset with no open extent");
      if (!flash_release_offered)
        fail("no beat offered in the first cycle after the flash reset");
      flash_release_offered = 0;
      if (pulse == 3 && !flash_gap_offered)
        fail("no command offered between the two close flash resets");
      while (flash_command_armed)
        @(posedge clk_core);
      command_window = 6;
    end

    // the extents queued behind the resets complete normally
    wait_traffic_done("reset_flash");
    check_counters("reset_flash");
    if (flash_release_checks != 3)
      fail($sformatf("first command after the flash reset judged %0d times, expected 3",
                     flash_release_checks));
  endtask

  function automatic void mark_abort(extent_item item, bit either);
    for (int tag = 0; tag < 256; tag++)
      if (current_by_tag[tag] != null)
        if (current_by_tag[tag].source == item) begin
          if (!either)
            fail($sformatf("tag %02h started before its extent was complete", tag));
          return;
        end
    for (int tag = 0; tag < 256; tag++)
      for (int index = 0; index < expected_by_tag[tag].size(); index++)
        if (expected_by_tag[tag][index].source == item) begin
          expected_by_tag[tag][index].abort_allowed = 1;
          expected_by_tag[tag][index].normal_allowed = either;
          expected_by_tag[tag][index].origin = {expected_by_tag[tag][index].origin,
                                                 either ? ", complete near the flash reset" : ", cut by the flash reset"};
        end
  endfunction

  // Sets a reset's cycle count at the falling edge of its clock before the
  // first rising edge at or after `when`, from which the driver holds it low
  task automatic arm_reset(bit core, realtime when, int cycles);
    if (core) begin
      do
        @(negedge clk_core);
      while ($realtime + core_period_ns / 2.0 < when - 0.001);
      core_reset_left = cycles;
    end
    else begin
      do
        @(negedge clk_flash);
      while ($realtime + FLASH_PERIOD_NS / 2.0 < when - 0.001);
      flash_reset_left = cycles;
    end
  endtask

  // A core reset and a flash reset that overlap, the flash reset released
  // after or before the core reset, close to it (within three clk_flash
  // cycles) or far from it. Either may fall first. A far flash release
  // after the core reset comes when the read side may already have left
  // REQ, so a clear state that ends early sees no take.
  task automatic overlap_resets(int pair, bit flash_last, bit close);
    realtime core_fall;
    realtime core_release;
    realtime flash_fall;
    realtime flash_release;
    realtime gap;
    realtime delta;
    int      core_cycles;
    int      flash_cycles;

    while (!fin_tready)
      @(posedge clk_flash);
    repeat (4 + rng.range(0, 4))
      @(posedge clk_core);

    core_fall = $realtime + 30.0 * core_period_ns;
    core_cycles = rng.range(2, 12);
    if (close)
      gap = flash_last ? 0.001 * rng.range(50, 2400) : 0.001 * rng.range(1300, 3700);
    else
      gap = flash_last ? 0.001 * rng.range(8750, 17500) : 0.001 * rng.range(5000, 12500);
    if (!flash_last && real'(core_cycles) * core_period_ns < gap + 2.0)
      core_cycles = int'(gap / core_period_ns) + 3;
    core_release = core_fall + real'(core_cycles) * core_period_ns;
    if (flash_last) begin
      flash_release = core_release + gap;
      flash_cycles = int'(gap / FLASH_PERIOD_NS) + rng.range(1, 8);
    end
    else begin
      flash_release = core_release - gap;
      flash_cycles = rng.range(1, 12);
    end
    flash_fall = flash_release - real'(flash_cycles) * FLASH_PERIOD_NS;

    if (flash_fall < core_fall) begin
      arm_reset(0, flash_fall, flash_cycles);
      arm_reset(1, core_fall, core_cycles);
    end
    else begin
      arm_reset(1, core_fall, core_cycles);
      arm_reset(0, flash_fall, flash_cycles);
    end
    while (core_reset_left > 0 || flash_reset_left > 0 || !rst_core_n || !rst_flash_n)
      @(posedge clk_core);

    // as driven
    delta = flash_release_time - core_release_time;
    $display("INFO overlapping resets %0d: rst_core_n low %0.3f to %0.3f ns, rst_flash_n low %0.3f to %0.3f ns, flash released %0.3f ns %s",
             pair, core_reset_assert_time, core_release_time, flash_reset_assert_time, flash_release_time,
             delta < 0 ? -delta : delta, delta < 0 ? "first" : "last");
    if (flash_reset_assert_time >= core_release_time || flash_release_time <= core_reset_assert_time)
      fail($sformatf("overlapping resets %0d do not overlap", pair));
    else if (delta < 0) begin
      overlap_flash_first++;
      if (-delta <= 3.0 * FLASH_PERIOD_NS)
        overlap_close_first++;
    end
    else begin
      overlap_flash_last++;
      if (delta <= 3.0 * FLASH_PERIOD_NS)
        overlap_close_last++;
    end

    while (core_reset_window)
      @(posedge clk_core);
    repeat (20)
      @(posedge clk_core);
  endtask

  // Edge of a core cycle, counted from 1 at the first edge that samples
  // rst_core_n low
  function automatic int core_reset_edge(longint cycle);
    return int'(cycle - core_reset_assert_cycle + 1);
  endfunction

  // Beats of four blocks in flight through a core reset. A host stall
  // fills the packer first, so that with hst_tready high again a beat is
  // offered at every edge around the fall; the port monitor judges the
  // edges after the first. The phase needs a beat taken at edge 1 and a
  // block cut by the reset, else it judged nothing.
  task automatic host_through_reset(int cycles, bit [7:0] first_tag);
    extent_item    items [$];
    block_profile  profile;
    string         where;
    longint        last_reset_cycle;
    int            late_beats;
    int            cut_blocks;
    bit            edge_one_beat;

    where = $sformatf("host beats through a %0d-cycle core reset", cycles);
    profile = new();
    for (int index = 0; index < 4; index++)
      items.push_back(new_extent(8'(first_tag + index), profile));
    queue_traffic(items, 4, 256, 2048, 0);
    wait_blocks_started(items, 4);

    // packer full, then the reset two edges after hst_tready rises
    host_hold = 1;
    repeat (200) @(posedge clk_core);
    @(negedge clk_core);
    host_hold = 0;
    repeat (2) @(posedge clk_core);
    core_reset_quiet = 1;
    @(negedge clk_core);
    core_reset_left = cycles;
    @(posedge clk_core);
    while (core_reset_left > 0 || core_reset_window)
      @(posedge clk_core);
    core_reset_quiet = 0;

    // what the reset met
    last_reset_cycle = core_reset_release_cycle + CORE_RESET_STAGES - 1;
    edge_one_beat = 0;
    late_beats = 0;
    foreach (beat_cycles[index]) begin
      if (beat_cycles[index] == core_reset_assert_cycle)
        edge_one_beat = 1;
      if (beat_cycles[index] > core_reset_assert_cycle && beat_cycles[index] <= last_reset_cycle)
        late_beats++;
    end
    cut_blocks = 0;
    foreach (items[index])
      if (!items[index].block_done)
        cut_blocks++;
    $display("INFO %s: %0d blocks cut, %0d beats taken from edge 2 to edge %0d", where, cut_blocks, late_beats,
             core_reset_edge(last_reset_cycle));
    if (!edge_one_beat || cut_blocks == 0)
      fail($sformatf("%s: %s, so the host port was not judged mid-block", where,
                     edge_one_beat ? "every block had ended" : "no beat taken at edge 1"));
  endtask

  // Commands on the port from the fall of rst_core_n, each held until
  // taken, with the block idle. None may be taken from edge 2 until the
  // core logic has left reset, and each one taken is served, its fragments
  // sent at full rate once it is taken. A command taken at edge 1 is lost
  // with the reset.
  task automatic commands_through_reset(int cycles, bit [7:0] first_tag, int count);
    extent_item    items [$];
    extent_item    item;
    block_profile  profile;
    fragment_item  pieces [$];
    string         where;
    longint        last_reset_cycle;
    int            waited;
    int            pending;
    int            served;

    where = $sformatf("commands through a %0d-cycle core reset", cycles);
    profile = new();
    for (int index = 0; index < count; index++)
      items.push_back(new_extent(8'(first_tag + index), profile));
    wait_traffic_done(where);

    // commands offered from edge 0, the edge that drives rst_core_n low
    @(negedge clk_core);
    foreach (items[index])
      command_queue.push_back(items[index]);
    commands_in_reset = 1;
    core_reset_left = cycles;
    @(posedge clk_core);
    while (core_reset_left > 0 || !rst_core_n || core_loss_pending)
      @(posedge clk_core);
    commands_in_reset = 0;

    // The loss at edge 8 marks every issued command lost. Those not taken
    // at edge 1 are issued again, in order, and expected.
    foreach (items[index]) begin
      item = items[index];
      item.lost = item.accepted && item.accepted_cycle <= core_reset_assert_cycle;
      if (item.lost) begin
        $display("INFO %s: tag %02h taken at edge 1, lost with the reset", where, item.tag);
        continue;
      end
      if (item.accepted || item == command_current)
        issued_commands.push_back(item);
      expect_block(block_of_extent(item, $sformatf("extent %0d, %s", item.number, where)));
      pieces.delete();
      split_extent(rng, item, 256, 2048, pieces);
      foreach (pieces[number])
        ingress_queue.push_back(pieces[number]);
    end

    // every command taken
    waited = 0;
    forever begin
      pending = 0;
      foreach (items[index])
        if (!items[index].accepted)
          pending++;
      if (pending == 0 || waited == 2000)
        break;
      @(posedge clk_core);
      waited++;
    end
    if (pending > 0)
      fail($sformatf("%s: %0d of %0d commands not taken 2000 cycles after the fall", where, pending, count));

    // take edges against the reset
    last_reset_cycle = core_reset_release_cycle + CORE_RESET_STAGES - 1;
    foreach (items[index]) begin
      item = items[index];
      if (!item.accepted || item.lost)
        continue;
      if (item.accepted_cycle <= last_reset_cycle)
        fail($sformatf("%s: tag %02h taken at edge %0d, while rst_core_n was low or the core logic in reset (edges 2 to %0d)",
                       where, item.tag, core_reset_edge(item.accepted_cycle), core_reset_edge(last_reset_cycle)));
      else
        $display("INFO %s: tag %02h, length %0d, taken at edge %0d, first edge out of reset %0d", where,
                 item.tag, item.length, core_reset_edge(item.accepted_cycle), core_reset_edge(last_reset_cycle) + 1);
    end

    // every command taken is served
    wait_traffic_done(where);
    served = 0;
    foreach (items[index])
      if (!items[index].lost) begin
        if (items[index].block_done)
          served++;
        else
          fail($sformatf("%s: tag %02h taken but its block never left", where, items[index].tag));
      end
    $display("INFO %s: %0d of %0d commands served", where, served, count);
    if (served == 0)
      fail($sformatf("%s: no command served, so the release was not judged", where));
  endtask

  // Core reset alone in mid-traffic, once with the ingress port idle after
  // a packet and once in the middle of a packet. The next commands are
  // queued during the reset, so that one is offered at its release. After
  // power-up and after every core reset the first grant finds a full beat
  // in every lane.
  task automatic run_reset_core();
    extent_item    items [$];
    block_profile  profile;

    queue_first_grant("power-up", 8'hC0);
    wait_first_grant();

    // Short core resets with the ingress port idle, one at each of the
    // five phases that clk_flash takes against clk_core, so that the drop
    // of fin_tready is timed against the core reset pipeline at each. Each
    // cuts the blocks of the first grant before it.
    core_reset_quiet = 1;
    for (int phase = 0; phase < 5; phase++) begin
      while (!fin_tready)
        @(posedge clk_flash);
      repeat (4) @(posedge clk_core);
      while (core_cycle % 5 != phase)
        @(posedge clk_core);
      @(negedge clk_core);
      core_reset_left = 2 + phase;
      while (core_reset_left > 0 || core_reset_window)
        @(posedge clk_core);
      queue_first_grant($sformatf("short core reset %0d", phase + 1), 8'(8'hC4 + 4 * phase));
      wait_first_grant();
    end

    // Overlapping core and flash resets, with the ingress port idle, each
    // followed by a first grant
    for (int pair = 0; pair < 8; pair++) begin
      overlap_resets(pair, !pair[0], !pair[1]);
      queue_first_grant($sformatf("overlapping resets %0d", pair), 8'(8'hE0 + 4 * pair));
      wait_first_grant();
    end
    $display("INFO overlapping resets: flash released first %0d (%0d within three clk_flash cycles), last %0d (%0d within three)",
             overlap_flash_first, overlap_close_first, overlap_flash_last, overlap_close_last);
    if (overlap_close_first == 0 || overlap_close_last == 0 ||
        overlap_flash_first == overlap_close_first || overlap_flash_last == overlap_close_last)
      fail("overlapping resets do not cover both release orders, close and far");
    core_reset_quiet = 0;
    wait_traffic_done("reset_core first grant");

    profile = new();
    command_window = 8;
    snapshot_counters();
    for (int index = 0; index < 10; index++)
      items.push_back(new_extent(8'(index + 1), profile));
    queue_traffic(items, 4, 256, 2048, 0);

    for (int phase = 1; phase <= 2; phase++) begin
      wait_blocks_started(items, 2);
      while (command_queue.size() > 0)
        @(posedge clk_core);
      if (phase == 1) begin
        ingress_hold = 1;
        while (ingress_current != null)
          @(posedge clk_flash);
        repeat (3) @(posedge clk_flash);
      end
      else
        wait_midpacket();
      @(posedge clk_core);
      $display("INFO core reset %0d at %0t, ingress %s", phase, $realtime,
               ingress_current == null ? "idle after a packet" : "inside a packet");
      core_reset_left = 12;
      @(posedge clk_core);
      while (core_loss_pending)
        @(posedge clk_core);

      // new tags, queued while the core logic is in reset, the first four
      // alone until the first grant is judged
      queue_first_grant($sformatf("core reset %0d", phase), 8'(phase * 8'h40 + 8'h31));
      ingress_hold = 0;
      if (core_reset_left == 0)
        fail("core reset ended before the next commands were queued");
      while (core_reset_left > 0)
        @(posedge clk_core);
      wait_first_grant();
      items.delete();
      for (int index = 0; index < 10; index++)
        items.push_back(new_extent(8'(phase * 8'h40 + index + 1), profile));
      queue_traffic(items, 4, 256, 2048, 0);
    end
    wait_traffic_done("reset_core");
    check_counters("reset_core");

    // host port mid-block, then commands on the port, through short and
    // long core resets
    host_through_reset(2, 8'h10);
    host_through_reset(12, 8'h14);
    commands_through_reset(2, 8'hD0, 1);
    commands_through_reset(12, 8'hD8, 4);
    check_counters("reset_core after the directed resets");
  endtask

  // Reads of DROP_UNKNOWN and STATUS after a one-cycle rst_fab_n, with
  // the address phase in each of the first eight clk_fab cycles after the
  // release. Three fragments of tags with no command, two blocks and two
  // commands whose fragments are held back give both registers a known
  // value that nothing in clk_core changes while the reads are made.
  task automatic fab_reset_reads();
    extent_item    items [$];
    extent_item    held [$];
    block_profile  profile;
    fragment_item  piece;
    fragment_item  pieces [$];
    bit [11:0]     addresses [2];
    string         names [2];
    string         ordinals [8];
    bit [31:0]     expected [2];
    bit [31:0]     value;
    int            waited;
    int            judged;

    profile = new();
    addresses = '{REG_DROP_UNKNOWN, REG_STATUS};
    names = '{"DROP_UNKNOWN", "STATUS"};
    ordinals = '{"first", "second", "third", "fourth", "fifth", "sixth", "seventh", "eighth"};

    // three unknown fragments, two blocks
    for (int index = 0; index < 3; index++) begin
      piece = new(FRAGMENT_UNKNOWN, null, 8'(8'h5A + index), 64 * index);
      piece.bytes = new[40 + 16 * index];
      foreach (piece.bytes[number])
        piece.bytes[number] = 8'(rng.next());
      ingress_queue.push_back(piece);
      model_drop_unknown++;
    end
    for (int index = 0; index < 2; index++)
      items.push_back(new_extent(8'(8'h90 + index), profile));
    queue_traffic(items, 2, 256, 2048, 0);
    wait_traffic_done("reset_fab reads");

    // two slots held
    for (int index = 0; index < 2; index++) begin
      held.push_back(new_extent(8'(8'h92 + index), profile));
      command_queue.push_back(held[index]);
    end
    waited = 0;
    while ((!held[0].accepted || !held[1].accepted) && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!held[0].accepted || !held[1].accepted) begin
      fail("reset_fab reads: the two commands whose fragments are held back were not taken");
      return;
    end

    // values once the mirrors have caught up
    repeat (16) fab_cycle();
    ahb_read(REG_DROP_UNKNOWN, expected[0]);
    ahb_read(REG_STATUS, expected[1]);
    $display("INFO reset_fab reads: DROP_UNKNOWN %0d, STATUS %08h before rst_fab_n", expected[0], expected[1]);
    if (expected[0] != counter_base[4] + 32'(model_drop_unknown))
      fail($sformatf("reset_fab reads: DROP_UNKNOWN reads %0d before rst_fab_n, expected %0d", expected[0],
                     counter_base[4] + 32'(model_drop_unknown)));
    if ($countones(expected[1][7:0]) != 2 || expected[1][31:8] != 24'd0)
      fail($sformatf("reset_fab reads: STATUS reads %08h before rst_fab_n, expected two slots in use and nothing else",
                     expected[1]));

    // rst_fab_n low for one cycle, then a read
    judged = 0;
    for (int cycle = 0; cycle < 8; cycle++)
      foreach (addresses[index]) begin
        rst_fab_n = 1'b0;
        fab_cycle();
        rst_fab_n = 1'b1;
        repeat (cycle) fab_cycle();
        ahb_read(addresses[index], value);
        judged++;
        if (value != expected[index])
          fail($sformatf("reset_fab reads: %s reads %08h with its address phase in the %s clk_fab cycle after rst_fab_n, expected %08h",
                         names[index], value, ordinals[cycle], expected[index]));
      end
    $display("INFO reset_fab reads: %0d reads after a one-cycle rst_fab_n judged", judged);

    // the held fragments
    foreach (held[index]) begin
      expect_block(block_of_extent(held[index], $sformatf("extent %0d, held through rst_fab_n", held[index].number)));
      pieces.delete();
      split_extent(rng, held[index], 256, 2048, pieces);
      foreach (pieces[number])
        ingress_queue.push_back(pieces[number]);
    end
    wait_traffic_done("reset_fab reads");
    check_counters("reset_fab reads");
  endtask

  // Register reset alone in mid-traffic
  task automatic run_reset_fab();
    extent_item    items [$];
    block_profile  profile;
    bit [31:0]     value;

    profile = new();
    for (int index = 0; index < 12; index++)
      items.push_back(new_extent(8'(8'h80 + index), profile));
    snapshot_counters();
    ahb_write(REG_SCRATCH, 32'hC0DE_0001);
    queue_traffic(items, 4, 256, 2048, 0);
    wait_blocks_started(items, 3);

    // reset, with an access attempted while it is held
    fab_cycle();
    rst_fab_n = 1'b0;
    fab_cycle();
    ahb_write(REG_SCRATCH, 32'hBAD0_0002);
    repeat (3) fab_cycle();

    // release and access in the first cycle
    rst_fab_n = 1'b1;
    ahb_write(REG_SCRATCH, 32'hC0DE_0003);
    ahb_read(REG_SCRATCH, value);
    if (value != 32'hC0DE_0003)
      fail($sformatf("SCRATCH reads %08h after the first write following rst_fab_n", value));
    ahb_read(REG_CTRL, value);
    if (value != CTRL_DEFAULT)
      fail($sformatf("CTRL reads %08h after rst_fab_n, default %08h", value, CTRL_DEFAULT));

    // second reset, read of the default first
    fab_cycle();
    rst_fab_n = 1'b0;
    repeat (2) fab_cycle();
    rst_fab_n = 1'b1;
    ahb_read(REG_SCRATCH, value);
    if (value != SCRATCH_DEFAULT)
      fail($sformatf("SCRATCH reads %08h in the first access after rst_fab_n, default %08h",
                     value, SCRATCH_DEFAULT));

    wait_traffic_done("reset_fab");
    check_counters("reset_fab");
    check_counter_clear("reset_fab");
    fab_reset_reads();
  endtask

  // ==========================================================================
  // ERROR response
  // ==========================================================================

  bit [31:0] image_scratch = SCRATCH_DEFAULT;
  bit [31:0] image_counters [6];
  int        sweep_okay = 0;
  int        sweep_errors = 0;
  int        narrow_whole = 0;
  int        narrow_lanes = 0;

  localparam bit [31:0] ALL_ONES = 32'hFFFF_FFFF;

  function automatic bit [31:0] image_word(bit [11:0] offset);
    case (offset)
      REG_ID:      return ID_VALUE;
      REG_CTRL:    return CTRL_DEFAULT;
      REG_STATUS:  return STATUS_IDLE;
      REG_SCRATCH: return image_scratch;
      default:     return image_counters[(offset - REG_COUNT_OK) / 4];
    endcase
  endfunction

  // Every mapped word against the image, once a clear would have reached
  // the counters' mirror
  task automatic check_image(string where);
    bit [31:0] value;
    repeat (16) fab_cycle();
    for (int offset = 0; offset <= REG_DROP_EXCESS; offset += 4) begin
      ahb_read(12'(offset), value);
      if (value != image_word(12'(offset)))
        fail($sformatf("%s: register %03h reads %08h, expected %08h", where, offset, value,
                       image_word(12'(offset))));
    end
  endtask

  // The specification does not say whether a narrow write to a RW register
  // writes its byte lanes or the whole word, and either is accepted. The
  // bench repeats the byte in every lane.
  function automatic bit narrow_write_fits(bit [31:0] previous, bit [31:0] result, bit [7:0] written,
                                           bit [1:0] lane, bit [2:0] size);
    bit [31:0] merged;
    merged = previous;
    for (int index = 0; index < (1 << size); index++)
      merged[8 * (lane + index) +: 8] = written;
    if (result == merged && size != 3'b010)
      narrow_lanes++;
    else if (result == {4{written}} && size != 3'b010)
      narrow_whole++;
    return result == merged || result == {4{written}};
  endfunction

  // Each size and byte lane of one word, read and then written
  task automatic sweep_offset(bit [11:0] offset);
    bit [2:0]  sizes [7];
    bit [1:0]  lanes [7];
    bit [11:0] address;
    bit [31:0] value;
    bit [31:0] other;
    bit        response;
    string     name;

    sizes = '{3'b000, 3'b000, 3'b000, 3'b000, 3'b001, 3'b001, 3'b010};
    lanes = '{2'd0, 2'd1, 2'd2, 2'd3, 2'd0, 2'd2, 2'd0};

    // reads
    for (int access = 0; access < 7; access++) begin
      address = offset | 12'(lanes[access]);
      response = error_due(address, 1'b0);
      ahb_transfer(address, 1'b0, 32'd0, value, sizes[access], response);
      if (response == HRESP_OKAY && value != image_word(offset))
        fail($sformatf("ahb_error: %s reads %08h, expected %08h",
                       transfer_name(address, 1'b0, sizes[access]), value, image_word(offset)));
      if (response == HRESP_OKAY)
        sweep_okay++;
      else
        sweep_errors++;
    end

    // writes
    for (int access = 0; access < 7; access++) begin
      address = offset | 12'(lanes[access]);
      name = transfer_name(address, 1'b1, sizes[access]);
      response = error_due(address, 1'b1);
      if (response == HRESP_ERROR) begin
        ahb_transfer(address, 1'b1, ALL_ONES, value, sizes[access], HRESP_ERROR);
        ahb_read(REG_SCRATCH, value);
        ahb_read(REG_CTRL, other);
        if (value != image_scratch || other != CTRL_DEFAULT)
          fail($sformatf("ahb_error: SCRATCH %08h and CTRL %08h after the erroring %s, expected %08h and %08h",
                         value, other, name, image_scratch, CTRL_DEFAULT));
        sweep_errors++;
      end
      else if (offset == REG_SCRATCH) begin
        ahb_write(REG_SCRATCH, 32'h5A5A_1234);
        ahb_transfer(address, 1'b1, {4{8'hC3}}, value, sizes[access], HRESP_OKAY);
        ahb_read(REG_SCRATCH, value);
        if (!narrow_write_fits(32'h5A5A_1234, value, 8'hC3, lanes[access], sizes[access]))
          fail($sformatf("ahb_error: SCRATCH reads %08h after the %s of c3 over 5a5a1234", value, name));
        image_scratch = value;
        sweep_okay++;
      end
      else begin
        ahb_transfer(address, 1'b1, 32'd0, value, sizes[access], HRESP_OKAY);
        ahb_read(REG_CTRL, value);
        if (value != CTRL_DEFAULT)
          fail($sformatf("ahb_error: CTRL reads %08h after the %s of 0", value, name));
        sweep_okay++;
      end
    end
    check_image($sformatf("ahb_error: after the accesses to %03h", offset));
  endtask

  // One bus cycle: the master drives the address phase and write data given,
  // and the response sampled at the edge that ends the cycle is judged.
  task automatic bus_step(string where, bit select, bit [1:0] trans, bit [11:0] address, bit write,
                          bit [31:0] write_data, bit ready, bit response,
                          bit judge_data = 1'b0, bit [31:0] data = 32'd0);
    ahb_hsel   = select;
    ahb_htrans = trans;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
    ahb_hwdata = write_data;
    if (ready && response == HRESP_ERROR)
      error_responses_due++;
    fab_cycle();
    if (fab_hreadyout !== ready || fab_hresp !== response)
      fail($sformatf("%s: hreadyout %b, hresp %b, expected %b, %b", where, fab_hreadyout, fab_hresp,
                     ready, response));
    if (judge_data && fab_hrdata !== data)
      fail($sformatf("%s: hrdata %08h, expected %08h", where, fab_hrdata, data));
  endtask

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'd0;
  endtask

  // Transfers presented in the cycles of an ERROR response
  task automatic check_back_to_back();
    bit [31:0] value;
    string     where;

    // a read of SCRATCH, an erroring write and a pipelined erroring read
    where = "ahb_error: read of 028 after the write of 010";
    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 0, 32'd0, 1, HRESP_OKAY);
    bus_step(where, 1, HTRANS_NONSEQ, REG_COUNT_OK, 1, 32'd0, 1, HRESP_OKAY, 1, image_scratch);
    bus_step(where, 1, HTRANS_NONSEQ, 12'h028, 0, ALL_ONES, 0, HRESP_ERROR, 1);
    bus_step(where, 1, HTRANS_NONSEQ, 12'h028, 0, ALL_ONES, 1, HRESP_ERROR, 1);
    bus_step(where, 0, HTRANS_IDLE, 12'h028, 0, ALL_ONES, 0, HRESP_ERROR, 1);
    bus_step(where, 0, HTRANS_IDLE, 12'h028, 0, ALL_ONES, 1, HRESP_ERROR, 1);
    bus_step(where, 0, HTRANS_IDLE, 12'h028, 0, ALL_ONES, 1, HRESP_OKAY);

    // an incrementing burst that runs past DROP_EXCESS, then a read of SCRATCH
    where = "ahb_error: burst from 020 to 02c, then SCRATCH";
    bus_step(where, 1, HTRANS_NONSEQ, REG_DROP_UNKNOWN, 0, 32'd0, 1, HRESP_OKAY);
    bus_step(where, 1, HTRANS_SEQ, REG_DROP_EXCESS, 0, 32'd0, 1, HRESP_OKAY, 1, image_word(REG_DROP_UNKNOWN));
    bus_step(where, 1, HTRANS_SEQ, 12'h028, 0, 32'd0, 1, HRESP_OKAY, 1, image_word(REG_DROP_EXCESS));
    bus_step(where, 1, HTRANS_SEQ, 12'h02C, 0, 32'd0, 0, HRESP_ERROR, 1);
    bus_step(where, 1, HTRANS_SEQ, 12'h02C, 0, 32'd0, 1, HRESP_ERROR, 1);
    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 0, 32'd0, 0, HRESP_ERROR, 1);
    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 0, 32'd0, 1, HRESP_ERROR, 1);
    bus_step(where, 0, HTRANS_IDLE, REG_SCRATCH, 0, 32'd0, 1, HRESP_OKAY, 1, image_scratch);

    // a write of SCRATCH after an erroring write of STATUS
    where = "ahb_error: write of SCRATCH after the write of STATUS";
    bus_step(where, 1, HTRANS_NONSEQ, REG_STATUS, 1, 32'd0, 1, HRESP_OKAY);
    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 1, ALL_ONES, 0, HRESP_ERROR, 1);
    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 1, ALL_ONES, 1, HRESP_ERROR, 1);
    bus_step(where, 0, HTRANS_IDLE, REG_SCRATCH, 0, 32'h6E0B_0001, 1, HRESP_OKAY);
    bus_idle();
    image_scratch = 32'h6E0B_0001;
    ahb_read(REG_SCRATCH, value);
    if (value != image_scratch)
      fail($sformatf("%s: SCRATCH reads %08h, expected %08h", where, value, image_scratch));

    // the master drops a write presented in the first cycle
    where = "ahb_error: write of SCRATCH dropped in the second cycle of 030";
    bus_step(where, 1, HTRANS_NONSEQ, 12'h030, 1, 32'd0, 1, HRESP_OKAY);
    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 1, ALL_ONES, 0, HRESP_ERROR, 1);
    bus_step(where, 1, HTRANS_IDLE, REG_SCRATCH, 1, ALL_ONES, 1, HRESP_ERROR, 1);
    bus_step(where, 0, HTRANS_IDLE, REG_SCRATCH, 0, 32'h0BAD_0002, 1, HRESP_OKAY);
    bus_idle();
    ahb_read(REG_SCRATCH, value);
    if (value != image_scratch)
      fail($sformatf("%s: SCRATCH reads %08h, expected %08h", where, value, image_scratch));

    // IDLE in the first cycle, a read of ID in the second
    where = "ahb_error: read of ID in the second cycle of ffc";
    bus_step(where, 1, HTRANS_NONSEQ, 12'hFFC, 0, 32'd0, 1, HRESP_OKAY);
    bus_step(where, 1, HTRANS_IDLE, REG_ID, 0, 32'd0, 0, HRESP_ERROR, 1);
    bus_step(where, 1, HTRANS_NONSEQ, REG_ID, 0, 32'd0, 1, HRESP_ERROR, 1);
    bus_step(where, 0, HTRANS_IDLE, REG_ID, 0, 32'd0, 1, HRESP_OKAY, 1, ID_VALUE);

    // an erroring write in the first cycle, replaced by a read of CTRL
    where = "ahb_error: read of CTRL replacing the write of ff0";
    bus_step(where, 1, HTRANS_NONSEQ, REG_ID, 1, 32'd0, 1, HRESP_OKAY);
    bus_step(where, 1, HTRANS_NONSEQ, REG_UNMAPPED, 1, ALL_ONES, 0, HRESP_ERROR, 1);
    bus_step(where, 1, HTRANS_NONSEQ, REG_CTRL, 0, ALL_ONES, 1, HRESP_ERROR, 1);
    bus_step(where, 0, HTRANS_IDLE, REG_CTRL, 0, ALL_ONES, 1, HRESP_OKAY, 1, CTRL_DEFAULT);

    // IDLE, BUSY and unselected cycles to erroring offsets
    where = "ahb_error: IDLE, BUSY and unselected cycles";
    bus_step(where, 0, HTRANS_NONSEQ, REG_UNMAPPED, 1, 32'd0, 1, HRESP_OKAY);
    bus_step(where, 1, HTRANS_IDLE, REG_ID, 1, ALL_ONES, 1, HRESP_OKAY);
    bus_step(where, 1, HTRANS_BUSY, 12'h028, 1, ALL_ONES, 1, HRESP_OKAY);
    bus_step(where, 1, HTRANS_BUSY, 12'hFFC, 0, ALL_ONES, 1, HRESP_OKAY);
    bus_step(where, 1, HTRANS_IDLE, REG_COUNT_OK, 1, ALL_ONES, 1, HRESP_OKAY);
    bus_step(where, 0, HTRANS_IDLE, REG_COUNT_OK, 0, ALL_ONES, 1, HRESP_OKAY);
    bus_idle();
    check_image("ahb_error: after the transfers in ERROR cycles");
  endtask

  // rst_fab_n asserted in the first and in the second cycle of an ERROR
  task automatic check_error_reset();
    bit [31:0] value;
    string     where;

    // first cycle, reset held three cycles, an erroring read just after it
    where = "ahb_error: rst_fab_n in the first ERROR cycle of the write of 010";
    ahb_write(REG_SCRATCH, 32'h6E0B_0003);
    bus_step(where, 1, HTRANS_NONSEQ, REG_COUNT_OK, 1, 32'd0, 1, HRESP_OKAY);
    rst_fab_n = 1'b0;
    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 1, ALL_ONES, 1, HRESP_OKAY);
    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 1, ALL_ONES, 1, HRESP_OKAY);
    bus_step(where, 0, HTRANS_IDLE, REG_SCRATCH, 0, ALL_ONES, 1, HRESP_OKAY);
    rst_fab_n = 1'b1;
    bus_step(where, 1, HTRANS_NONSEQ, 12'h034, 0, ALL_ONES, 1, HRESP_OKAY);
    bus_step(where, 0, HTRANS_IDLE, 12'h034, 0, 32'd0, 0, HRESP_ERROR, 1);
    bus_step(where, 0, HTRANS_IDLE, 12'h034, 0, 32'd0, 1, HRESP_ERROR, 1);
    bus_step(where, 0, HTRANS_IDLE, 12'h034, 0, 32'd0, 1, HRESP_OKAY);
    bus_idle();
    image_scratch = SCRATCH_DEFAULT;
    check_image(where);

    // second cycle, reset for that cycle alone, a write presented in it
    where = "ahb_error: rst_fab_n in the second ERROR cycle of the read of 800";
    ahb_write(REG_SCRATCH, 32'h6E0B_0004);
    bus_step(where, 1, HTRANS_NONSEQ, 12'h800, 0, 32'd0, 1, HRESP_OKAY);
    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 1, 32'd0, 0, HRESP_ERROR, 1);
    rst_fab_n = 1'b0;
    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 1, 32'd0, 1, HRESP_ERROR, 1);
    rst_fab_n = 1'b1;
    bus_step(where, 1, HTRANS_NONSEQ, REG_SCRATCH, 0, ALL_ONES, 1, HRESP_OKAY);
    bus_step(where, 0, HTRANS_IDLE, REG_SCRATCH, 0, ALL_ONES, 1, HRESP_OKAY, 1, SCRATCH_DEFAULT);
    bus_idle();
    image_scratch = SCRATCH_DEFAULT;
    check_image(where);
  endtask

  // Every word of the map and the first unused ones, then transfers in
  // ERROR cycles and rst_fab_n in each of them, with counters that a clear
  // would change
  task automatic run_ahb_error();
    extent_item    items [$];
    extent_item    item;
    block_profile  profile;
    fragment_item  piece;
    bit [11:0]     spare_offsets [$];

    profile = new();
    for (int index = 0; index < 4; index++) begin
      item = new_extent(8'(8'h60 + index), profile);
      if (index == 3)
        item.apply_damage(rng, DAMAGE_CRC);
      items.push_back(item);
    end
    snapshot_counters();
    queue_traffic(items, 4, 256, 2048, 0);
    piece = new(FRAGMENT_UNKNOWN, null, 8'h3C, 100);
    piece.bytes = new[40];
    foreach (piece.bytes[index])
      piece.bytes[index] = 8'(rng.next());
    ingress_queue.push_back(piece);
    model_drop_unknown++;
    wait_traffic_done("ahb_error");
    check_counters("ahb_error");
    check_status_idle("ahb_error");

    // image of the map with traffic ended
    repeat (16) fab_cycle();
    read_counters(image_counters);
    if (image_counters[0] == 32'd0)
      fail("ahb_error: BLOCKS_OK is 0, so a counter clear would not be seen");
    image_scratch = 32'h6E0B_0000;
    ahb_write(REG_SCRATCH, image_scratch);

    // first unused words, aliases of CTRL and SCRATCH on each upper address
    // bit, and the last word
    spare_offsets = '{12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h044, 12'h04C,
                      12'h08C, 12'h104, 12'h20C, 12'h404, 12'h80C, 12'hFF0, 12'hFFC};
    for (int offset = 0; offset <= REG_DROP_EXCESS; offset += 4)
      sweep_offset(12'(offset));
    foreach (spare_offsets[index])
      sweep_offset(spare_offsets[index]);

    check_back_to_back();
    check_error_reset();

    $display("INFO ahb_error: sweep of %0d OKAY and %0d ERROR transfers, narrow SCRATCH writes %0d by lane, %0d whole",
             sweep_okay, sweep_errors, narrow_lanes, narrow_whole);
    $display("INFO ahb_error: bus monitor saw %0d ERROR responses, %0d cut by rst_fab_n, %0d expected",
             errors_seen, errors_cut, error_responses_due);
    if (errors_seen != error_responses_due || errors_cut != 1)
      fail($sformatf("ahb_error: bus monitor saw %0d ERROR responses and %0d cut, expected %0d and 1",
                     errors_seen, errors_cut, error_responses_due));
    check_counter_clear("ahb_error");
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  task automatic run_case(string name);
    int            file;
    string         path;
    string         line;
    string         keyword;
    int            line_number;
    int            fields;
    bit [7:0]      tag;
    bit [15:0]     length;
    bit [15:0]     offset;
    bit [15:0]     keep;
    bit [3:0]      last;
    bit [127:0]    data;
    bit [15:0]     cycles;
    bit [3:0]      status;
    bit [255:0]    beat;
    bit [7:0]      drop_unknown;
    bit [7:0]      drop_excess;
    bit            drop_given;
    int            pending_gap;
    extent_item    commands [$];
    extent_item    item;
    fragment_item  fragment;
    fragment_item  fragments [$];
    expected_block block;
    expected_block blocks [$];

    path = {"tests/cases/", name, ".case"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be opened", path));
      return;
    end

    line_number = 0;
    pending_gap = 0;
    drop_given = 0;
    fragment = null;
    block = null;
    while ($fgets(line, file) != 0) begin
      line_number++;
      keyword = "";
      fields = $sscanf(line, "%s", keyword);
      if (fields < 1 || keyword.len() == 0 || keyword.substr(0, 0) == "#")
        continue;
      if (block != null)
        if (block.beats_seen < BLOCK_BEATS && keyword != "HB") begin
          fail($sformatf("%s line %0d: %s inside an EXP block", path, line_number, keyword));
          break;
        end

      if (keyword == "CMD") begin
        fields = $sscanf(line, "CMD %h %h", tag, length);
        if (fields != 2) begin
          fail($sformatf("%s line %0d: bad CMD", path, line_number));
          break;
        end
        item = new(extent_number, tag);
        extent_number++;
        item.from_case = 1;
        item.command_length = length;
        item.length = length;
        commands.push_back(item);
      end
      else if (keyword == "BEAT") begin
        fields = $sscanf(line, "BEAT %h %h %h %h %h", tag, offset, keep, last, data);
        if (fields != 5) begin
          fail($sformatf("%s line %0d: bad BEAT", path, line_number));
          break;
        end
        if (fragment == null) begin
          fragment = new(FRAGMENT_CASE, null, tag, offset);
          fragment.gap_cycles = pending_gap;
          pending_gap = 0;
          // the command with its tag: the latest before, else the first after
          for (int index = commands.size() - 1; index >= 0; index--)
            if (commands[index].tag == tag) begin
              fragment.owner = commands[index];
              break;
            end
          if (fragment.owner == null)
            fragment.wait_command = 1;
          fragments.push_back(fragment);
        end
        fragment.raw_data.push_back(data);
        fragment.raw_keep.push_back(keep);
        fragment.raw_gap.push_back(pending_gap);
        pending_gap = 0;
        if (last != 0)
          fragment = null;
      end
      else if (keyword == "WAIT") begin
        fields = $sscanf(line, "WAIT %h", cycles);
        if (fields != 1) begin
          fail($sformatf("%s line %0d: bad WAIT", path, line_number));
          break;
        end
        pending_gap += cycles;
      end
      else if (keyword == "EXP") begin
        fields = $sscanf(line, "EXP %h %h", tag, status);
        if (fields != 2 || status > 3) begin
          fail($sformatf("%s line %0d: bad EXP", path, line_number));
          break;
        end
        block = new(tag, $sformatf("case %s block %0d", name, blocks.size()));
        block.status = status[1:0];
        block.data = new[BLOCK_BYTES];
        block.beats_seen = 0;
        blocks.push_back(block);
      end
      else if (keyword == "HB") begin
        fields = $sscanf(line, "HB %h", beat);
        if (block == null) begin
          fail($sformatf("%s line %0d: HB outside an EXP block", path, line_number));
          break;
        end
        if (fields != 1 || block.beats_seen >= BLOCK_BEATS) begin
          fail($sformatf("%s line %0d: HB outside an EXP block", path, line_number));
          break;
        end
        for (int lane = 0; lane < BEAT_BYTES; lane++)
          block.data[BEAT_BYTES * block.beats_seen + lane] = beat[8 * lane +: 8];
        block.beats_seen++;
      end
      else if (keyword == "DROP") begin
        fields = $sscanf(line, "DROP %h %h", drop_unknown, drop_excess);
        if (fields != 2) begin
          fail($sformatf("%s line %0d: bad DROP", path, line_number));
          break;
        end
        drop_given = 1;
      end
      else begin
        fail($sformatf("%s line %0d: unknown record %s", path, line_number, keyword));
        break;
      end
    end
    $fclose(file);

    // consistency of the file
    if (fragment != null)
      fail($sformatf("%s: last fragment has no last beat", path));
    if (block != null)
      if (block.beats_seen != BLOCK_BEATS)
        fail($sformatf("%s: EXP block with %0d HB lines", path, block.beats_seen));
    if (!drop_given)
      fail($sformatf("%s: no DROP record", path));
    if (commands.size() == 0 && fragments.size() == 0)
      fail($sformatf("%s: no traffic", path));
    if (errors > 0)
      return;

    // fragments with no CMD of their tag before them wait for the first after
    foreach (fragments[index])
      if (fragments[index].wait_command == 1) begin
        fragments[index].wait_command = -1;
        foreach (commands[number])
          if (commands[number].tag == fragments[index].tag) begin
            fragments[index].owner = commands[number];
            break;
          end
      end

    $display("INFO case %s: %0d commands, %0d fragments, %0d blocks", name,
             commands.size(), fragments.size(), blocks.size());
    snapshot_counters();
    foreach (blocks[index]) begin
      blocks[index].beats_seen = 0;
      expect_block(blocks[index]);
    end
    model_drop_unknown = drop_unknown;
    model_drop_excess = drop_excess;
    foreach (commands[index])
      command_queue.push_back(commands[index]);
    foreach (fragments[index])
      ingress_queue.push_back(fragments[index]);
    wait_traffic_done({"case ", name});
    check_counters({"case ", name});
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  real watchdog_us = 100.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1us);
    fail($sformatf("watchdog: run not finished after %0.1f us", watchdog_us));
    report_outstanding();
    finish_run();
  end

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    int    seed;
    string case_list;
    string case_name;

    $timeformat(-9, 1, " ns", 10);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(64'(seed));
    $display("INFO run %s, seed %0d", test_name, seed);

    // every reset from the start; rst_fab_n is released here, the others by
    // their interface drivers
    repeat (5) fab_cycle();
    rst_fab_n = 1'b1;
    repeat (2) @(posedge clk_core);
    host_started = 1;
    repeat (20) @(posedge clk_core);
    last_progress_time = $realtime;
    check_identity();

    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "single_lane":  run_single_lane();
      "streams":      run_streams();
      "reset_flash":  run_reset_flash();
      "reset_core":   run_reset_core();
      "reset_fab":    run_reset_fab();
      "ahb_error":    run_ahb_error();
      "cases": begin
        if (!$value$plusargs("case=%s", case_list))
          fail("run cases needs +case=NAME[,NAME]");
        while (case_list.len() > 0 && errors == 0) begin
          int comma;
          comma = -1;
          for (int index = 0; index < case_list.len(); index++)
            if (case_list[index] == ",") begin
              comma = index;
              break;
            end
          if (comma < 0) begin
            case_name = case_list;
            case_list = "";
          end
          else begin
            case_name = case_list.substr(0, comma - 1);
            case_list = case_list.substr(comma + 1, case_list.len() - 1);
          end
          run_case(case_name);
        end
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    check_status_idle(test_name);
    finish_run();
  end

endmodule
