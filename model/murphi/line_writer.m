-- ============================================================================
-- line_writer.m : line writer, tracker and dispatch reads, cycle by cycle
-- ============================================================================

-- Sizes. A unit is the byte group that moves together: a beat is UPB
-- units and a line UPL, so UPB 1 and UPL 2 give aligned beats, and UPB 2
-- and UPL 4 give beats that straddle two lines.
const
  NSLOT:        2;
  NTAG:         2;
  UPB:          1;
  UPL:          2;
  NLINE:        2;
  MAXU:         4;
  NBANK:        2;
  LEN_SHORT:    3;
  LEN_LONG:     3;
  ALLOW_STRAY:  true;
  ALLOW_EXCESS: true;
  ALLOW_ABORT:  true;
  PACKET_GAPS:  false;

  -- Planted bug, 0 for none:
  --   1  the merge takes the bank's read data even when the merge write of
  --      the same line, one cycle ahead, has not reached the bank
  --   2  a merge read may issue beside a merge write of its bank, so it is
  --      compared only with the write one cycle ahead
  --   3  completion does not wait for the writes in flight
  --   4  the count is read at lookup, without forwarding of the count
  --      written in the cycle before
  BUG: 0;

type
  SlotId:  0..NSLOT-1;
  SlotOpt: 0..NSLOT;
  TagId:   0..NTAG;
  CmdTag:  0..NTAG-1;
  UnitId:  0..UPL-1;
  WideId:  0..UPL+UPB-1;
  BeatN:   1..UPB;
  Pos:     0..15;
  LineId:  0..3;
  BankId:  0..NBANK-1;
  BankOpt: 0..NBANK;
  Count:   0..MAXU;
  Room:    -UPB..MAXU;
  Fill:    0..UPL;
  Units:   array[UnitId] of boolean;
  Wide:    array[WideId] of boolean;
  Phase:   enum { IDLE, WAITING, OPEN };

  -- Back end and scheduler
  Env: record
    state:      array[TagId] of Phase;
    length:     array[TagId] of Count;
    sent:       array[TagId] of array[0..MAXU-1] of boolean;
    pk_active:  boolean;
    pk_tag:     TagId;
    pk_pos:     Pos;
    pk_stray:   boolean;
    pk_piece:   0..1;
    pk_start:   Pos;
    pieces:     array[TagId] of 0..2;
    calm:       boolean;
    cmd_valid:  boolean;
    cmd_tag:    TagId;
    cmd_length: Count;
  end;

  -- Every register of the datapath. Units hold true where the data is the
  -- extent's own, false for stale or unknown contents.
  Hw: record
    -- command queue
    ready_q:       boolean;
    slot_alloc:    array[SlotId] of boolean;
    slot_tag:      array[SlotId] of TagId;
    slot_length:   array[SlotId] of Count;
    order:         array[SlotId] of SlotId;
    depth:         0..NSLOT;

    -- tracker
    in_valid:      boolean;
    in_tag:        TagId;
    in_offset:     Pos;
    in_count:      BeatN;
    in_last:       boolean;
    in_fragment:   boolean;
    fragment_slot: SlotOpt;
    fragment_pos:  Pos;
    look_valid:    boolean;
    look_first:    boolean;
    look_last:     boolean;
    look_slot:     SlotOpt;
    look_line:     LineId;
    look_upper:    boolean;
    look_count:    BeatN;
    look_over:     boolean;
    look_room:     Room;
    look_mask:     Wide;
    look_early:    Count;
    look_stale:    boolean;
    fragment_drop: boolean;
    slot_closed:   array[SlotId] of boolean;
    slot_aborted:  array[SlotId] of boolean;
    slot_complete: array[SlotId] of boolean;
    slot_count:    array[SlotId] of Count;
    slot_taken:    array[SlotId] of Count;
    beat_valid:    boolean;
    beat_first:    boolean;
    beat_last:     boolean;
    beat_slot:     SlotId;
    beat_line:     LineId;
    beat_upper:    boolean;
    beat_mask:     Wide;

    -- line writer
    open_slot:      SlotId;
    open_line:      LineId;
    open_mask:      Units;
    open_flush:     boolean;
    request_valid:  boolean;
    request_slot:   SlotId;
    request_line:   LineId;
    request_mask:   Units;
    request_full:   boolean;
    first_valid:    boolean;
    first_slot:     SlotId;
    first_line:     LineId;
    first_mask:     Units;
    second_valid:   boolean;
    second_forward: boolean;
    second_slot:    SlotId;
    second_line:    LineId;
    second_mask:    Units;
    held_valid:     boolean;
    held_slot:      SlotId;

    -- bank inputs and banks
    access_q:    array[BankId] of boolean;
    write_q:     array[BankId] of boolean;
    row_slot:    array[BankId] of SlotId;
    row_line:    array[BankId] of LineId;
    data_q:      Units;
    pick_access: BankOpt;
    pick_output: BankOpt;
    content:     array[SlotId] of array[0..NLINE-1] of Units;
    rd_out:      array[BankId] of Units;

    -- dispatch, one lane
    lane_active:  boolean;
    lane_abort:   boolean;
    lane_slot:    SlotId;
    lane_line:    LineId;
    lane_end:     LineId;
    slot_release: SlotOpt;
    fetch_valid:  boolean;
    fetch_line:   LineId;
    fetch_abort:  boolean;
    fetch_fill:   Fill;
    select_valid: boolean;
    select_line:  LineId;
    select_abort: boolean;
    select_fill:  Fill;
  end;

var
  e: Env;
  h: Hw;

-- ============================================================================
-- Functions
-- ============================================================================

function bank(line: LineId): BankId;
begin
  return line % NBANK;
end;

function slot_open(s: SlotId): boolean;
begin
  return h.slot_alloc[s] & !h.slot_closed[s];
end;

function lookup(t: TagId): SlotOpt;
begin
  for s: SlotId do
    if slot_open(s) & h.slot_tag[s] = t then
      return s;
    end;
  end;
  return NSLOT;
end;

function full(m: Units): boolean;
begin
  for u: UnitId do
    if !m[u] then
      return false;
    end;
  end;
  return true;
end;

-- Ready of the line writer, the handshake chain and ingress
function writer_issue(): boolean;
var clash: boolean; wait: boolean;
begin
  if !h.request_valid then
    return false;
  end;
  if BUG = 2 then
    clash := h.second_valid & h.request_full;
  else
    clash := h.second_valid
             & (h.request_full | bank(h.second_line) = bank(h.request_line));
  end;
  wait := h.request_full & h.first_valid & h.first_slot = h.request_slot
          & h.first_line = h.request_line;
  return !clash & !wait;
end;

function beat_take(): boolean;
var free: boolean;
begin
  free := !h.request_valid | writer_issue();
  return h.beat_valid & !h.open_flush
         & (!(h.beat_last | h.beat_upper) | free);
end;

function ing_ready(abort: boolean): boolean;
var beat_free: boolean; look_free: boolean;
begin
  beat_free := !h.beat_valid | beat_take();
  look_free := !h.look_valid | beat_free;
  return (!h.in_valid | look_free) & !abort;
end;

-- Beats the back end may offer: a good fragment of an open extent, one
-- that runs past its length, or a stray fragment of a tag with none. An
-- extent comes in one or two fragments, cut anywhere and sent in either
-- order.
function beat_ok(t: TagId; p: Pos; n: BeatN; last: boolean): boolean;
var stray: boolean; piece: 0..2; start: Pos; lowest: Pos;
begin
  if e.pk_active & (t != e.pk_tag | p != e.pk_pos) then
    return false;
  end;
  if !last & n != UPB then
    return false;
  end;
  if p + n > MAXU | (!last & p + n >= MAXU) then
    return false;
  end;
  -- Tag NTAG never has a command, so its fragments are all unknown
  stray := e.pk_active ? e.pk_stray : t = NTAG;
  if stray then
    return ALLOW_STRAY & (e.pk_active | (p = 0 & last));
  end;
  if e.state[t] != OPEN then
    return false;
  end;

  -- no overlap with what was sent
  for u := p to p + n - 1 do
    if u >= e.length[t] then
      if !ALLOW_EXCESS then
        return false;
      end;
    elsif e.sent[t][u] then
      return false;
    end;
  end;

  -- at most two fragments, the second one the whole remainder
  piece := e.pk_active ? e.pk_piece : e.pieces[t];
  start := e.pk_active ? e.pk_start : p;
  if piece = 2 then
    return false;
  end;
  if !e.pk_active & piece = 1 then
    lowest := MAXU;
    for u := MAXU - 1 to 0 by -1 do
      if u < e.length[t] & !e.sent[t][u] then
        lowest := u;
      end;
    end;
    if p != lowest then
      return false;
    end;
  end;
  if last then
    if piece = 0 then
      return start = 0 | p + n >= e.length[t];
    end;
    for u := 0 to MAXU - 1 do
      if u < e.length[t] & !e.sent[t][u] & (u < p | u >= p + n) then
        return false;
      end;
    end;
    return true;
  end;
  if p + n >= e.length[t] then
    return ALLOW_EXCESS;
  end;
  return !e.sent[t][p + n];
end;

-- ============================================================================
-- Scheduler
-- ============================================================================

ruleset t: CmdTag; long: boolean do
  rule "command"
    !e.cmd_valid & e.state[t] = IDLE & (!long | LEN_LONG != LEN_SHORT)
  ==>
  begin
    e.cmd_valid := true;
    e.cmd_tag := t;
    e.cmd_length := long ? LEN_LONG : LEN_SHORT;
    e.state[t] := WAITING;
  end;
end;

-- ============================================================================
-- One clk_core cycle
-- ============================================================================

procedure cycle(go: boolean; bt: TagId; bp: Pos; bn: BeatN; bl: boolean;
                abort: boolean);
  var
    o: Hw;
    -- line writer
    issue: boolean;
    issue_read: boolean;
    request_free: boolean;
    flush_open: boolean;
    take: boolean;
    flushes: boolean;
    request_load: boolean;
    open_load: boolean;
    spills: boolean;
    low_mask: Units;
    next_mask: Units;
    write_load: boolean;
    write_data: Units;
    merge_base: Units;
    writer_access: array[BankId] of boolean;
    writer_write: array[BankId] of boolean;
    writer_pick: BankOpt;
    bank_busy: array[BankId] of boolean;
    read_busy: boolean;
    pending: array[SlotId] of boolean;
    -- tracker
    beat_free: boolean;
    look_free: boolean;
    look_move: boolean;
    in_free: boolean;
    in_move: boolean;
    in_load: boolean;
    in_first: boolean;
    in_slot: SlotOpt;
    in_pos: Pos;
    in_length: Count;
    in_stale: boolean;
    look_open: boolean;
    look_counted: Count;
    look_sum: 0..MAXU+UPB;
    look_drop: boolean;
    look_excess: boolean;
    look_accept: boolean;
    look_fills: boolean;
    beat_load: boolean;
    -- command queue and dispatch
    accept: boolean;
    alloc_slot: SlotId;
    all_busy: boolean;
    tag_held: boolean;
    head_slot: SlotId;
    head_pop: boolean;
    head_length: Count;
    dispatch_issue: boolean;
    issue_final: boolean;
    dispatch_access: BankOpt;
    lines: 0..MAXU;
    in_flight: array[SlotId] of boolean;
    read_value: boolean;
    excess: boolean;
    done: boolean;
  begin
    o := h;

    -- ==========================================================================
    -- Line writer
    -- ==========================================================================

    issue := writer_issue();
    issue_read := issue & !o.request_full;
    request_free := !o.request_valid | issue;
    flush_open := o.open_flush & request_free;
    take := beat_take();
    flushes := o.beat_valid & (o.beat_last | o.beat_upper);
    request_load := flush_open | (take & flushes);
    open_load := take & (o.beat_upper | !o.beat_last);

    spills := false;
    if o.beat_valid then
      for u: UnitId do
        low_mask[u] := (!o.beat_first & o.open_mask[u]) | o.beat_mask[u];
      end;
      for w: WideId do
        if w >= UPL & o.beat_mask[w] then
          spills := true;
        end;
      end;
    end;
    if o.open_flush then
      next_mask := o.open_mask;
    elsif request_load then
      next_mask := low_mask;
    end;

    -- merge: the bank's read data, or the write one cycle ahead
    write_load := o.second_valid | (issue & o.request_full);
    if o.second_valid then
      for u: UnitId do
        if !o.second_mask[u] then
          if o.second_forward & BUG != 1 then
            merge_base[u] := o.data_q[u];
          elsif o.pick_output = NBANK then
            merge_base[u] := false;
          else
            merge_base[u] := o.rd_out[o.pick_output][u];
          end;
        end;
        write_data[u] := o.second_mask[u] | merge_base[u];
      end;
    elsif write_load then
      for u: UnitId do
        write_data[u] := true;
      end;
    end;

    for k: BankId do
      writer_access[k] := false;
      writer_write[k] := false;
      bank_busy[k] := (o.request_valid & bank(o.request_line) = k)
                      | (o.second_valid & bank(o.second_line) = k);
    end;
    writer_pick := NBANK;
    if o.second_valid then
      writer_access[bank(o.second_line)] := true;
      writer_write[bank(o.second_line)] := true;
    end;
    -- With bug 2 the merge write keeps the bank and the read returns the
    -- row's old contents, as the macro does for a write.
    if issue then
      if writer_access[bank(o.request_line)] then
        assert BUG = 2 "writer uses one bank twice";
      else
        writer_access[bank(o.request_line)] := true;
        writer_write[bank(o.request_line)] := o.request_full;
      end;
      if issue_read then
        writer_pick := bank(o.request_line);
      end;
    end;
    read_busy := o.request_valid & !o.request_full;
    assert !(writer_write[0] & writer_write[1]) "two writes share the write row";

    for s: SlotId do
      in_flight[s] := (o.beat_valid & o.beat_slot = s)
                    | (o.open_flush & o.open_slot = s)
                    | (o.request_valid & o.request_slot = s)
                    | (o.first_valid & o.first_slot = s)
                    | (o.second_valid & o.second_slot = s)
                    | (o.held_valid & o.held_slot = s);
      pending[s] := BUG != 3 & in_flight[s];
    end;

    -- ==========================================================================
    -- Tracker
    -- ==========================================================================

    beat_free := !o.beat_valid | take;
    look_free := !o.look_valid | beat_free;
    look_move := o.look_valid & beat_free & !abort;
    in_free := !o.in_valid | look_free;
    in_move := o.in_valid & look_free & !abort;
    in_load := go;

    -- lookup stage
    if o.in_valid then
      in_first := !o.in_fragment;
      if in_first then
        in_slot := lookup(o.in_tag);
        in_pos := o.in_offset;
      else
        in_slot := o.fragment_slot;
        in_pos := o.fragment_pos + UPB;
      end;
      -- A beat that finds its slot released is dropped at the count stage,
      -- so the stale length the hardware reads is not kept here.
      in_stale := in_slot != NSLOT & !o.slot_alloc[in_slot];
      in_length := (in_slot = NSLOT | in_stale) ? 0 : o.slot_length[in_slot];
    end;

    -- count stage
    if o.look_valid then
      look_open := o.look_slot != NSLOT & slot_open(o.look_slot);
      if !look_open then
        look_counted := 0;
      elsif BUG = 4 then
        look_counted := o.look_early;
      else
        look_counted := o.slot_count[o.look_slot];
      end;
      look_sum := look_counted + o.look_count;
      look_fills := look_counted = o.look_room;
      if o.look_first then
        look_drop := !look_open;
      else
        look_drop := o.fragment_drop | !look_open;
      end;
      look_excess := !look_drop & (o.look_over | look_counted > o.look_room);
      look_accept := !look_drop & !look_excess;
      assert !(look_accept & o.look_stale) "beat taken into a slot released under it";
    else
      look_accept := false;
    end;
    beat_load := look_move & look_accept;

    -- ==========================================================================
    -- Command queue and dispatch
    -- ==========================================================================

    accept := e.cmd_valid & o.ready_q;
    all_busy := true;
    tag_held := false;
    alloc_slot := 0;
    for s: SlotId do
      if !o.slot_alloc[s] then
        if all_busy then
          alloc_slot := s;
        end;
        all_busy := false;
      elsif e.cmd_valid then
        if o.slot_tag[s] = e.cmd_tag then
          tag_held := true;
        end;
      end;
    end;

    head_pop := false;
    if o.depth > 0 then
      head_slot := o.order[0];
      head_pop := o.slot_complete[head_slot] & !o.lane_active;
    end;

    dispatch_issue := o.lane_active & !read_busy
                      & (o.lane_abort | !bank_busy[bank(o.lane_line)]);
    dispatch_access := NBANK;
    issue_final := false;
    if dispatch_issue then
      issue_final := o.lane_abort | o.lane_line = o.lane_end;
      if !o.lane_abort then
        dispatch_access := bank(o.lane_line);
        assert !writer_access[dispatch_access] "bank taken by writer and dispatch";
        assert writer_pick = NBANK "two reads share the read row";
      end;
    end;

    -- ==========================================================================
    -- Checks on this cycle's registers
    -- ==========================================================================

    -- dispatch read data, two cycles after the issue
    if o.select_valid & !o.select_abort then
      assert o.pick_output = bank(o.select_line) "read select misses the line";
      for u: UnitId do
        if u < o.select_fill then
          read_value := o.rd_out[o.pick_output][u];
          assert read_value "dispatch reads a unit that is not the extent's";
        end;
      end;
    end;

    -- a slot leaves only with none of its writes on the way to the banks
    if o.slot_release != NSLOT then
      assert !in_flight[o.slot_release] "slot released with a write in flight";
      for k: BankId do
        assert !(o.access_q[k] & o.write_q[k] & o.row_slot[k] = o.slot_release)
          "slot released with a write in the bank inputs";
      end;
    end;

    -- ==========================================================================
    -- Next state: banks
    -- ==========================================================================

    for k: BankId do
      if o.access_q[k] & o.pick_access = k then
        h.rd_out[k] := o.content[o.row_slot[k]][o.row_line[k]];
      else
        undefine h.rd_out[k];
      end;
      if o.access_q[k] then
        if o.write_q[k] then
          assert o.slot_alloc[o.row_slot[k]] "write into a free slot";
          for u: UnitId do
            h.content[o.row_slot[k]][o.row_line[k]][u] := o.data_q[u]
              & (o.row_line[k] * UPL + u < o.slot_length[o.row_slot[k]]);
          end;
        end;
      end;
    end;

    for k: BankId do
      h.access_q[k] := writer_access[k] | dispatch_access = k;
      h.write_q[k] := writer_write[k];
      if writer_access[k] then
        if o.second_valid & bank(o.second_line) = k then
          h.row_slot[k] := o.second_slot;
          h.row_line[k] := o.second_line;
        else
          h.row_slot[k] := o.request_slot;
          h.row_line[k] := o.request_line;
        end;
      elsif dispatch_access = k then
        h.row_slot[k] := o.lane_slot;
        h.row_line[k] := o.lane_line;
      else
        undefine h.row_slot[k];
        undefine h.row_line[k];
      end;
    end;
    if write_load then
      h.data_q := write_data;
    else
      undefine h.data_q;
    end;
    h.pick_access := (writer_pick != NBANK) ? writer_pick
                     : ((dispatch_access != NBANK) ? dispatch_access : NBANK);
    h.pick_output := o.pick_access;

    -- ==========================================================================
    -- Next state: line writer
    -- ==========================================================================

    if open_load then
      h.open_slot := o.beat_slot;
      if o.beat_upper then
        h.open_line := o.beat_line + 1;
        for u: UnitId do
          h.open_mask[u] := u < UPB & o.beat_mask[UPL + u];
        end;
      else
        h.open_line := o.beat_line;
        h.open_mask := low_mask;
      end;
    end;
    if flush_open then
      h.open_flush := false;
    elsif take & o.beat_upper & o.beat_last & spills then
      h.open_flush := true;
    end;
    if (flush_open | (take & o.beat_last)) & !h.open_flush then
      undefine h.open_slot;
      undefine h.open_line;
      undefine h.open_mask;
    end;

    if request_load then
      h.request_valid := true;
      h.request_full := full(next_mask);
      h.request_mask := next_mask;
      if o.open_flush then
        h.request_slot := o.open_slot;
        h.request_line := o.open_line;
      else
        h.request_slot := o.beat_slot;
        h.request_line := o.beat_line;
      end;
    elsif issue then
      h.request_valid := false;
      undefine h.request_full;
      undefine h.request_mask;
      undefine h.request_slot;
      undefine h.request_line;
    end;

    h.first_valid := issue_read;
    if issue_read then
      h.first_slot := o.request_slot;
      h.first_line := o.request_line;
      h.first_mask := o.request_mask;
    else
      undefine h.first_slot;
      undefine h.first_line;
      undefine h.first_mask;
    end;

    h.second_valid := o.first_valid;
    h.second_forward := o.first_valid & o.second_valid
                        & o.second_slot = o.first_slot
                        & o.second_line = o.first_line;
    if o.first_valid then
      h.second_slot := o.first_slot;
      h.second_line := o.first_line;
      h.second_mask := o.first_mask;
    else
      undefine h.second_slot;
      undefine h.second_line;
      undefine h.second_mask;
    end;

    h.held_valid := write_load;
    if write_load then
      h.held_slot := o.second_valid ? o.second_slot : o.request_slot;
    else
      undefine h.held_slot;
    end;

    -- ==========================================================================
    -- Next state: tracker
    -- ==========================================================================

    if abort then
      h.in_fragment := false;
    elsif in_move then
      h.in_fragment := !o.in_last;
    end;
    if in_move & !o.in_last & !abort then
      h.fragment_slot := in_slot;
      h.fragment_pos := in_pos;
    elsif !h.in_fragment then
      undefine h.fragment_slot;
      undefine h.fragment_pos;
    end;

    if look_move then
      h.fragment_drop := !o.look_last & (look_drop | look_excess);
    end;

    if in_move then
      h.look_valid := true;
      h.look_first := in_first;
      h.look_last := o.in_last;
      h.look_slot := in_slot;
      h.look_line := in_pos / UPL;
      h.look_upper := in_pos % UPL >= UPL / 2;
      h.look_count := o.in_count;
      h.look_stale := in_stale;
      h.look_over := in_pos + o.in_count > in_length;
      h.look_room := in_length - o.in_count;
      for w: WideId do
        h.look_mask[w] := w >= in_pos % UPL & w < in_pos % UPL + o.in_count;
      end;
      if BUG = 4 & in_slot != NSLOT & !in_stale then
        h.look_early := o.slot_count[in_slot];
      else
        undefine h.look_early;
      end;
    elsif abort | look_move then
      h.look_valid := false;
      undefine h.look_first;
      undefine h.look_last;
      undefine h.look_slot;
      undefine h.look_line;
      undefine h.look_upper;
      undefine h.look_count;
      undefine h.look_stale;
      undefine h.look_over;
      undefine h.look_room;
      undefine h.look_mask;
      undefine h.look_early;
    end;

    if in_load then
      h.in_valid := true;
      h.in_tag := bt;
      h.in_count := bn;
      h.in_last := bl;
      if e.pk_active then
        undefine h.in_offset;
      else
        h.in_offset := bp;
      end;
    elsif abort | in_move then
      h.in_valid := false;
      undefine h.in_tag;
      undefine h.in_count;
      undefine h.in_last;
      undefine h.in_offset;
    end;

    if beat_load then
      h.beat_valid := true;
      h.beat_first := o.look_first;
      h.beat_last := o.look_last;
      h.beat_slot := o.look_slot;
      h.beat_line := o.look_line;
      h.beat_upper := o.look_upper;
      h.beat_mask := o.look_mask;
    elsif take then
      h.beat_valid := false;
      undefine h.beat_first;
      undefine h.beat_last;
      undefine h.beat_slot;
      undefine h.beat_line;
      undefine h.beat_upper;
      undefine h.beat_mask;
    end;

    -- slot state, counts and completion
    for s: SlotId do
      if accept & alloc_slot = s then
        h.slot_closed[s] := false;
        h.slot_aborted[s] := false;
        h.slot_count[s] := 0;
        h.slot_taken[s] := 0;
      else
        if abort & slot_open(s) then
          h.slot_closed[s] := true;
          h.slot_aborted[s] := true;
        elsif look_move & o.look_slot = s & look_excess then
          h.slot_closed[s] := true;
          h.slot_aborted[s] := true;
        elsif look_move & o.look_slot = s & look_accept & o.look_last & look_fills then
          h.slot_closed[s] := true;
        end;
        if beat_load & o.look_slot = s then
          h.slot_count[s] := look_sum;
          h.slot_taken[s] := o.slot_taken[s] + o.look_count;
        end;
      end;
      h.slot_complete[s] := o.slot_alloc[s] & o.slot_closed[s] & !pending[s];
    end;

    -- ==========================================================================
    -- Next state: command queue and dispatch
    -- ==========================================================================

    h.ready_q := e.cmd_valid & !accept & !all_busy & !tag_held;

    for s: SlotId do
      if accept & alloc_slot = s then
        h.slot_alloc[s] := true;
        h.slot_tag[s] := e.cmd_tag;
        h.slot_length[s] := e.cmd_length;
        for l := 0 to NLINE - 1 do
          for u: UnitId do
            h.content[s][l][u] := false;
          end;
        end;
      elsif o.slot_release = s then
        h.slot_alloc[s] := false;
        undefine h.slot_tag[s];
        undefine h.slot_length[s];
        undefine h.slot_count[s];
        undefine h.slot_taken[s];
        h.slot_closed[s] := true;
        h.slot_aborted[s] := false;
        for l := 0 to NLINE - 1 do
          for u: UnitId do
            h.content[s][l][u] := false;
          end;
        end;
      end;
    end;

    -- command order as a shift queue, head at entry 0
    if head_pop then
      for i: SlotId do
        if i + 1 < o.depth then
          h.order[i] := o.order[i + 1];
        else
          undefine h.order[i];
        end;
      end;
      h.depth := o.depth - 1;
    end;
    if accept then
      h.order[h.depth] := alloc_slot;
      h.depth := h.depth + 1;
    end;

    h.slot_release := (dispatch_issue & issue_final) ? o.lane_slot : NSLOT;

    if head_pop then
      head_length := o.slot_length[head_slot];
      h.lane_active := true;
      h.lane_slot := head_slot;
      h.lane_abort := o.slot_aborted[head_slot];
      h.lane_line := 0;
      h.lane_end := (head_length + UPL - 1) / UPL - 1;
    elsif dispatch_issue then
      if issue_final then
        h.lane_active := false;
        undefine h.lane_slot;
        undefine h.lane_abort;
        undefine h.lane_line;
        undefine h.lane_end;
      else
        h.lane_line := o.lane_line + 1;
      end;
    end;

    h.fetch_valid := dispatch_issue;
    if dispatch_issue then
      h.fetch_line := o.lane_line;
      h.fetch_abort := o.lane_abort;
      if o.lane_abort then
        h.fetch_fill := 0;
      else
        lines := o.lane_line * UPL;
        h.fetch_fill := (o.slot_length[o.lane_slot] - lines >= UPL) ? UPL
                        : o.slot_length[o.lane_slot] - lines;
      end;
    else
      undefine h.fetch_line;
      undefine h.fetch_abort;
      undefine h.fetch_fill;
    end;
    h.select_valid := o.fetch_valid;
    if o.fetch_valid then
      h.select_line := o.fetch_line;
      h.select_abort := o.fetch_abort;
      h.select_fill := o.fetch_fill;
    else
      undefine h.select_line;
      undefine h.select_abort;
      undefine h.select_fill;
    end;

    -- ==========================================================================
    -- Back end and scheduler
    -- ==========================================================================

    if abort then
      for t: TagId do
        if e.state[t] = OPEN then
          e.state[t] := IDLE;
          undefine e.length[t];
          undefine e.sent[t];
          undefine e.pieces[t];
        end;
      end;
      e.pk_active := false;
      undefine e.pk_tag;
      undefine e.pk_pos;
      undefine e.pk_stray;
      undefine e.pk_piece;
      undefine e.pk_start;
    end;

    if in_load then
      if !e.pk_active then
        e.pk_stray := bt = NTAG;
        e.pk_tag := bt;
        if !e.pk_stray then
          e.pk_piece := e.pieces[bt];
          e.pk_start := bp;
          e.pieces[bt] := e.pieces[bt] + 1;
        end;
      end;
      excess := false;
      if !e.pk_stray then
        for u := bp to bp + bn - 1 do
          if u >= e.length[bt] then
            excess := true;
          else
            e.sent[bt][u] := true;
          end;
        end;
      end;
      if bl then
        e.pk_active := false;
        undefine e.pk_tag;
        undefine e.pk_pos;
        undefine e.pk_stray;
        undefine e.pk_piece;
        undefine e.pk_start;
      else
        e.pk_active := true;
        e.pk_pos := bp + bn;
      end;
      if !e.pk_active | excess then
        done := e.state[bt] = OPEN;
        if done & !excess then
          for u := 0 to MAXU - 1 do
            if u < e.length[bt] & !e.sent[bt][u] then
              done := false;
            end;
          end;
        end;
        if done then
          e.state[bt] := IDLE;
          undefine e.length[bt];
          undefine e.sent[bt];
          undefine e.pieces[bt];
          if excess & e.pk_active then
            e.pk_stray := true;
          end;
        end;
      end;
    end;

    if accept then
      e.state[e.cmd_tag] := OPEN;
      e.length[e.cmd_tag] := e.cmd_length;
      for u := 0 to MAXU - 1 do
        e.sent[e.cmd_tag][u] := false;
      end;
      e.pieces[e.cmd_tag] := 0;
      e.cmd_valid := false;
      undefine e.cmd_tag;
      undefine e.cmd_length;
    end;
  end;

-- ============================================================================
-- Clock rules
-- ============================================================================

-- A beat that starts a fragment
ruleset bt: TagId; bp: 0..MAXU-1; bn: BeatN; bl: boolean do
  rule "cycle, first beat"
    !e.pk_active & beat_ok(bt, bp, bn, bl) & ing_ready(false)
  ==>
  begin
    cycle(true, bt, bp, bn, bl, false);
  end;
end;

-- The next beat of the fragment
ruleset bn: BeatN; bl: boolean do
  rule "cycle, next beat"
    e.pk_active & beat_ok(e.pk_tag, e.pk_pos, bn, bl) & ing_ready(false)
  ==>
  begin
    cycle(true, e.pk_tag, e.pk_pos, bn, bl, false);
  end;
end;

-- No beat, with or without a flash abort
ruleset abort: boolean do
  rule "cycle, no beat"
    ((ALLOW_ABORT & !e.calm) | !abort)
    & (PACKET_GAPS | abort | !e.pk_active | !ing_ready(false))
  ==>
  begin
    cycle(false, 0, 0, 1, false, abort);
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  undefine e;
  for t: TagId do
    e.state[t] := IDLE;
  end;
  e.pk_active := false;
  e.calm := false;
  e.cmd_valid := false;

  undefine h;
  h.ready_q := false;
  for s: SlotId do
    h.slot_alloc[s] := false;
    h.slot_closed[s] := true;
    h.slot_aborted[s] := false;
    h.slot_complete[s] := false;
    for l := 0 to NLINE - 1 do
      for u: UnitId do
        h.content[s][l][u] := false;
      end;
    end;
  end;
  h.depth := 0;
  h.in_valid := false;
  h.in_fragment := false;
  h.look_valid := false;
  h.fragment_drop := false;
  h.beat_valid := false;
  h.open_flush := false;
  h.request_valid := false;
  h.first_valid := false;
  h.second_valid := false;
  h.second_forward := false;
  h.held_valid := false;
  for k: BankId do
    h.access_q[k] := false;
    h.write_q[k] := false;
  end;
  h.pick_access := NBANK;
  h.pick_output := NBANK;
  h.lane_active := false;
  h.slot_release := NSLOT;
  h.fetch_valid := false;
  h.select_valid := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- slot_taken is a model variable: the units each slot has taken
invariant "count differs from the units taken"
  forall s: SlotId do
    h.slot_alloc[s] -> h.slot_count[s] = h.slot_taken[s]
  end;

invariant "completion before the last write reached the bank"
  forall s: SlotId do
    h.slot_complete[s]
    -> !((h.beat_valid & h.beat_slot = s)
         | (h.open_flush & h.open_slot = s)
         | (h.request_valid & h.request_slot = s)
         | (h.first_valid & h.first_slot = s)
         | (h.second_valid & h.second_slot = s)
         | (h.held_valid & h.held_slot = s)
         | (exists k: BankId do
              h.access_q[k] & h.write_q[k] & h.row_slot[k] = s
            end))
  end;

-- From any state the block drains to idle. Once the back end is calm it
-- sends no flash abort, so an extent that never completes cannot be
-- rescued by one. Every state has a calm twin, so every state is covered.
rule "back end turns calm"
  !e.calm
==>
begin
  e.calm := true;
end;

liveness "all slots drain"
  !e.calm
  | (!e.cmd_valid & !e.pk_active & !h.in_valid & !h.look_valid
     & !h.beat_valid & !h.request_valid & !h.first_valid & !h.second_valid
     & !h.lane_active
     & (forall s: SlotId do !h.slot_alloc[s] end)
     & (forall t: TagId do e.state[t] = IDLE end));
