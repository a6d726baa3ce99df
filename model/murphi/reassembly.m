-- ============================================================================
-- reassembly.m : commands, fragments, slots, lanes, resets and the flush
-- ============================================================================

-- Sizes. An extent is two lines of one beat; a block is one host beat.
const
  NTAG:   2;
  NSLOT:  1;
  NLANE:  1;
  LINES:  2;
  DEPTH:  1;

  -- Planted bug, 0 for none:
  --   1  after a flush the write side drops up to the next fin_tlast even
  --      when no packet was cut
  --   2  the scheduler reuses a tag once the back end has delivered its
  --      fragments on fin, though they may still wait in the ingress FIFO
  --   3  dispatch takes the oldest complete extent, not the oldest command
  --   4  the write side raises no request of its own after rst_flash_n
  BUG: 0;

  -- The read side leaves CLEAR only on the write side's take level, as the
  -- RTL does. False leaves CLEAR with no cause left alone.
  TAKE: true;

  -- The core logic leaves reset only after the write side has acted on
  -- rst_core_n and dropped its take level, which the seven-stage pipeline
  -- and the clear state's three cycles leave five clk_core cycles for.
  -- False drops that timing.
  CORE_SEEN: true;

  -- cmd_ready held low while clk_core sees rst_flash_n
  CMD_HOLD: true;

  -- Resets of each domain, and fragments past an extent's length, in one
  -- run
  FLASH_RESETS: 1;
  CORE_RESETS:  1;
  EXCESSES:     1;

type
  TagId:   0..NTAG-1;
  SlotId:  0..NSLOT-1;
  SlotOpt: 0..NSLOT;
  LaneId:  0..NLANE-1;
  Pos:     0..LINES;
  Rank:    0..NSLOT-1;
  Ptr:     0..2*DEPTH-1;
  Entry:   0..DEPTH-1;

  Phase:     enum { IDLE, WAIT, OUT };
  SlotState: enum { FREE, OPEN, DONE, ABORTED };
  ReadState: enum { R_RUN, R_REQ, R_CLEAR, R_REL };
  CorePhase: enum { C_RUN, C_PENDING, C_RESET };

  -- An ingress beat. gen and first are model variables: the command
  -- generation of the extent and whether the back end began a packet.
  Beat: record
    tag:   TagId;
    gen:   boolean;
    pos:   Pos;
    first: boolean;
    last:  boolean;
  end;

  -- An extent on its way to the host
  Word: record
    tag:    TagId;
    gen:    boolean;
    abort:  boolean;
  end;

var
  -- scheduler and back end
  phase:     array[TagId] of Phase;
  gen:       array[TagId] of boolean;
  remaining: array[TagId] of array[0..LINES-1] of boolean;
  may_abort: array[TagId] of boolean;
  pk_active: boolean;
  pk_tag:    TagId;
  pk_gen:    boolean;
  pk_pos:    Pos;
  pk_end:    Pos;
  pk_first:  boolean;
  abort_due: boolean;
  flash_resets: 0..FLASH_RESETS;
  core_resets:  0..CORE_RESETS;
  excesses:     0..EXCESSES;

  -- reset ports
  flash_rst:   boolean;
  flash_edge:  boolean;
  flash_held:  boolean;
  core_pin:    boolean;
  core_phase:  CorePhase;

  -- ingress write side, clk_flash
  write_mid:     boolean;
  write_drop:    boolean;
  write_need:    boolean;
  write_req:     boolean;
  write_flushed: boolean;
  write_ack:     boolean;
  write_taken:   boolean;
  write_run:     boolean;
  write_ready:   boolean;
  read_req_w:    boolean;
  read_ack_w:    boolean;
  core_rst_w:    boolean;

  -- core_seen is a model variable: the write side has acted on the current
  -- core reset
  core_seen:     boolean;

  -- ingress storage and pointers with their synchronized views. fresh is a
  -- model variable: the entry holds a stored beat not yet read or flushed.
  storage:    array[Entry] of Beat;
  fresh:      array[Entry] of boolean;
  write_ptr:  Ptr;
  read_ptr:   Ptr;

  -- ingress read side and flash abort, clk_core
  read_state:  ReadState;
  write_req_r: boolean;
  write_ack_r: boolean;
  write_taken_r: boolean;
  flash_rst_r: boolean;
  flash_seen:  boolean;
  flash_abort: boolean;

  -- tracker and slots
  in_fragment:   boolean;
  fragment_slot: SlotOpt;
  slot_state:    array[SlotId] of SlotState;
  slot_tag:      array[SlotId] of TagId;
  slot_gen:      array[SlotId] of boolean;
  slot_count:    array[SlotId] of 0..LINES;
  slot_rank:     array[SlotId] of Rank;
  order:         array[SlotId] of SlotId;
  order_count:   0..NSLOT;

  -- dispatch, lanes and packer
  last_lane:   LaneId;
  lane_full:   array[LaneId] of boolean;
  lane_word:   array[LaneId] of Word;
  pack_full:   array[LaneId] of boolean;
  pack_word:   array[LaneId] of Word;

-- ============================================================================
-- Helpers
-- ============================================================================

function pk_last_beat(): boolean;
begin
  return pk_pos = pk_end;
end;

function core_running(): boolean;
begin
  return core_phase = C_RUN;
end;

function fifo_holds(t: TagId): boolean;
begin
  for i: Entry do
    if fresh[i] then
      if storage[i].tag = t then
        return true;
      end;
    end;
  end;
  return false;
end;

function fifo_empty(): boolean;
begin
  for i: Entry do
    if fresh[i] then
      return false;
    end;
  end;
  return true;
end;

-- The integration rule for reuse: every fragment of the old extent has
-- been delivered or cancelled, and none is still on its way to the tracker
function drained(t: TagId): boolean;
begin
  for p := 0 to LINES - 1 do
    if remaining[t][p] then
      return false;
    end;
  end;
  if pk_active & pk_tag = t then
    return false;
  end;
  return BUG = 2 | !fifo_holds(t);
end;

function lookup(t: TagId): SlotOpt;
begin
  for s: SlotId do
    if slot_state[s] = OPEN & slot_tag[s] = t then
      return s;
    end;
  end;
  return NSLOT;
end;

function tag_held(t: TagId): boolean;
begin
  for s: SlotId do
    if slot_state[s] != FREE & slot_tag[s] = t then
      return true;
    end;
  end;
  return false;
end;

procedure clear_packet();
begin
  pk_active := false;
  undefine pk_tag;
  undefine pk_gen;
  undefine pk_pos;
  undefine pk_end;
  undefine pk_first;
end;

procedure clear_slot(s: SlotId);
begin
  slot_state[s] := FREE;
  undefine slot_tag[s];
  undefine slot_gen[s];
  undefine slot_count[s];
  undefine slot_rank[s];
end;

-- Everything the core reset clears, once the reset leaves the pipeline
procedure core_logic_reset();
begin
  in_fragment := false;
  undefine fragment_slot;
  for s: SlotId do
    clear_slot(s);
  end;
  order_count := 0;
  undefine order;
  last_lane := NLANE - 1;
  for k: LaneId do
    lane_full[k] := false;
    undefine lane_word[k];
    pack_full[k] := false;
    undefine pack_word[k];
  end;
  flash_abort := false;

  -- every block in flight is lost to the host
  for t: TagId do
    if phase[t] = OUT then
      phase[t] := IDLE;
      may_abort[t] := false;
    end;
  end;
end;

-- ============================================================================
-- Scheduler and back end
-- ============================================================================

ruleset t: TagId do
  rule "scheduler sends a command"
    phase[t] = IDLE & drained(t)
    & (forall u: TagId do phase[u] != WAIT end)
  ==>
  begin
    phase[t] := WAIT;
    gen[t] := !gen[t];
    for p := 0 to LINES - 1 do
      remaining[t][p] := true;
    end;
    may_abort[t] := abort_due | flash_held;
  end;

  -- fragments of an accepted extent, or late ones of an old extent
  ruleset start: 0..LINES-1; stop: 0..LINES do
    rule "back end starts a fragment"
      !pk_active & phase[t] != WAIT & start <= stop
      & (forall p: 0..LINES-1 do
           (p >= start & p <= stop) -> remaining[t][p]
         end)
      & (stop < LINES | (excesses < EXCESSES & phase[t] = OUT))
    ==>
    begin
      pk_active := true;
      pk_tag := t;
      pk_gen := gen[t];
      pk_pos := start;
      pk_end := stop;
      pk_first := true;
      if stop = LINES then
        may_abort[t] := true;
        excesses := excesses + 1;
      end;
    end;
  end;

  rule "back end cancels late fragments"
    phase[t] = IDLE & exists p: 0..LINES-1 do remaining[t][p] end
    & !(pk_active & pk_tag = t)
  ==>
  begin
    for p := 0 to LINES - 1 do
      remaining[t][p] := false;
    end;
  end;
end;

-- ============================================================================
-- Reset ports
-- ============================================================================

rule "rst_flash_n asserted"
  !flash_rst & flash_resets < FLASH_RESETS
==>
begin
  flash_resets := flash_resets + 1;
  flash_rst := true;
  flash_edge := false;
  flash_held := true;
  abort_due := true;
  for t: TagId do
    if phase[t] != IDLE then
      may_abort[t] := true;
    end;
  end;
  -- The back end shares the reset: it drops the packet it was sending and
  -- cancels every fragment of the extents it was serving.
  for t: TagId do
    if phase[t] != WAIT then
      for p := 0 to LINES - 1 do
        remaining[t][p] := false;
      end;
    end;
  end;
  clear_packet();
end;

-- A reset lasts at least one clk_flash edge
rule "rst_flash_n released"
  flash_rst & flash_edge
==>
begin
  flash_rst := false;
  flash_edge := false;
end;

rule "rst_core_n asserted"
  core_pin & core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  core_pin := false;
  core_seen := false;
end;

-- A reset lasts until clk_flash has seen it and at least one clk_core edge,
-- which starts the pipeline
rule "rst_core_n released"
  !core_pin & core_phase != C_RUN & core_rst_w
==>
begin
  core_pin := true;
end;


-- ============================================================================
-- Synchronizers
-- ============================================================================

-- A synchronized level is one flop of the receiving clock that follows its
-- source at every edge. The two clocks step in any order, so a level
-- crosses after any time, but two levels crossing the same way keep their
-- order.
function read_req(): boolean;
begin
  return read_state = R_REQ | read_state = R_CLEAR;
end;

function read_ack(): boolean;
begin
  return core_phase = C_RUN & write_req_r;
end;

-- ============================================================================
-- clk_flash edge: ingress write side
-- ============================================================================

-- The back end offers the next beat of its fragment at every edge
rule "clk_flash edge"
    true
  ==>
  var
    accept: boolean;
    store: boolean;
    mid_next: boolean;
    drop_next: boolean;
    need_next: boolean;
    req_next: boolean;
    done: boolean;
    run_allowed: boolean;
    run_next: boolean;
    beat: Beat;
  begin
    if flash_rst then
      flash_edge := true;
    end;

    -- The reset is held in clk_flash for a few cycles after its release,
    -- long enough for clk_core to see it.
    if !flash_rst & flash_held & flash_rst_r then
      flash_held := false;
    end;
    accept := pk_active & !flash_rst & write_ready;
    store := accept & !write_drop;

    -- packet tracking
    mid_next := write_mid;
    drop_next := write_drop;
    if accept then
      mid_next := !pk_last_beat();
      if pk_last_beat() then
        drop_next := false;
      end;
      if write_drop then
        assert !pk_first "flush ate a new fragment";
      end;
    end;
    if read_req_w then
      drop_next := drop_next | mid_next | BUG = 1;
    end;
    if flash_rst then
      mid_next := false;
      drop_next := false;
    end;

    -- own request after rst_flash_n
    done := write_req & read_ack_w & read_req_w & !flash_rst;
    need_next := BUG != 4 & (flash_rst | (write_need & !done));
    if write_req then
      req_next := !done;
    else
      req_next := need_next & !read_ack_w;
    end;

    -- run state
    run_allowed := !flash_rst & !core_rst_w & !read_req_w & !read_ack_w
                   & !need_next & !req_next;
    run_next := run_allowed & (write_run | write_flushed);
    write_flushed := !flash_rst & !core_rst_w & (read_req_w | write_flushed);

    -- storage; while the request is seen the pointer is held at zero and
    -- every entry counts as flushed
    if read_req_w then
      for i: Entry do
        fresh[i] := false;
        undefine storage[i];
      end;
      write_ptr := 0;
    elsif store then
      assert !fresh[write_ptr % DEPTH] "overwrote a beat not yet read";
      beat.tag := pk_tag;
      beat.gen := pk_gen;
      beat.pos := pk_pos;
      beat.first := pk_first;
      beat.last := pk_last_beat();
      storage[write_ptr % DEPTH] := beat;
      fresh[write_ptr % DEPTH] := true;
      write_ptr := (write_ptr + 1) % (2 * DEPTH);
    end;

    -- back end moves on
    if accept then
      if pk_pos < LINES then
        remaining[pk_tag][pk_pos] := false;
      end;
      if pk_last_beat() then
        clear_packet();
      else
        pk_pos := pk_pos + 1;
        pk_first := false;
      end;
    end;

    write_mid := mid_next;
    write_drop := drop_next;
    write_need := need_next;
    write_req := req_next;
    write_ack := read_req_w;
    write_taken := !flash_rst & !core_rst_w & read_req_w;
    if core_rst_w then
      core_seen := true;
    end;
    write_run := run_next;
    write_ready := run_next
                   & (write_ptr + 2 * DEPTH - read_ptr) % (2 * DEPTH) < DEPTH;

    -- synchronizers into clk_flash
    read_req_w := read_req();
    read_ack_w := read_ack();
    core_rst_w := !core_pin;
  end;

-- ============================================================================
-- clk_core edge: read side, flash abort, tracker, commands, dispatch, lanes
-- ============================================================================

-- The core reset pipeline moves on at a clk_core edge (advance). The seven
-- stages let the write side see the read side's request and drop fin_tready
-- before the core logic is in reset; the model takes that timing as given.
-- The request then stays up until the core logic is out of reset.
ruleset advance: boolean do
rule "clk_core edge"
  !advance
  | (core_phase = C_PENDING & read_req_w & !write_ready)
  | (core_phase = C_RESET & core_pin & (!CORE_SEEN | core_seen))
==>
var
  cause: boolean;
  state_next: ReadState;
  ing_ready: boolean;
  read_load: boolean;
  abort_next: boolean;
  beat: Beat;
  slot: SlotOpt;
  head: SlotOpt;
  lane: LaneId;
  word: Word;
  waiting: boolean;
  command: TagId;
  free: SlotOpt;
begin
  -- ==========================================================================
  -- Read side of the flush handshake
  -- ==========================================================================

  cause := core_phase != C_RUN | flash_rst_r | write_req_r;
  state_next := read_state;
  switch read_state
  case R_RUN:
    if cause then
      state_next := R_REQ;
    end;
  case R_REQ:
    if write_ack_r then
      state_next := R_CLEAR;
    end;
  case R_CLEAR:
    -- The settle time outlasts the pointer synchronizers, so the model
    -- lets each side see the other's pointer at once.
    if !cause & (!TAKE | write_taken_r) then
      state_next := R_REL;
    end;
  case R_REL:
    if cause then
      state_next := R_REQ;
    elsif !write_ack_r then
      state_next := R_RUN;
    end;
  end;
  if core_phase != C_RUN then
    state_next := R_REQ;
  end;

  if read_state = R_REQ & state_next = R_CLEAR then
    read_ptr := 0;
  end;

  -- ==========================================================================
  -- Flash abort, one cycle after the read side stopped on the same level
  -- ==========================================================================

  abort_next := core_phase != C_RESET & !flash_seen & flash_rst_r;

  if flash_abort then
    for s: SlotId do
      if slot_state[s] = OPEN then
        slot_state[s] := ABORTED;
      end;
    end;
    in_fragment := false;
    undefine fragment_slot;
  end;

  -- abort_due is a model variable: a flash reset whose abort may still come
  if !flash_held & !flash_rst_r & !flash_seen & !flash_abort then
    abort_due := false;
  end;

  -- ==========================================================================
  -- Read and tracker. The output register between them is left out: a beat
  -- it would drop on a flush belongs to an extent that the same reset
  -- aborts or loses.
  -- ==========================================================================

  ing_ready := core_running() & !flash_abort;
  read_load := read_state = R_RUN & state_next = R_RUN
               & read_ptr != write_ptr & ing_ready;
  if read_load then
    assert fresh[read_ptr % DEPTH] "read an entry that holds no stored beat";
    beat := storage[read_ptr % DEPTH];
    fresh[read_ptr % DEPTH] := false;
    undefine storage[read_ptr % DEPTH];
    read_ptr := (read_ptr + 1) % (2 * DEPTH);

    assert beat.first = !in_fragment "fragment split by a flush";
    if !in_fragment then
      fragment_slot := lookup(beat.tag);
    end;
    slot := fragment_slot;
    if slot != NSLOT then
      if slot_state[slot] != OPEN then
        slot := NSLOT;
      elsif beat.pos >= LINES then
        slot_state[slot] := ABORTED;
        slot := NSLOT;
      else
        assert slot_tag[slot] = beat.tag & slot_gen[slot] = beat.gen
          "fragment landed in another extent";
        -- the extent closes only on a fragment's last beat
        slot_count[slot] := slot_count[slot] + 1;
        if slot_count[slot] = LINES & beat.last then
          slot_state[slot] := DONE;
        end;
      end;
    end;
    in_fragment := !beat.last;
    if beat.last then
      undefine fragment_slot;
    else
      fragment_slot := slot;
    end;
  end;

  read_state := state_next;
  flash_seen := flash_rst_r;
  flash_abort := abort_next;

  -- ==========================================================================
  -- Commands
  -- ==========================================================================

  waiting := false;
  for t: TagId do
    if phase[t] = WAIT then
      waiting := true;
      command := t;
    end;
  end;
  free := NSLOT;
  for s: SlotId do
    if slot_state[s] = FREE & free = NSLOT then
      free := s;
    end;
  end;
  if core_running() & waiting & free != NSLOT & !(CMD_HOLD & flash_rst_r) then
    if !tag_held(command) then
      slot_state[free] := OPEN;
      slot_tag[free] := command;
      slot_gen[free] := gen[command];
      slot_count[free] := 0;
      -- slot_rank is a model variable: older commands not yet dispatched
      slot_rank[free] := 0;
      for r: SlotId do
        if r != free & slot_state[r] != FREE then
          slot_rank[free] := slot_rank[free] + 1;
        end;
      end;
      order[order_count] := free;
      order_count := order_count + 1;
      phase[command] := OUT;
    end;
  end;

  -- ==========================================================================
  -- Dispatch, lanes and packer. An extent goes to its lane in one step, and
  -- a lane turns it into a block in one step; a full input FIFO or packer
  -- buffer holds it back as the credits do.
  -- ==========================================================================

  if core_running() & order_count > 0 then
    head := NSLOT;
    if BUG = 3 then
      for i: SlotId do
        if i < order_count & head = NSLOT then
          if slot_state[order[i]] = DONE | slot_state[order[i]] = ABORTED then
            head := i;
          end;
        end;
      end;
    elsif slot_state[order[0]] = DONE | slot_state[order[0]] = ABORTED then
      head := 0;
    end;
    lane := (last_lane + 1) % NLANE;
    if head != NSLOT & !lane_full[lane] then
      assert slot_rank[order[head]] = 0 "dispatch out of command order";
      for r: SlotId do
        if r != order[head] & slot_state[r] != FREE then
          if slot_rank[r] > 0 then
            slot_rank[r] := slot_rank[r] - 1;
          end;
        end;
      end;
      word.tag := slot_tag[order[head]];
      word.gen := slot_gen[order[head]];
      word.abort := slot_state[order[head]] = ABORTED;
      lane_full[lane] := true;
      lane_word[lane] := word;
      last_lane := lane;
      clear_slot(order[head]);
      for i: SlotId do
        if i >= head & i + 1 < order_count then
          order[i] := order[i + 1];
        end;
      end;
      undefine order[order_count - 1];
      order_count := order_count - 1;
    end;
  end;

  for k: LaneId do
    if core_running() & lane_full[k] & !pack_full[k] then
      pack_full[k] := true;
      pack_word[k] := lane_word[k];
      lane_full[k] := false;
      undefine lane_word[k];
    end;
  end;

  -- ==========================================================================
  -- Core reset pipeline
  -- ==========================================================================

  if core_phase = C_RUN & !core_pin then
    core_phase := C_PENDING;
  elsif advance & core_phase = C_PENDING then
    core_phase := C_RESET;
    core_logic_reset();
  elsif advance & core_phase = C_RESET then
    core_phase := C_RUN;
  end;

  -- synchronizers into clk_core
  write_req_r := write_req;
  write_ack_r := write_ack;
  write_taken_r := write_taken;
  flash_rst_r := flash_held;
end;
end;

-- ============================================================================
-- Host
-- ============================================================================

ruleset k: LaneId do
  rule "host takes a beat"
    pack_full[k] & core_running()
  ==>
  var word: Word;
  begin
    word := pack_word[k];
    pack_full[k] := false;
    undefine pack_word[k];
    assert phase[word.tag] = OUT & gen[word.tag] = word.gen
      "beat of a block that is not outstanding";
    assert !word.abort | may_abort[word.tag] "ingress abort without a cause";
    phase[word.tag] := IDLE;
    may_abort[word.tag] := false;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  for t: TagId do
    phase[t] := IDLE;
    gen[t] := false;
    may_abort[t] := false;
    for p := 0 to LINES - 1 do
      remaining[t][p] := false;
    end;
  end;
  clear_packet();
  abort_due := false;
  flash_resets := 0;
  core_resets := 0;
  excesses := 0;

  flash_rst := false;
  flash_edge := false;
  flash_held := false;
  core_pin := true;
  core_phase := C_RUN;

  write_mid := false;
  write_drop := false;
  write_need := false;
  write_req := false;
  write_flushed := false;
  write_ack := false;
  write_taken := false;
  write_run := true;
  write_ready := true;
  read_req_w := false;
  read_ack_w := false;
  core_rst_w := false;
  core_seen := true;
  for i: Entry do
    fresh[i] := false;
  end;
  undefine storage;
  write_ptr := 0;
  read_ptr := 0;

  read_state := R_RUN;
  write_req_r := false;
  write_ack_r := false;
  write_taken_r := false;
  flash_rst_r := false;
  flash_seen := false;

  core_logic_reset();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a slot holds one extent of its tag"
  forall s: SlotId do
    forall r: SlotId do
      (s != r & slot_state[s] != FREE & slot_state[r] != FREE)
      -> slot_tag[s] != slot_tag[r]
    end
  end;

-- Checked where every reset and fault of the run is spent, so none can
-- rescue a stuck extent. Spending them first leads back to idle, so every
-- reachable state has such a twin.
liveness "every command is answered and the block drains"
  flash_resets < FLASH_RESETS | core_resets < CORE_RESETS
  | excesses < EXCESSES
  | ((forall t: TagId do
        phase[t] = IDLE
        & (forall p: 0..LINES-1 do !remaining[t][p] end)
      end)
     & !pk_active & fifo_empty()
     & (forall s: SlotId do slot_state[s] = FREE end)
     & (forall k: LaneId do !lane_full[k] & !pack_full[k] end)
     & read_state = R_RUN & write_run & !flash_held & core_pin
     & core_phase = C_RUN);
