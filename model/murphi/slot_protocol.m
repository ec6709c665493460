-- Slot protocol of the ring with two stops and two slots. The status chain
-- and the return ring move on a clock edge, everything else at any time.
-- Left out: CTRL.RUN (always set), descriptors without the open bit, counts
-- above one, slots at or above ACC_DEPTH, the separate operand stream (a flit
-- leaves with its descriptor), the sinks, the registers, flit data and all
-- but one core reset. The descriptor queue is its head alone, a stop holds
-- one flit a direction and hands it straight to its group (no eject buffers,
-- arbiter or output register), and a partial is added in one step.

const
  STOPS: 2;
  SLOTS: 2;
  QUEUE_DEPTH: 1;
  RETURN_HOP: 5;

  -- Rule switches, true as specified. Each one turned off must fail the
  -- check named beside it.
  CHECK_MASK: true;               -- deadlock
  CHECK_PARITY: true;             -- a partial lands only in its own round
  CHECK_COUNT: true;              -- deadlock
  RESET_GROUPS: true;             -- a partial lands only in its own round
  LARGE_PAIR_BUFFER: true;        -- deadlock
  LAST_AFTER_ALL_OPERANDS: true;  -- a new parity starts the slot's current round

  -- Two slots of one flit each can leave two halves of one direction
  -- unpaired at stop 0, and the partner then needs a third place.
  PAIR_BUFFER: 3;
  SMALL_PAIR_BUFFER: 2;

type
  stop_t: 0..STOPS-1;
  slot_t: 0..SLOTS-1;
  age_t: 0..2;
  stage_t: 0..STOPS*RETURN_HOP-1;
  direction_t: enum { CW, CCW };
  slot_state_t: enum { FREE, OPEN, RESERVED };
  phase_t: enum { IDLE, ACTIVE, READY, DONE };

  -- descriptor shapes: every stop on one ring, every stop on both, stop 1
  -- left out, and a count of zero
  shape_t: enum { ALL_CW, ALL_BOTH, LEAVE_OUT, COUNT_ZERO };

  descriptor_t: record
    slot: slot_t;
    shape: shape_t;
  end;

  -- age is a model-only label that the checks read: 0 for the slot's
  -- current round, 1 for the one before, 2 for any older round
  operand_t: record
    valid: boolean;
    slot: slot_t;
    parity: boolean;
    age: age_t;
    shape: shape_t;
    names: array[stop_t] of boolean;
  end;

  return_t: record
    valid: boolean;
    slot: slot_t;
    stops_added: 0..STOPS;
    partials: 0..2*STOPS;
  end;

  tile_t: record
    partials: array[slot_t] of 0..2;
    held: array[slot_t] of boolean;
    parity: array[slot_t] of boolean;
    status: array[slot_t] of boolean;
  end;

  group_round_t: record
    phase: phase_t;
    parity: boolean;
    age: age_t;
    halves: 0..2;
    needed: 1..2;
    sent: 0..2;
  end;

  group_t: record
    rounds: array[slot_t] of group_round_t;
    unpaired: 0..PAIR_BUFFER;
    unpaired_direction: direction_t;
  end;

var
  queue: array[0..QUEUE_DEPTH-1] of descriptor_t;
  queue_count: 0..QUEUE_DEPTH;
  head_open: boolean;

  slot_state: array[slot_t] of slot_state_t;
  launched: array[slot_t] of boolean;
  controller_parity: array[slot_t] of boolean;
  drain_place: array[slot_t] of return_t;
  drain_order: array[0..SLOTS-1] of slot_t;
  drain_count: 0..SLOTS;

  ring: array[direction_t] of array[stop_t] of operand_t;
  return_ring: array[stage_t] of return_t;
  tile: array[stop_t] of tile_t;
  group: array[stop_t] of group_t;

  resets_left: 0..1;

-- Shapes

function named(shape: shape_t; direction: direction_t; stop: stop_t): boolean;
begin
  switch shape
  case ALL_CW:
    return direction = CW;
  case LEAVE_OUT:
    return direction = CW & stop = 0;
  else
    return true;
  end;
end;

function halves_for(shape: shape_t; stop: stop_t): 0..2;
var count: 0..2;
begin
  count := 0;
  if named(shape, CW, stop) then count := count + 1; end;
  if named(shape, CCW, stop) then count := count + 1; end;
  return count;
end;

function dropped_at_head(shape: shape_t): boolean;
begin
  return (CHECK_COUNT & shape = COUNT_ZERO) | (CHECK_MASK & shape = LEAVE_OUT);
end;

function other(direction: direction_t): direction_t;
begin
  if direction = CW then return CCW; else return CW; end;
end;

function entry_stop(direction: direction_t): stop_t;
begin
  if direction = CW then return 0; else return STOPS-1; end;
end;

function is_last_stop(direction: direction_t; stop: stop_t): boolean;
begin
  if direction = CW then return stop = STOPS-1; else return stop = 0; end;
end;

function next_stop(direction: direction_t; stop: stop_t): stop_t;
begin
  if direction = CW then return stop + 1; else return stop - 1; end;
end;

function partials_sent(s: slot_t): 0..2*STOPS;
var count: 0..2*STOPS;
begin
  count := 0;
  for k: stop_t do
    count := count + group[k].rounds[s].sent;
  end;
  return count;
end;

function pair_buffer_size(): 0..PAIR_BUFFER;
begin
  if LARGE_PAIR_BUFFER then return PAIR_BUFFER; else return SMALL_PAIR_BUFFER; end;
end;

-- Empty places

procedure clear_operand(var flit: operand_t);
begin
  undefine flit;
  flit.valid := false;
end;

procedure clear_return(var flit: return_t);
begin
  undefine flit;
  flit.valid := false;
end;

procedure clear_group(var g: group_t);
begin
  for s: slot_t do
    undefine g.rounds[s];
    g.rounds[s].phase := IDLE;
  end;
  g.unpaired := 0;
  undefine g.unpaired_direction;
end;

procedure pop_descriptor();
var i: 0..QUEUE_DEPTH;
begin
  i := 0;
  while i + 1 < queue_count do
    queue[i] := queue[i+1];
    i := i + 1;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
  head_open := false;
end;

-- A new round of slot s makes every label of s one round older

procedure age_slot(s: slot_t);
begin
  for d: direction_t do
    for k: stop_t do
      if ring[d][k].valid & ring[d][k].slot = s & ring[d][k].age < 2 then
        ring[d][k].age := ring[d][k].age + 1;
      end;
    end;
  end;
  for k: stop_t do
    if group[k].rounds[s].phase != IDLE & group[k].rounds[s].age < 2 then
      group[k].rounds[s].age := group[k].rounds[s].age + 1;
    end;
  end;
end;

-- Core reset

procedure reset_core();
begin
  undefine queue;
  queue_count := 0;
  head_open := false;
  for s: slot_t do
    slot_state[s] := FREE;
    undefine launched[s];
    controller_parity[s] := false;
    clear_return(drain_place[s]);
  end;
  undefine drain_order;
  drain_count := 0;
  for d: direction_t do
    for k: stop_t do
      clear_operand(ring[d][k]);
    end;
  end;
  for k: stop_t do
    for s: slot_t do
      tile[k].partials[s] := 0;
      tile[k].held[s] := false;
      tile[k].parity[s] := false;
      tile[k].status[s] := false;
    end;
  end;
  for i: stage_t do
    clear_return(return_ring[i]);
  end;
end;

startstate "out of reset"
begin
  reset_core();
  for k: stop_t do
    clear_group(group[k]);
  end;
  resets_left := 1;
end;

rule "core reset"
  resets_left > 0
==>
begin
  reset_core();
  if RESET_GROUPS then
    for k: stop_t do
      clear_group(group[k]);
    end;
  end;
  resets_left := 0;
end;

-- Global buffer

ruleset s: slot_t; shape: shape_t do
  rule "global buffer pushes a descriptor"
    queue_count < QUEUE_DEPTH
  ==>
  begin
    queue[queue_count].slot := s;
    queue[queue_count].shape := shape;
    queue_count := queue_count + 1;
  end;
end;

-- Descriptor queue head

rule "controller drops the head descriptor"
  queue_count > 0 & !head_open & dropped_at_head(queue[0].shape)
==>
begin
  pop_descriptor();
end;

rule "controller opens the head descriptor's slot"
  queue_count > 0 & !head_open & !dropped_at_head(queue[0].shape)
  & slot_state[queue[0].slot] = FREE
==>
var s: slot_t;
begin
  s := queue[0].slot;
  assert "slot reopened only after its flit drained"
    !drain_place[s].valid
    & forall i: stage_t do !(return_ring[i].valid & return_ring[i].slot = s) end;
  for k: stop_t do
    assert "stops hold no partial of a free slot"
      tile[k].partials[s] = 0 & !tile[k].held[s];
    assert "stops agree with the controller on parity"
      tile[k].parity[s] = controller_parity[s];
  end;
  slot_state[s] := OPEN;
  age_slot(s);
  if queue[0].shape = COUNT_ZERO then
    pop_descriptor();
  else
    head_open := true;
  end;
end;

rule "controller sends the head flit"
  queue_count > 0 & head_open
  & (!exists k: stop_t do named(queue[0].shape, CW, k) end | !ring[CW][entry_stop(CW)].valid)
  & (!exists k: stop_t do named(queue[0].shape, CCW, k) end | !ring[CCW][entry_stop(CCW)].valid)
==>
var flit: operand_t;
begin
  for d: direction_t do
    if exists k: stop_t do named(queue[0].shape, d, k) end then
      flit.valid := true;
      flit.slot := queue[0].slot;
      flit.parity := controller_parity[queue[0].slot];
      flit.age := 0;
      flit.shape := queue[0].shape;
      for k: stop_t do
        flit.names[k] := named(queue[0].shape, d, k);
      end;
      ring[d][entry_stop(d)] := flit;
    end;
  end;
  pop_descriptor();
end;

-- Groups

function group_can_take(k: stop_t): boolean;
begin
  -- only group 0 pairs halves
  return k != 0 | group[k].unpaired < pair_buffer_size();
end;

procedure group_receives(k: stop_t; d: direction_t; flit: operand_t);
begin
  alias g: group[k].rounds[flit.slot] do
    if g.phase = IDLE | g.parity != flit.parity then
      assert "a new parity starts the slot's current round"
        slot_state[flit.slot] = OPEN & flit.age = 0;
      g.phase := ACTIVE;
      g.parity := flit.parity;
      g.age := flit.age;
      g.halves := 1;
      g.needed := halves_for(flit.shape, k);
      g.sent := 0;
    else
      assert "an operand of the same parity belongs to the group's round"
        flit.age = g.age;
      assert "a round sends each half once" g.halves < g.needed;
      g.halves := g.halves + 1;
    end;
    if g.phase = ACTIVE & g.halves = g.needed then
      g.phase := READY;
    end;
  end;

  if k = 0 & halves_for(flit.shape, k) = 2 then
    if group[k].unpaired > 0 & group[k].unpaired_direction != d then
      group[k].unpaired := group[k].unpaired - 1;
      if group[k].unpaired = 0 then
        undefine group[k].unpaired_direction;
      end;
    else
      group[k].unpaired := group[k].unpaired + 1;
      group[k].unpaired_direction := d;
    end;
  end;
end;

-- Operand rings. A stop hands a flit to its group and to the next stop in
-- one step, and only when both can take it.

ruleset d: direction_t; k: stop_t do
  rule "stop passes an operand flit"
    ring[d][k].valid
    & (!ring[d][k].names[k] | group_can_take(k))
    & (!exists j: stop_t do j != k & ring[d][k].names[j] end
       | (!is_last_stop(d, k) & !ring[d][next_stop(d, k)].valid))
  ==>
  var flit: operand_t;
  begin
    flit := ring[d][k];
    flit.names[k] := false;
    if ring[d][k].names[k] then
      group_receives(k, d, flit);
    end;
    if exists j: stop_t do flit.names[j] end then
      assert "only a downstream stop is named" !is_last_stop(d, k);
      ring[d][next_stop(d, k)] := flit;
    end;
    clear_operand(ring[d][k]);
  end;
end;

-- Accumulate, in one step

procedure stop_takes_partial(k: stop_t; s: slot_t; parity: boolean;
                             age: age_t; last: boolean);
begin
  if tile[k].held[s] then
    cover "a late duplicate meets a held entry" true;
  elsif CHECK_PARITY & tile[k].parity[s] != parity then
    cover "a late duplicate is caught by parity" true;
  else
    assert "a partial lands only in its own round"
      slot_state[s] = OPEN & age = 0;
    tile[k].partials[s] := tile[k].partials[s] + 1;
    if last then
      tile[k].held[s] := true;
    end;
  end;
end;

ruleset k: stop_t; s: slot_t do
  rule "group sends a partial"
    (group[k].rounds[s].phase = ACTIVE | group[k].rounds[s].phase = READY)
    & group[k].rounds[s].sent = 0
  ==>
  begin
    alias g: group[k].rounds[s] do
      stop_takes_partial(k, s, g.parity, g.age, false);
      g.sent := 1;
    end;
  end;

  rule "group sends its last partial"
    group[k].rounds[s].phase = READY
    | (!LAST_AFTER_ALL_OPERANDS & group[k].rounds[s].phase = ACTIVE)
  ==>
  begin
    alias g: group[k].rounds[s] do
      stop_takes_partial(k, s, g.parity, g.age, true);
      g.sent := g.sent + 1;
      g.phase := DONE;
    end;
  end;

  -- A repeated last partial breaks the contract. It stands for the late
  -- duplicate that the parity bit must catch.
  rule "group repeats its last partial"
    group[k].rounds[s].phase = DONE
  ==>
  begin
    alias g: group[k].rounds[s] do
      stop_takes_partial(k, s, g.parity, g.age, true);
    end;
  end;
end;

-- Clock edge for the status chain and the return ring

rule "clock edge"
  true
==>
var
  status: array[stop_t] of array[slot_t] of boolean;
  arriving: return_t;
  launch: boolean;
  stop: stop_t;
begin
  -- status chain samples the held bits before this edge's clears
  for k: stop_t do
    for s: slot_t do
      if k = 0 then
        status[k][s] := tile[k].held[s];
      else
        status[k][s] := tile[k-1].status[s] & tile[k].held[s];
      end;
    end;
  end;

  -- return ring, with the R1 read and clear as a flit leaves R1
  for i: stage_t do
    if i % RETURN_HOP = 1 & return_ring[i].valid then
      stop := i / RETURN_HOP;
      alias flit: return_ring[i] do
        alias entry: tile[stop] do
          assert "a return flit meets a held entry" entry.held[flit.slot];
          assert "stops add in ring order" flit.stops_added = stop;
          assert "the entry holds every partial of its round"
            entry.partials[flit.slot] = group[stop].rounds[flit.slot].sent
            & group[stop].rounds[flit.slot].age = 0;
          flit.partials := flit.partials + entry.partials[flit.slot];
          flit.stops_added := flit.stops_added + 1;
          entry.partials[flit.slot] := 0;
          entry.held[flit.slot] := false;
          entry.parity[flit.slot] := !entry.parity[flit.slot];
        end;
      end;
    end;
  end;
  arriving := return_ring[STOPS*RETURN_HOP-1];
  for i := STOPS*RETURN_HOP-1 to 1 by -1 do
    return_ring[i] := return_ring[i-1];
  end;
  clear_return(return_ring[0]);

  -- launch one reserved slot, lowest first
  launch := false;
  for s: slot_t do
    if !launch & slot_state[s] = RESERVED & !launched[s] then
      if exists t: slot_t do t != s & slot_state[t] = RESERVED & !launched[t] end then
        cover "two reserved slots wait for launch" true;
      end;
      launch := true;
      launched[s] := true;
      return_ring[0].valid := true;
      return_ring[0].slot := s;
      return_ring[0].stops_added := 0;
      return_ring[0].partials := 0;
    end;
  end;

  -- return flit arrives in its drain place
  if arriving.valid then
    assert "a return flit arrives for a launched slot"
      slot_state[arriving.slot] = RESERVED & launched[arriving.slot]
      & !drain_place[arriving.slot].valid;
    assert "every stop added its entry" arriving.stops_added = STOPS;
    drain_place[arriving.slot] := arriving;
    drain_order[drain_count] := arriving.slot;
    drain_count := drain_count + 1;
  end;

  -- reserve open slots that the chain reports held at every stop
  for s: slot_t do
    if tile[STOPS-1].status[s] & slot_state[s] = RESERVED
       & exists k: stop_t do !tile[k].held[s] end then
      cover "a stale held bit reaches the controller" true;
    end;
    if slot_state[s] = OPEN & tile[STOPS-1].status[s] then
      assert "no stale held bit reserves a slot"
        forall k: stop_t do
          tile[k].held[s]
          & group[k].rounds[s].phase = DONE
          & group[k].rounds[s].age = 0
        end;
      slot_state[s] := RESERVED;
      launched[s] := false;
    end;
  end;

  for k: stop_t do
    for s: slot_t do
      tile[k].status[s] := status[k][s];
    end;
  end;
end;

-- Drain

rule "global buffer takes the drain flit"
  drain_count > 0
==>
var s: slot_t;
begin
  s := drain_order[0];
  assert "the drained sum holds exactly the round's partials"
    drain_place[s].partials = partials_sent(s);
  slot_state[s] := FREE;
  undefine launched[s];
  controller_parity[s] := !controller_parity[s];
  clear_return(drain_place[s]);
  for i: 0..SLOTS-2 do
    if i + 1 < drain_count then
      drain_order[i] := drain_order[i+1];
    else
      undefine drain_order[i];
    end;
  end;
  undefine drain_order[SLOTS-1];
  drain_count := drain_count - 1;
end;

-- The checker reports a deadlock where every move leaves the state as it is.
-- This also catches a round that stalls while other slots keep running. The
-- reset is spent first, since it would free every slot by itself.
liveness "every opened round drains"
  resets_left = 0 & queue_count = 0
  & forall s: slot_t do slot_state[s] = FREE end;
