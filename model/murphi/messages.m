-- Dromore-LBS migration messages
--
-- Index 0 carries two keys that alias (tags 0 and 1), and index 1 one key (tag 2).

const
  INDEXES: 2;
  CORES: 2;
  SLOTS: 1;
  PARK_ENTRIES: 2;
  QUEUE_ENTRIES: 2;
  DESCRIPTORS: 3;
  OTHER_DESCRIPTORS: 2;
  QUEUE_SIZE: 2;

type
  index_t: 0..INDEXES - 1;
  -- tags 0 and 1 belong to index 0, tag 2 to index 1
  tag_t: 0..2;
  core_t: 0..CORES - 1;
  slot_t: 0..SLOTS - 1;
  sequence_t: 0..DESCRIPTORS - 1;
  total_t: 0..DESCRIPTORS;
  owner_t: 0..INDEXES;
  lane_t: 0..1;
  credit_t: 0..QUEUE_SIZE;
  input_t: 0..QUEUE_ENTRIES;
  park_t: 0..PARK_ENTRIES;
  depth_t: 0..QUEUE_SIZE;

  descriptor_t: record
    index: index_t;
    tag: tag_t;
    sequence: sequence_t;
  end;

  parked_t: record
    index: index_t;
    sequence: sequence_t;
    slot: slot_t;
  end;

  work_t: record
    owner: owner_t;
    sequence: sequence_t;
  end;

  entry_t: record
    valid: boolean;
    last: core_t;
    tag: tag_t;
  end;

  migration_t: record
    busy: boolean;
    index: index_t;
    target: core_t;
    parked: park_t;
    sent: boolean;
  end;

var
  injected: array [index_t] of total_t;
  dispatched: array [index_t] of total_t;
  input: array [0..QUEUE_ENTRIES - 1] of descriptor_t;
  input_count: input_t;
  entry: array [index_t] of entry_t;
  -- the tag of the descriptor that last placed the index or started its migration
  writer: array [index_t] of tag_t;
  inflight: array [index_t] of total_t;
  slot: array [slot_t] of migration_t;
  parking: array [0..PARK_ENTRIES - 1] of parked_t;
  parking_count: park_t;
  credits: array [core_t] of credit_t;
  enabled: array [core_t] of boolean;
  disabled_once: boolean;
  core_queue: array [core_t] of array [0..QUEUE_SIZE - 1] of work_t;
  core_count: array [core_t] of depth_t;
  completions: array [core_t] of array [index_t] of total_t;
  credit_returns: array [core_t] of credit_t;
  other_pending: boolean;
  turn: lane_t;

-- functions
function descriptors(f: index_t): total_t;
begin
  if f = 0 then
    return DESCRIPTORS;
  end;
  return OTHER_DESCRIPTORS;
end;

function need(lane: lane_t): credit_t;
begin
  if turn = lane then
    return 1;
  end;
  return 2;
end;

function eligible(c: core_t; lane: lane_t): boolean;
begin
  return enabled[c] & credits[c] >= need(lane);
end;

function any_eligible(lane: lane_t): boolean;
begin
  return exists c: core_t do eligible(c, lane) end;
end;

function other_eligible(l: core_t; lane: lane_t): boolean;
begin
  return exists c: core_t do c != l & eligible(c, lane) end;
end;

function slot_of(f: index_t): owner_t;
begin
  for s: slot_t do
    if slot[s].busy & slot[s].index = f then
      return s;
    end;
  end;
  return SLOTS;
end;

function free_slot(): owner_t;
begin
  for s: slot_t do
    if !slot[s].busy then
      return s;
    end;
  end;
  return SLOTS;
end;

function outstanding(f: index_t; c: core_t): total_t;
var
  count: total_t;
begin
  count := completions[c][f];
  for i: 0..QUEUE_SIZE - 1 do
    if i < core_count[c] then
      if core_queue[c][i].owner = f then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function on_cores(f: index_t): total_t;
var
  count: total_t;
begin
  count := 0;
  for c: core_t do
    count := count + outstanding(f, c);
  end;
  return count;
end;

function waiting(f: index_t): total_t;
var
  count: total_t;
begin
  count := 0;
  for i: 0..QUEUE_ENTRIES - 1 do
    if i < input_count then
      if input[i].index = f then
        count := count + 1;
      end;
    end;
  end;
  for i: 0..PARK_ENTRIES - 1 do
    if i < parking_count then
      if parking[i].index = f then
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

function releasable(): boolean;
begin
  if parking_count = 0 then
    return false;
  end;
  return inflight[parking[0].index] = 0 | slot[parking[0].slot].sent;
end;

-- send one descriptor to a core
procedure send(owner: owner_t; sequence: sequence_t; c: core_t);
begin
  assert core_count[c] < QUEUE_SIZE "dispatch into a full core queue";
  assert credits[c] >= 1 "core overdrawn";
  credits[c] := credits[c] - 1;
  core_queue[c][core_count[c]].owner := owner;
  core_queue[c][core_count[c]].sequence := sequence;
  core_count[c] := core_count[c] + 1;
  if owner < INDEXES then
    assert sequence = dispatched[owner] "index dispatched out of order";
    assert forall d: core_t do d = c | outstanding(owner, d) = 0 end "index moved with work still in flight";
    dispatched[owner] := dispatched[owner] + 1;
    inflight[owner] := inflight[owner] + 1;
  end;
end;

procedure pop_input();
begin
  for i: 0..QUEUE_ENTRIES - 2 do
    if i + 1 < input_count then
      input[i] := input[i + 1];
    end;
  end;
  input_count := input_count - 1;
  undefine input[input_count];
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

procedure park(d: descriptor_t; s: slot_t);
begin
  parking[parking_count].index := d.index;
  parking[parking_count].sequence := d.sequence;
  parking[parking_count].slot := s;
  parking_count := parking_count + 1;
  slot[s].parked := slot[s].parked + 1;
end;

startstate
begin
  for f: index_t do
    injected[f] := 0;
    dispatched[f] := 0;
    undefine entry[f];
    entry[f].valid := false;
    undefine writer[f];
    inflight[f] := 0;
  end;
  undefine input;
  input_count := 0;
  for s: slot_t do
    slot[s].busy := false;
    undefine slot[s].index;
    undefine slot[s].target;
    slot[s].parked := 0;
    slot[s].sent := false;
  end;
  undefine parking;
  parking_count := 0;
  for c: core_t do
    credits[c] := QUEUE_SIZE;
    enabled[c] := true;
    undefine core_queue[c];
    core_count[c] := 0;
    for f: index_t do
      completions[c][f] := 0;
    end;
    credit_returns[c] := 0;
  end;
  disabled_once := false;
  other_pending := false;
  turn := 0;
end;

-- Ingress of a flow index. The first descriptor of index 0 takes tag 0, because the two tags of
-- the index are interchangeable.
ruleset f: index_t; t: tag_t do
  rule "ingress"
    injected[f] < descriptors(f) & input_count < QUEUE_ENTRIES
    & (f = 0 -> (t = 0 | (t = 1 & injected[f] > 0)))
    & (f = 1 -> t = 2)
  ==>
  begin
    input[input_count].index := f;
    input[input_count].tag := t;
    input[input_count].sequence := injected[f];
    input_count := input_count + 1;
    injected[f] := injected[f] + 1;
  end;
end;

-- work of the other lane
rule "other lane work"
  !other_pending
==>
begin
  other_pending := true;
end;

-- one core finishes its oldest descriptor
ruleset c: core_t do
  rule "core completes"
    core_count[c] > 0
  ==>
  var
    owner: owner_t;
  begin
    owner := core_queue[c][0].owner;
    for i: 0..QUEUE_SIZE - 2 do
      if i + 1 < core_count[c] then
        core_queue[c][i] := core_queue[c][i + 1];
      end;
    end;
    core_count[c] := core_count[c] - 1;
    undefine core_queue[c][core_count[c]];
    if owner < INDEXES then
      completions[c][owner] := completions[c][owner] + 1;
    end;
    credit_returns[c] := credit_returns[c] + 1;
  end;
end;

-- completion word reaches the block
ruleset c: core_t; f: index_t do
  rule "completion arrives"
    completions[c][f] > 0
  ==>
  begin
    assert inflight[f] > 0 "completion of an index with nothing in flight";
    completions[c][f] := completions[c][f] - 1;
    inflight[f] := inflight[f] - 1;
  end;
end;

-- credit return reaches the block
ruleset c: core_t do
  rule "credit return arrives"
    credit_returns[c] > 0
  ==>
  begin
    assert credits[c] < QUEUE_SIZE "credit return beyond the queue size";
    credit_returns[c] := credit_returns[c] - 1;
    credits[c] := credits[c] + 1;
  end;
end;

-- configuration write disables one core for good
ruleset c: core_t do
  rule "disable core"
    !disabled_once & enabled[c]
  ==>
  begin
    enabled[c] := false;
    disabled_once := true;
  end;
end;

-- One decision cycle of both lanes, taken from the state at the start of the cycle.
-- choice is the core that the scores favour, stay says whether the last core holds against its limit,
-- and other is the core that the other lane picks (CORES for none). The scores are free, so an owner
-- and an alias may each stay or move.
ruleset choice: core_t; stay: boolean; other: 0..CORES do
  rule "decision cycle"
    (other = CORES -> !(other_pending & any_eligible(1)))
    & (other < CORES -> other_pending & eligible(other, 1))
  ==>
  var
    release_ready: boolean;
    release_blocked: boolean;
    head: parked_t;
    target: core_t;
    d: descriptor_t;
    s: owner_t;
    l: core_t;
    action: 0..4;
    choice_used: boolean;
    stay_used: boolean;
    lane_sent: boolean;
    stuck: array [lane_t] of boolean;
  begin
    -- plan the release
    release_ready := false;
    release_blocked := false;
    if releasable() then
      head := parking[0];
      target := slot[head.slot].target;
      assert slot[head.slot].busy & slot[head.slot].index = head.index "parked descriptor without its slot";
      if credits[target] >= need(0) then
        release_ready := true;
      else
        release_blocked := true;
      end;
    end;

    -- plan new work: 0 none, 1 dispatch, 2 park, 3 start migration, 4 wait
    action := 0;
    choice_used := false;
    stay_used := false;
    if input_count > 0 then
      d := input[0];
      s := slot_of(d.index);
      if s < SLOTS then
        if parking_count < PARK_ENTRIES then
          action := 2;
        else
          action := 4;
        end;
      elsif !entry[d.index].valid then
        if !any_eligible(0) | release_ready | release_blocked then
          action := 4;
        else
          choice_used := true;
          if !eligible(choice, 0) then
            return;
          end;
          action := 1;
          l := choice;
        end;
      else
        l := entry[d.index].last;
        stay_used := eligible(l, 0) & other_eligible(l, 0);
        if eligible(l, 0) & (stay | !other_eligible(l, 0)) then
          if release_ready | release_blocked then
            action := 4;
          else
            action := 1;
          end;
        elsif free_slot() < SLOTS & parking_count < PARK_ENTRIES & other_eligible(l, 0) then
          choice_used := true;
          if choice = l | !eligible(choice, 0) then
            return;
          end;
          action := 3;
        else
          action := 4;
        end;
      end;
    end;

    -- skip choices that make no difference
    if (!choice_used & choice != 0) | (!stay_used & stay) then
      return;
    end;

    -- lane 0
    lane_sent := false;
    if release_ready then
      pop_parking();
      send(head.index, head.sequence, target);
      slot[head.slot].sent := true;
      slot[head.slot].parked := slot[head.slot].parked - 1;
      lane_sent := true;
    end;
    if action = 1 then
      send(d.index, d.sequence, l);
      if !entry[d.index].valid then
        entry[d.index].valid := true;
        entry[d.index].last := l;
        entry[d.index].tag := d.tag;
        writer[d.index] := d.tag;
      end;
      pop_input();
      lane_sent := true;
    elsif action = 2 then
      park(d, s);
      pop_input();
    elsif action = 3 then
      s := free_slot();
      slot[s].busy := true;
      slot[s].index := d.index;
      slot[s].target := choice;
      slot[s].parked := 0;
      slot[s].sent := false;
      park(d, s);
      entry[d.index].last := choice;
      entry[d.index].tag := d.tag;
      writer[d.index] := d.tag;
      pop_input();
    end;

    -- free a drained slot, which writes no entry
    for t: slot_t do
      if slot[t].busy & slot[t].parked = 0 & slot[t].sent then
        slot[t].busy := false;
        undefine slot[t].index;
        undefine slot[t].target;
        slot[t].sent := false;
      end;
    end;
    -- keep the turn only for a wait on credits
    stuck[0] := !lane_sent & (release_blocked | (action = 4 & exists c: core_t do enabled[c] & credits[c] < need(0) end));

    -- other lane
    if other < CORES then
      send(INDEXES, 0, other);
      other_pending := false;
    end;
    stuck[1] := other_pending & exists c: core_t do enabled[c] & credits[c] < need(1) end;

    -- pass the credit turn
    if !stuck[turn] then
      turn := 1 - turn;
    end;
  end;
end;

-- ownership
invariant "one core per index"
  forall f: index_t do
    forall c: core_t do
      forall e: core_t do
        c = e | outstanding(f, c) = 0 | outstanding(f, e) = 0
      end
    end
  end;

-- data
invariant "no descriptor lost or duplicated"
  forall f: index_t do
    inflight[f] = on_cores(f) & injected[f] = dispatched[f] + waiting(f)
  end;

invariant "slot counts match the parking queue"
  forall s: slot_t do
    slot[s].parked = parked_under(s) & (slot[s].parked > 0 -> slot[s].busy)
  end;

invariant "credits match the work on each core"
  forall c: core_t do
    credits[c] + core_count[c] + credit_returns[c] = QUEUE_SIZE
  end;

invariant "entry holds the last writer's tag and the index's core"
  forall f: index_t do
    entry[f].valid -> (entry[f].tag = writer[f]
      & (slot_of(f) < SLOTS -> entry[f].last = slot[slot_of(f)].target)
      & (slot_of(f) = SLOTS -> forall c: core_t do outstanding(f, c) = 0 | c = entry[f].last end))
  end;

-- order
invariant "parked in ingress order"
  forall i: 0..PARK_ENTRIES - 1 do
    forall j: 0..PARK_ENTRIES - 1 do
      (i < j & j < parking_count) -> (parking[i].index != parking[j].index | parking[i].sequence < parking[j].sequence)
    end
  end;

-- deadlock
liveness "every descriptor leaves"
  input_count = 0 & parking_count = 0;
