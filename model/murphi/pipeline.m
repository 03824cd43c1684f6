-- Dromore-LBS lane pipeline, as the RTL runs it
--
-- One lane cycle by cycle: the issue at L0 from the lane queue or the pending queue, the stages L1
-- to F0 of flow_table.sv, stage F and D0 of final_select.sv, the release path of parking.sv and
-- final_select.sv, the write buffer of one flow-table bank and the in-flight counts.
--
-- Two tracked flow indexes share bank 0. Index 0 carries two keys that alias (tags 0 and 1), and
-- index 1 one key (tag 2). Filler descriptors stand for every other flow of the lane: each has an
-- index of its own in bank 1, so it is never spaced, snooped or forwarded, and it always
-- dispatches at F. The lane queue may offer a filler in any cycle in which it has no tracked
-- descriptor, so a stream that offers a new descriptor every cycle is one of the behaviours.

const
  INDEXES: 2;
  CORES: 2;
  SLOTS: 1;
  PARK_ENTRIES: 2;
  DESCRIPTORS: 3;
  OTHER_DESCRIPTORS: 2;
  BUFFER_ENTRIES: 3;
  COMPLETION_ENTRIES: 2;
  PENDING: 8;
  -- cycles from the parking offer (release_valid) to the release at F, filler stream or not
  RELEASE_BOUND: 10;

type
  index_t: 0..INDEXES - 1;
  -- tags 0 and 1 belong to index 0, tag 2 to index 1
  tag_t: 0..2;
  core_t: scalarset(CORES);
  slot_t: 0..SLOTS - 1;
  slot_search_t: 0..SLOTS;
  sequence_t: 0..DESCRIPTORS - 1;
  total_t: 0..DESCRIPTORS;
  park_t: 0..PARK_ENTRIES;
  buffer_t: 0..BUFFER_ENTRIES;
  completion_t: 0..COMPLETION_ENTRIES;
  pending_t: 0..PENDING;
  wait_t: 0..RELEASE_BOUND;

  -- stage registers of flow_table.sv (stage_valid[1] to [6]) and stage F of final_select.sv
  stage_t: enum { L1, L2, S1, S2, S3, F0, F };

  -- a flow-table row as the bank, the write buffer and D0 hold it
  row_t: record
    valid: boolean;
    last: core_t;
    tag: tag_t;
  end;

  -- the entry that a stage carries: no tag, an alias bit instead
  entry_t: record
    valid: boolean;
    last: core_t;
    alias_bit: boolean;
  end;

  work_t: record
    filler: boolean;
    index: index_t;
    tag: tag_t;
    sequence: sequence_t;
  end;

  descriptor_t: record
    busy: boolean;
    work: work_t;
    entry: entry_t;
  end;

  -- the registered D0 controls of final_select.sv, with the tag registered at F
  d0_t: record
    write: boolean;
    write_index: index_t;
    row: row_t;
    increment: boolean;
    increment_index: index_t;
  end;

  write_t: record
    index: index_t;
    row: row_t;
  end;

  migration_t: record
    busy: boolean;
    index: index_t;
    target: core_t;
    parked: park_t;
    sent: boolean;
  end;

  parked_t: record
    index: index_t;
    sequence: sequence_t;
    slot: slot_t;
  end;

  completion_word_t: record
    core: core_t;
    index: index_t;
  end;

var
  injected: array [index_t] of total_t;
  dispatched: array [index_t] of total_t;
  -- head of the lane queue, a tracked descriptor
  waiting: boolean;
  waiting_index: index_t;
  waiting_tag: tag_t;
  -- issued descriptors not yet retired at F, oldest first, and how many of them are in the stages
  pending: array [0..PENDING - 1] of work_t;
  pending_count: pending_t;
  issued: pending_t;
  stage: array [stage_t] of descriptor_t;
  replay: boolean;
  room: boolean;
  d0: d0_t;
  table: array [index_t] of row_t;
  buffer: array [0..BUFFER_ENTRIES - 1] of write_t;
  buffer_count: buffer_t;
  inflight: array [index_t] of total_t;
  completions: array [0..COMPLETION_ENTRIES - 1] of completion_word_t;
  completion_count: completion_t;
  slot: array [slot_t] of migration_t;
  parking: array [0..PARK_ENTRIES - 1] of parked_t;
  parking_count: park_t;
  -- release path: parking's ready and release_valid, final_select's release_seen, release_ready
  -- and release_done, and the cycles until parking can load its next head
  head_ready: boolean;
  reload: 0..1;
  release_valid: boolean;
  release_seen: boolean;
  release_ready: boolean;
  release_done: boolean;
  release_wait: wait_t;
  on_core: array [core_t] of array [index_t] of total_t;
  -- each entry as the decision rules leave it: the last core and the tag of the last writer
  decided: array [index_t] of row_t;

-- functions
function descriptors(i: index_t): total_t;
begin
  if i = 0 then
    return DESCRIPTORS;
  end;
  return OTHER_DESCRIPTORS;
end;

function slot_of(i: index_t): slot_search_t;
begin
  for s: slot_t do
    if slot[s].busy & slot[s].index = i then
      return s;
    end;
  end;
  return SLOTS;
end;

function free_slot(): slot_search_t;
begin
  for s: slot_t do
    if !slot[s].busy then
      return s;
    end;
  end;
  return SLOTS;
end;

function cores_holding(i: index_t): total_t;
var
  count: total_t;
begin
  count := 0;
  for c: core_t do
    if on_core[c][i] > 0 then
      count := count + 1;
    end;
  end;
  return count;
end;

function on_cores(i: index_t): total_t;
var
  count: total_t;
begin
  count := 0;
  for c: core_t do
    count := count + on_core[c][i];
  end;
  return count;
end;

function queued_completions(i: index_t): total_t;
var
  count: total_t;
begin
  count := 0;
  for n: 0..COMPLETION_ENTRIES - 1 do
    if n < completion_count then
      if completions[n].index = i then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function tracked(w: work_t; i: index_t): boolean;
begin
  return !w.filler & w.index = i;
end;

function in_block(i: index_t): total_t;
var
  count: total_t;
begin
  count := 0;
  for n: 0..PENDING - 1 do
    if n < pending_count then
      if tracked(pending[n], i) then
        count := count + 1;
      end;
    end;
  end;
  for n: 0..PARK_ENTRIES - 1 do
    if n < parking_count then
      if parking[n].index = i then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function parked_under(s: slot_t): park_t;
var
  count: park_t;
begin
  count := 0;
  for n: 0..PARK_ENTRIES - 1 do
    if n < parking_count then
      if parking[n].slot = s then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- bank-0 descriptors whose write-backs may still reach the buffer, as flow_table.sv counts them
function bank_total(): 0..16;
var
  count: 0..16;
begin
  count := buffer_count;
  if d0.write then
    count := count + 1;
  end;
  for p: stage_t do
    if stage[p].busy & !stage[p].work.filler then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Read the count through the bank forwarding, so that the increment of a dispatch now in D0 is seen.
function count_seen(i: index_t): total_t;
begin
  if d0.increment & d0.increment_index = i then
    return inflight[i] + 1;
  end;
  return inflight[i];
end;

-- The L1 lookup: the write-back of this cycle (snoop), else a queued write of the row, else the bank.
function lookup(i: index_t): row_t;
var
  value: row_t;
begin
  if d0.write & d0.write_index = i then
    return d0.row;
  end;
  value := table[i];
  for n: 0..BUFFER_ENTRIES - 1 do
    if n < buffer_count then
      if buffer[n].index = i then
        value := buffer[n].row;
      end;
    end;
  end;
  return value;
end;

-- the entry that a descriptor with tag t takes from a row: an alias when the row holds another tag
function carried(r: row_t; t: tag_t): entry_t;
var
  value: entry_t;
begin
  undefine value;
  value.valid := r.valid;
  value.alias_bit := false;
  if r.valid then
    value.last := r.last;
    value.alias_bit := r.tag != t;
  end;
  return value;
end;

function same_row(a: row_t; b: row_t): boolean;
begin
  return a.valid = b.valid & (!a.valid | (a.last = b.last & a.tag = b.tag));
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  return a.valid = b.valid & (!a.valid | a.last = b.last);
end;

-- The row that the bank will hold once D0 and the write buffer have drained. It is kept apart from
-- lookup, so that the check does not depend on the forwarding that it checks.
function stored_is_decided(i: index_t): boolean;
var
  newest: row_t;
begin
  newest := table[i];
  for n: 0..BUFFER_ENTRIES - 1 do
    if n < buffer_count then
      if buffer[n].index = i then
        newest := buffer[n].row;
      end;
    end;
  end;
  if d0.write & d0.write_index = i then
    newest := d0.row;
  end;
  return same_row(newest, decided[i]);
end;

function matches(p: stage_t; w: work_t): boolean;
begin
  return stage[p].busy & !stage[p].work.filler & !w.filler & stage[p].work.index = w.index;
end;

-- send one descriptor to a core
procedure send(i: index_t; sequence: sequence_t; c: core_t);
begin
  assert sequence = dispatched[i] "index dispatched out of order";
  assert forall d: core_t do d = c | on_core[d][i] = 0 end "index moved with work still on another core";
  dispatched[i] := dispatched[i] + 1;
  on_core[c][i] := on_core[c][i] + 1;
end;

procedure park(i: index_t; sequence: sequence_t; s: slot_t);
begin
  parking[parking_count].index := i;
  parking[parking_count].sequence := sequence;
  parking[parking_count].slot := s;
  parking_count := parking_count + 1;
  slot[s].parked := slot[s].parked + 1;
end;

procedure pop_parking();
begin
  for n: 0..PARK_ENTRIES - 2 do
    if n + 1 < parking_count then
      parking[n] := parking[n + 1];
    end;
  end;
  parking_count := parking_count - 1;
  undefine parking[parking_count];
end;

procedure pop_pending();
begin
  for n: 0..PENDING - 2 do
    if n + 1 < pending_count then
      pending[n] := pending[n + 1];
    end;
  end;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
end;

procedure clear_stage(p: stage_t);
begin
  undefine stage[p];
  stage[p].busy := false;
end;

startstate
begin
  for i: index_t do
    injected[i] := 0;
    dispatched[i] := 0;
    -- the clear writes the valid bit and the tag as zero
    undefine table[i];
    table[i].valid := false;
    table[i].tag := 0;
    undefine decided[i];
    decided[i].valid := false;
    inflight[i] := 0;
    for c: core_t do
      on_core[c][i] := 0;
    end;
  end;
  waiting := false;
  undefine waiting_index;
  undefine waiting_tag;
  undefine pending;
  pending_count := 0;
  issued := 0;
  for p: stage_t do
    clear_stage(p);
  end;
  replay := false;
  room := true;
  undefine d0;
  d0.write := false;
  d0.increment := false;
  undefine buffer;
  buffer_count := 0;
  undefine completions;
  completion_count := 0;
  for s: slot_t do
    slot[s].busy := false;
    undefine slot[s].index;
    undefine slot[s].target;
    slot[s].parked := 0;
    slot[s].sent := false;
  end;
  undefine parking;
  parking_count := 0;
  head_ready := false;
  reload := 0;
  release_valid := false;
  release_seen := false;
  release_ready := false;
  release_done := false;
  release_wait := 0;
end;

-- A tracked descriptor reaches the head of the lane queue. The first descriptor of index 0 takes
-- tag 0, because the two tags of the index are interchangeable.
ruleset i: index_t; t: tag_t do
  rule "ingress"
    !waiting & injected[i] < descriptors(i)
    & (i = 0 -> (t = 0 | (t = 1 & injected[i] > 0)))
    & (i = 1 -> t = 2)
  ==>
  begin
    waiting := true;
    waiting_index := i;
    waiting_tag := t;
  end;
end;

-- a core finishes a descriptor and its completion word joins the queue
ruleset c: core_t; i: index_t do
  rule "core completes"
    on_core[c][i] > 0 & completion_count < COMPLETION_ENTRIES
  ==>
  begin
    on_core[c][i] := on_core[c][i] - 1;
    completions[completion_count].core := c;
    completions[completion_count].index := i;
    completion_count := completion_count + 1;
  end;
end;

-- One clock cycle of the lane. choice is the core that the scores favour, stay says whether the
-- last core holds against its limit, and fill whether the lane queue offers a filler when it has
-- no tracked descriptor. The scores are free, so an owner and an alias may each stay or move.
ruleset choice: core_t; stay: boolean; fill: boolean do
  rule "clock"
    true
  ==>
  var
    x: descriptor_t;
    expected: entry_t;
    head: parked_t;
    s: slot_search_t;
    decide: row_t;
    dispatch_core: core_t;
    dispatch_new: boolean;
    park_new: boolean;
    move_new: boolean;
    write_new: boolean;
    new_entry: boolean;
    fail: boolean;
    fire: boolean;
    stay_used: boolean;
    fill_used: boolean;
    next_d0: d0_t;
    replaying: boolean;
    offered: boolean;
    candidate: work_t;
    candidate_valid: boolean;
    spaced: boolean;
    make_room: boolean;
    issue: boolean;
    pop_lane: boolean;
    read: boolean;
    total: 0..16;
    drain: boolean;
    coalesce: boolean;
    eligible: boolean;
  begin
    stay_used := false;
    fill_used := false;

    -- decide the descriptor at F (final_select.sv)
    dispatch_new := false;
    park_new := false;
    move_new := false;
    write_new := false;
    new_entry := false;
    fail := false;
    s := SLOTS;
    undefine decide;
    undefine dispatch_core;
    if stage[F].busy then
      x := stage[F];
      assert pending_count > 0 & issued > 0 "descriptor at F not pending";
      assert pending[0].filler = x.work.filler & (x.work.filler | (pending[0].index = x.work.index & pending[0].tag = x.work.tag & pending[0].sequence = x.work.sequence)) "F is not the oldest pending descriptor";
      if x.work.filler then
        dispatch_new := true;
      else
        expected := carried(decided[x.work.index], x.work.tag);
        assert same_entry(x.entry, expected) "decision on a stale entry";
        assert x.entry.alias_bit = expected.alias_bit "alias bit differs from the entry's tag";
        s := slot_of(x.work.index);
        if s < SLOTS then
          -- rule 1: the descriptor parks under its index's slot, whatever its tag
          park_new := parking_count < PARK_ENTRIES;
        elsif !x.entry.valid then
          -- rule 2: a new entry with the tag registered from the oldest pending entry
          dispatch_new := true;
          write_new := true;
          new_entry := true;
          dispatch_core := choice;
          decide.valid := true;
          decide.last := choice;
          decide.tag := pending[0].tag;
        else
          stay_used := true;
          if stay then
            -- rule 3: owner or alias, the entry is left as it was
            dispatch_new := true;
            dispatch_core := x.entry.last;
          else
            -- rule 4: the migration start writes the target and the tag
            if choice = x.entry.last then
              return;
            end;
            move_new := free_slot() < SLOTS;
            park_new := move_new & parking_count < PARK_ENTRIES;
            write_new := park_new;
            decide.valid := true;
            decide.last := choice;
            decide.tag := pending[0].tag;
          end;
        end;
      end;
      fail := !dispatch_new & !park_new;
    end;

    -- the release takes F only in a cycle without a descriptor there (credits are left out)
    fire := release_ready & !stage[F].busy;

    -- parking loads and checks its head, at the earliest three cycles after the last release; a
    -- parked index's count can only fall, so the check may come early
    eligible := false;
    if parking_count > 0 & !head_ready & reload = 0 & !release_done then
      head := parking[0];
      eligible := count_seen(head.index) = 0 | slot[head.slot].sent;
    end;

    -- the lane queue's head: a tracked descriptor, else a filler if one is offered
    offered := head_ready | release_valid | release_seen | release_ready;
    replaying := issued < pending_count;
    if replaying then
      candidate := pending[issued];
      candidate_valid := true;
    else
      undefine candidate;
      candidate_valid := false;
      if pending_count < PENDING then
        if waiting then
          candidate.filler := false;
          candidate.index := waiting_index;
          candidate.tag := waiting_tag;
          candidate.sequence := injected[waiting_index];
          candidate_valid := true;
        elsif offered then
          fill_used := true;
          if fill then
            candidate.filler := true;
            candidate_valid := true;
          end;
        end;
      elsif !waiting & offered then
        fill_used := true;
      end;
    end;

    if (!stay_used & stay) | (!fill_used & fill) then
      return;
    end;

    -- issue at L0 (flow_table.sv): room in the bank, at least three cycles behind the last
    -- descriptor of its index, and no issue into a full pipeline while parking offers a release
    spaced := true;
    if candidate_valid then
      spaced := !matches(L1, candidate) & !matches(L2, candidate);
    end;
    make_room := release_valid & forall p: stage_t do stage[p].busy end;
    issue := candidate_valid & (candidate.filler | room) & spaced & !make_room;
    pop_lane := issue & !replaying;
    read := issue & !candidate.filler;
    total := bank_total();

    -- apply the release, which writes no entry
    undefine next_d0;
    next_d0.write := false;
    next_d0.increment := false;
    if fire then
      head := parking[0];
      assert slot[head.slot].busy & slot[head.slot].index = head.index "parked descriptor without its slot";
      pop_parking();
      send(head.index, head.sequence, slot[head.slot].target);
      slot[head.slot].sent := true;
      slot[head.slot].parked := slot[head.slot].parked - 1;
      next_d0.increment := true;
      next_d0.increment_index := head.index;
      if slot[head.slot].parked = 0 then
        slot[head.slot].busy := false;
        undefine slot[head.slot].index;
        undefine slot[head.slot].target;
        slot[head.slot].sent := false;
      end;
    end;

    -- apply the decision
    if dispatch_new then
      if !x.work.filler then
        send(x.work.index, x.work.sequence, dispatch_core);
        next_d0.increment := true;
        next_d0.increment_index := x.work.index;
      end;
    elsif park_new then
      if move_new then
        s := free_slot();
        slot[s].busy := true;
        slot[s].index := x.work.index;
        slot[s].target := choice;
        slot[s].parked := 0;
        slot[s].sent := false;
      end;
      park(x.work.index, x.work.sequence, s);
    end;
    if write_new then
      next_d0.write := true;
      next_d0.write_index := x.work.index;
      next_d0.row := decide;
    end;

    -- the entry as the rules leave it: only rules 2 and 4 write, with the descriptor's own tag
    if new_entry | move_new & park_new then
      decided[x.work.index].valid := true;
      decided[x.work.index].last := choice;
      decided[x.work.index].tag := x.work.tag;
    end;
    if dispatch_new | park_new then
      pop_pending();
      issued := issued - 1;
    end;

    -- update the in-flight bank, increment first
    if d0.increment then
      inflight[d0.increment_index] := inflight[d0.increment_index] + 1;
    elsif completion_count > 0 then
      assert inflight[completions[0].index] > 0 "completion of an index with nothing in flight";
      inflight[completions[0].index] := inflight[completions[0].index] - 1;
      for n: 0..COMPLETION_ENTRIES - 2 do
        if n + 1 < completion_count then
          completions[n] := completions[n + 1];
        end;
      end;
      completion_count := completion_count - 1;
      undefine completions[completion_count];
    end;

    -- advance L1 to F: the lookup at L1, the snoop of D0's write-back into L1 to S3 with the
    -- compare of its tag, and the kill of a replay
    if replay then
      for p: stage_t do
        clear_stage(p);
      end;
    else
      if fail then
        clear_stage(F);
      else
        stage[F] := stage[F0];
      end;
      stage[F0] := stage[S3];
      stage[S3] := stage[S2];
      stage[S2] := stage[S1];
      stage[S1] := stage[L2];
      stage[L2] := stage[L1];
      if stage[L1].busy & !stage[L1].work.filler then
        stage[L2].entry := carried(lookup(stage[L1].work.index), stage[L1].work.tag);
      end;
      if d0.write then
        for p: stage_t do
          if p = S1 | p = S2 | p = S3 | p = F0 then
            if stage[p].busy & !stage[p].work.filler & stage[p].work.index = d0.write_index then
              stage[p].entry := carried(d0.row, stage[p].work.tag);
            end;
          end;
        end;
      end;
      clear_stage(L1);
      if issue then
        stage[L1].busy := true;
        stage[L1].work := candidate;
        undefine stage[L1].entry;
      end;
    end;

    -- move the issue pointer; a replay goes back to the oldest pending descriptor
    if pop_lane then
      pending[pending_count] := candidate;
      pending_count := pending_count + 1;
      if !candidate.filler then
        injected[candidate.index] := injected[candidate.index] + 1;
        waiting := false;
        undefine waiting_index;
        undefine waiting_tag;
      end;
    end;
    if replay then
      issued := 0;
    elsif issue then
      issued := issued + 1;
    end;
    replay := fail;

    -- drain the write buffer in a cycle without a read of the bank, unless the write-back of this
    -- cycle lands on the oldest entry; then insert the write-back, on top of a queued write of its
    -- row if there is one
    coalesce := false;
    if d0.write & buffer_count > 0 then
      coalesce := buffer[0].index = d0.write_index;
    end;
    drain := !read & buffer_count > 0 & !coalesce;
    if drain then
      table[buffer[0].index] := buffer[0].row;
      for n: 0..BUFFER_ENTRIES - 2 do
        if n + 1 < buffer_count then
          buffer[n] := buffer[n + 1];
        end;
      end;
      buffer_count := buffer_count - 1;
      undefine buffer[buffer_count];
    end;
    if d0.write then
      coalesce := false;
      for n: 0..BUFFER_ENTRIES - 1 do
        if n < buffer_count then
          if buffer[n].index = d0.write_index then
            buffer[n].row := d0.row;
            coalesce := true;
          end;
        end;
      end;
      if !coalesce then
        assert buffer_count < BUFFER_ENTRIES "write buffer overflow";
        buffer[buffer_count].index := d0.write_index;
        buffer[buffer_count].row := d0.row;
        buffer_count := buffer_count + 1;
      end;
    end;
    d0 := next_d0;

    -- judge the room for the next cycle from this cycle's count
    if read then
      room := total < BUFFER_ENTRIES - 1;
    else
      room := total < BUFFER_ENTRIES;
    end;

    -- the release registers of parking.sv and final_select.sv
    -- count the cycles of an offered release that has not yet taken F
    if fire | !(release_valid | release_seen | release_ready) then
      release_wait := 0;
    elsif release_wait < RELEASE_BOUND then
      release_wait := release_wait + 1;
    end;
    release_ready := release_seen & !fire;
    release_seen := release_valid & !fire & !release_done;
    release_valid := head_ready & !release_done;
    if release_done then
      head_ready := false;
      reload := 1;
    else
      if reload > 0 then
        reload := reload - 1;
      end;
      if eligible then
        head_ready := true;
      end;
    end;
    release_done := fire;
  end;
end;

-- ownership
invariant "one core per index"
  forall i: index_t do
    cores_holding(i) <= 1
  end;

-- data
invariant "no descriptor lost or duplicated"
  forall i: index_t do
    injected[i] = dispatched[i] + in_block(i)
  end;

invariant "in-flight count matches the cores"
  forall i: index_t do
    count_seen(i) = on_cores(i) + queued_completions(i)
  end;

invariant "newest entry holds the last writer's core and tag"
  forall i: index_t do
    stored_is_decided(i)
  end;

invariant "slot counts match the parking queue"
  forall s: slot_t do
    slot[s].parked = parked_under(s) & (slot[s].parked > 0 -> slot[s].busy) & (slot[s].busy -> slot[s].parked > 0)
  end;

invariant "stages hold the issued pending descriptors"
  issued <= pending_count;

-- order
invariant "parked in ingress order"
  forall m: 0..PARK_ENTRIES - 1 do
    forall n: 0..PARK_ENTRIES - 1 do
      (m < n & n < parking_count) -> (parking[m].index != parking[n].index | parking[m].sequence < parking[n].sequence)
    end
  end;

-- release progress: an offered release takes F within a bound, whatever the lane queue offers
invariant "release waits a bounded time"
  release_wait < RELEASE_BOUND;

-- deadlock
liveness "every descriptor leaves"
  !waiting & parking_count = 0 & forall n: 0..PENDING - 1 do n < pending_count -> pending[n].filler end;
