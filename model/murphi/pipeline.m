-- Dromore-LBS lane pipeline, as the RTL runs it
--
-- One lane cycle by cycle: the issue at L0 from the lane queue or the pending queue, the stages L1
-- to F0 of flow_table.sv, stage F and D0 of final_select.sv, the release path of parking.sv and
-- final_select.sv, the write buffer of one flow-table bank and the in-flight counts.
--
-- Two tracked flow indexes share bank 0. Filler descriptors stand for every other flow of the lane:
-- each has an index of its own in bank 1, so it is never spaced, snooped or forwarded, and it
-- always dispatches at F. The lane queue may offer a filler in any cycle in which it has no tracked
-- descriptor, so a stream that offers a new descriptor every cycle is one of the behaviours.

const
  FLOWS: 2;
  CORES: 2;
  SLOTS: 1;
  PARK_ENTRIES: 2;
  DESCRIPTORS: 3;
  BUFFER_ENTRIES: 3;
  COMPLETION_ENTRIES: 2;
  PENDING: 8;
  -- cycles from the parking offer (release_valid) to the release at F, filler stream or not
  RELEASE_BOUND: 10;

type
  flow_t: scalarset(FLOWS);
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

  entry_t: record
    valid: boolean;
    last: core_t;
  end;

  work_t: record
    filler: boolean;
    flow: flow_t;
    sequence: sequence_t;
  end;

  descriptor_t: record
    busy: boolean;
    work: work_t;
    entry: entry_t;
  end;

  -- the registered D0 controls of final_select.sv
  d0_t: record
    write: boolean;
    write_flow: flow_t;
    entry: entry_t;
    increment: boolean;
    increment_flow: flow_t;
  end;

  write_t: record
    flow: flow_t;
    entry: entry_t;
  end;

  migration_t: record
    busy: boolean;
    flow: flow_t;
    target: core_t;
    parked: park_t;
    sent: boolean;
  end;

  parked_t: record
    flow: flow_t;
    sequence: sequence_t;
    slot: slot_t;
  end;

  completion_word_t: record
    core: core_t;
    flow: flow_t;
  end;

var
  injected: array [flow_t] of total_t;
  dispatched: array [flow_t] of total_t;
  -- head of the lane queue, a tracked descriptor
  waiting: boolean;
  waiting_flow: flow_t;
  -- issued descriptors not yet retired at F, oldest first, and how many of them are in the stages
  pending: array [0..PENDING - 1] of work_t;
  pending_count: pending_t;
  issued: pending_t;
  stage: array [stage_t] of descriptor_t;
  replay: boolean;
  room: boolean;
  d0: d0_t;
  table: array [flow_t] of entry_t;
  buffer: array [0..BUFFER_ENTRIES - 1] of write_t;
  buffer_count: buffer_t;
  inflight: array [flow_t] of total_t;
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
  on_core: array [core_t] of array [flow_t] of total_t;
  decided: array [flow_t] of entry_t;

-- functions
function slot_of(f: flow_t): slot_search_t;
begin
  for s: slot_t do
    if slot[s].busy & slot[s].flow = f then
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

function cores_holding(f: flow_t): total_t;
var
  count: total_t;
begin
  count := 0;
  for c: core_t do
    if on_core[c][f] > 0 then
      count := count + 1;
    end;
  end;
  return count;
end;

function on_cores(f: flow_t): total_t;
var
  count: total_t;
begin
  count := 0;
  for c: core_t do
    count := count + on_core[c][f];
  end;
  return count;
end;

function queued_completions(f: flow_t): total_t;
var
  count: total_t;
begin
  count := 0;
  for i: 0..COMPLETION_ENTRIES - 1 do
    if i < completion_count then
      if completions[i].flow = f then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function tracked(w: work_t; f: flow_t): boolean;
begin
  return !w.filler & w.flow = f;
end;

function in_block(f: flow_t): total_t;
var
  count: total_t;
begin
  count := 0;
  for i: 0..PENDING - 1 do
    if i < pending_count then
      if tracked(pending[i], f) then
        count := count + 1;
      end;
    end;
  end;
  for i: 0..PARK_ENTRIES - 1 do
    if i < parking_count then
      if parking[i].flow = f then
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
  for i: 0..PARK_ENTRIES - 1 do
    if i < parking_count then
      if parking[i].slot = s then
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
function count_seen(f: flow_t): total_t;
begin
  if d0.increment & d0.increment_flow = f then
    return inflight[f] + 1;
  end;
  return inflight[f];
end;

-- The L1 lookup: the write-back of this cycle (snoop), else a queued write of the row, else the table.
function lookup(f: flow_t): entry_t;
var
  value: entry_t;
begin
  if d0.write & d0.write_flow = f then
    return d0.entry;
  end;
  value := table[f];
  for i: 0..BUFFER_ENTRIES - 1 do
    if i < buffer_count then
      if buffer[i].flow = f then
        value := buffer[i].entry;
      end;
    end;
  end;
  return value;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  return a.valid = b.valid & (!a.valid | a.last = b.last);
end;

function matches(p: stage_t; w: work_t): boolean;
begin
  return stage[p].busy & !stage[p].work.filler & !w.filler & stage[p].work.flow = w.flow;
end;

-- send one descriptor to a core
procedure send(f: flow_t; sequence: sequence_t; c: core_t);
begin
  assert sequence = dispatched[f] "flow dispatched out of order";
  assert forall d: core_t do d = c | on_core[d][f] = 0 end "flow moved with work still on another core";
  dispatched[f] := dispatched[f] + 1;
  on_core[c][f] := on_core[c][f] + 1;
end;

procedure park(f: flow_t; sequence: sequence_t; s: slot_t);
begin
  parking[parking_count].flow := f;
  parking[parking_count].sequence := sequence;
  parking[parking_count].slot := s;
  parking_count := parking_count + 1;
  slot[s].parked := slot[s].parked + 1;
end;

procedure pop_parking();
begin
  for i: 0..PARK_ENTRIES - 2 do
    if i + 1 < parking_count then
      parking[i] := parking[i + 1];
    end;
  end;
  parking_count := parking_count - 1;
  undefine parking[parking_count];
end;

procedure pop_pending();
begin
  for i: 0..PENDING - 2 do
    if i + 1 < pending_count then
      pending[i] := pending[i + 1];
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
  for f: flow_t do
    injected[f] := 0;
    dispatched[f] := 0;
    table[f].valid := false;
    undefine table[f].last;
    decided[f].valid := false;
    undefine decided[f].last;
    inflight[f] := 0;
    for c: core_t do
      on_core[c][f] := 0;
    end;
  end;
  waiting := false;
  undefine waiting_flow;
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
    undefine slot[s].flow;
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

-- a tracked descriptor reaches the head of the lane queue
ruleset f: flow_t do
  rule "ingress"
    !waiting & injected[f] < DESCRIPTORS
  ==>
  begin
    waiting := true;
    waiting_flow := f;
  end;
end;

-- a core finishes a descriptor and its completion word joins the queue
ruleset c: core_t; f: flow_t do
  rule "core completes"
    on_core[c][f] > 0 & completion_count < COMPLETION_ENTRIES
  ==>
  begin
    on_core[c][f] := on_core[c][f] - 1;
    completions[completion_count].core := c;
    completions[completion_count].flow := f;
    completion_count := completion_count + 1;
  end;
end;

-- One clock cycle of the lane. choice is the core that the scores favour, stay says whether the
-- last core is within the hysteresis, and fill whether the lane queue offers a filler when it has
-- no tracked descriptor.
ruleset choice: core_t; stay: boolean; fill: boolean do
  rule "clock"
    true
  ==>
  var
    x: descriptor_t;
    head: parked_t;
    s: slot_search_t;
    result: entry_t;
    decide: entry_t;
    changed: boolean;
    dispatch_new: boolean;
    park_new: boolean;
    move_new: boolean;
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
    fail := false;
    changed := false;
    s := SLOTS;
    if stage[F].busy then
      x := stage[F];
      assert pending_count > 0 & issued > 0 "descriptor at F not pending";
      assert pending[0].filler = x.work.filler & (x.work.filler | (pending[0].flow = x.work.flow & pending[0].sequence = x.work.sequence)) "F is not the oldest pending descriptor";
      if x.work.filler then
        dispatch_new := true;
      else
        assert same_entry(x.entry, decided[x.work.flow]) "decision on a stale entry";
        s := slot_of(x.work.flow);
        if s < SLOTS then
          -- any_match: the descriptor parks under its flow's slot
          park_new := parking_count < PARK_ENTRIES;
          decide.valid := true;
          decide.last := slot[s].target;
        elsif !x.entry.valid then
          dispatch_new := true;
          decide.valid := true;
          decide.last := choice;
        else
          stay_used := true;
          if stay then
            dispatch_new := true;
            decide := x.entry;
          else
            if choice = x.entry.last then
              return;
            end;
            move_new := free_slot() < SLOTS;
            park_new := move_new & parking_count < PARK_ENTRIES;
            decide.valid := true;
            decide.last := choice;
          end;
        end;
        changed := !x.entry.valid | x.entry.last != decide.last;
      end;
      fail := !dispatch_new & !park_new;
    end;

    -- the release takes F only in a cycle without a descriptor there (credits are left out)
    fire := release_ready & !stage[F].busy;

    -- parking loads and checks its head, at the earliest three cycles after the last release; a
    -- parked flow's count can only fall, so the check may come early
    eligible := false;
    if parking_count > 0 & !head_ready & reload = 0 & !release_done then
      head := parking[0];
      eligible := count_seen(head.flow) = 0 | slot[head.slot].sent;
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
          candidate.flow := waiting_flow;
          candidate.sequence := injected[waiting_flow];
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

    -- issue at L0 (flow_table.sv): room in the bank, two stages behind the flow's last descriptor,
    -- and no issue into a full pipeline while parking offers a release
    spaced := true;
    if candidate_valid then
      spaced := !matches(L1, candidate) & !matches(L2, candidate);
    end;
    make_room := release_valid & forall p: stage_t do stage[p].busy end;
    issue := candidate_valid & (candidate.filler | room) & spaced & !make_room;
    pop_lane := issue & !replaying;
    read := issue & !candidate.filler;
    total := bank_total();

    -- apply the release
    undefine next_d0;
    next_d0.write := false;
    next_d0.increment := false;
    if fire then
      head := parking[0];
      assert slot[head.slot].busy & slot[head.slot].flow = head.flow "parked descriptor without its slot";
      pop_parking();
      send(head.flow, head.sequence, slot[head.slot].target);
      slot[head.slot].sent := true;
      slot[head.slot].parked := slot[head.slot].parked - 1;
      next_d0.increment := true;
      next_d0.increment_flow := head.flow;
      if slot[head.slot].parked = 0 then
        slot[head.slot].busy := false;
        undefine slot[head.slot].flow;
        undefine slot[head.slot].target;
        slot[head.slot].sent := false;
      end;
    end;

    -- apply the decision
    if dispatch_new then
      if !x.work.filler then
        send(x.work.flow, x.work.sequence, decide.last);
        next_d0.increment := true;
        next_d0.increment_flow := x.work.flow;
        decided[x.work.flow] := decide;
      end;
    elsif park_new then
      if move_new then
        s := free_slot();
        slot[s].busy := true;
        slot[s].flow := x.work.flow;
        slot[s].target := choice;
        slot[s].parked := 0;
        slot[s].sent := false;
      end;
      park(x.work.flow, x.work.sequence, s);
      decided[x.work.flow] := decide;
    end;
    if (dispatch_new | park_new) & !x.work.filler & changed then
      next_d0.write := true;
      next_d0.write_flow := x.work.flow;
      next_d0.entry := decide;
    end;
    if dispatch_new | park_new then
      pop_pending();
      issued := issued - 1;
    end;

    -- update the in-flight bank, increment first
    if d0.increment then
      inflight[d0.increment_flow] := inflight[d0.increment_flow] + 1;
    elsif completion_count > 0 then
      assert inflight[completions[0].flow] > 0 "completion of a flow with nothing in flight";
      inflight[completions[0].flow] := inflight[completions[0].flow] - 1;
      for i: 0..COMPLETION_ENTRIES - 2 do
        if i + 1 < completion_count then
          completions[i] := completions[i + 1];
        end;
      end;
      completion_count := completion_count - 1;
      undefine completions[completion_count];
    end;

    -- advance L1 to F: the lookup at L1, the snoop of D0's write-back into L1 to S3, and the kill
    -- of a replay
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
        stage[L2].entry := lookup(stage[L1].work.flow);
      end;
      if d0.write then
        for p: stage_t do
          if p != L2 & p != F0 & p != F & p != L1 then
            if stage[p].busy & !stage[p].work.filler & stage[p].work.flow = d0.write_flow then
              stage[p].entry := d0.entry;
            end;
          end;
        end;
        -- S3 moved to F0 above, and its snoop is taken on the way
        if stage[F0].busy & !stage[F0].work.filler & stage[F0].work.flow = d0.write_flow then
          stage[F0].entry := d0.entry;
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
        injected[candidate.flow] := injected[candidate.flow] + 1;
        waiting := false;
        undefine waiting_flow;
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
      coalesce := buffer[0].flow = d0.write_flow;
    end;
    drain := !read & buffer_count > 0 & !coalesce;
    if drain then
      table[buffer[0].flow] := buffer[0].entry;
      for i: 0..BUFFER_ENTRIES - 2 do
        if i + 1 < buffer_count then
          buffer[i] := buffer[i + 1];
        end;
      end;
      buffer_count := buffer_count - 1;
      undefine buffer[buffer_count];
    end;
    if d0.write then
      coalesce := false;
      for i: 0..BUFFER_ENTRIES - 1 do
        if i < buffer_count then
          if buffer[i].flow = d0.write_flow then
            buffer[i].entry := d0.entry;
            coalesce := true;
          end;
        end;
      end;
      if !coalesce then
        assert buffer_count < BUFFER_ENTRIES "write buffer overflow";
        buffer[buffer_count].flow := d0.write_flow;
        buffer[buffer_count].entry := d0.entry;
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
invariant "one core per flow"
  forall f: flow_t do
    cores_holding(f) <= 1
  end;

-- data
invariant "no descriptor lost or duplicated"
  forall f: flow_t do
    injected[f] = dispatched[f] + in_block(f)
  end;

invariant "in-flight count matches the cores"
  forall f: flow_t do
    count_seen(f) = on_cores(f) + queued_completions(f)
  end;

invariant "slot counts match the parking queue"
  forall s: slot_t do
    slot[s].parked = parked_under(s) & (slot[s].parked > 0 -> slot[s].busy) & (slot[s].busy -> slot[s].parked > 0)
  end;

invariant "stages hold the issued pending descriptors"
  issued <= pending_count;

-- order
invariant "parked in ingress order"
  forall i: 0..PARK_ENTRIES - 1 do
    forall j: 0..PARK_ENTRIES - 1 do
      (i < j & j < parking_count) -> (parking[i].flow != parking[j].flow | parking[i].sequence < parking[j].sequence)
    end
  end;

-- release progress: an offered release takes F within a bound, whatever the lane queue offers
invariant "release waits a bounded time"
  release_wait < RELEASE_BOUND;

-- deadlock
liveness "every descriptor leaves"
  !waiting & parking_count = 0 & forall i: 0..PENDING - 1 do i < pending_count -> pending[i].filler end;
