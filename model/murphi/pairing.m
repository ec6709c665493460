-- Operand rings of three stops with the injector's placeholders and fences,
-- and a group at stop 0 that pairs the two halves of a flit. Left out: the
-- nine other stops (so the 38-flit bound is not checked here), descriptor
-- checks, slots, parity and the return ring, data and tags, reset and cycle
-- timing. A stream is at most three descriptors and exactly 16 flits, and a
-- descriptor is one of four mask shapes, its count decided as it runs. The
-- groups at stops 1 and 2 take in any order and may stall.

const
  STOPS: 3;
  DESCRIPTORS: 3;
  FLITS: 16;
  PAIR_STOP: 0;

  -- Rule switches, true as specified. Each one turned off must fail the check
  -- named beside it.
  PLACEHOLDERS: true;     -- deadlock
  FENCES: true;           -- deadlock

  -- Halves that can get ahead of their partner at stop 0, plus one place for
  -- the partner. The counterclockwise ring holds 1 + 3 x 2 + 2 + 2 = 11
  -- halves between the controller and stop 0's eject register.
  PAIR_BUFFER: 12;

  FENCE: DESCRIPTORS;
  EMPTY: DESCRIPTORS + 1;

type
  stop_t: 0..STOPS-1;
  direction_t: enum { CW, CCW };
  descriptor_t: 0..DESCRIPTORS-1;
  flit_count_t: 0..FLITS;
  mask_code_t: 0..7;
  shape_t: enum { PAIR, PAIR_HOLD, CW_ALONE, CCW_EARLY };

  -- a half of one of the descriptors' flits, a fence, or nothing
  half_t: 0..DESCRIPTORS+1;

  mask_t: array[stop_t] of boolean;

  path_t: record
    skid: array[0..1] of half_t;
    output: half_t;
    eject: array[0..1] of half_t;
  end;

  register_t: record
    half: half_t;
    direction: direction_t;
  end;

var
  -- Stream
  masks: array[descriptor_t] of array[direction_t] of mask_t;
  sent: array[descriptor_t] of flit_count_t;
  started: 0..DESCRIPTORS;
  retired: 0..DESCRIPTORS;
  flits_sent: flit_count_t;

  -- Injector
  controller_output: array[direction_t] of half_t;
  pair_open: array[stop_t] of boolean;
  pair_fenced: array[stop_t] of boolean;
  fence_out: boolean;
  fence_back: array[direction_t] of boolean;

  -- Stops
  ring: array[direction_t] of array[stop_t] of path_t;
  eject_register: array[stop_t] of register_t;
  prefer_ccw: array[stop_t] of boolean;

  -- Groups. Both are counts of what the rings hold, so they add no states.
  received: array[direction_t] of array[descriptor_t] of flit_count_t;
  outstanding: array[direction_t] of array[stop_t] of flit_count_t;

-- Ring order

function order(d: direction_t; k: stop_t): stop_t;
begin
  if d = CW then return k; else return STOPS-1-k; end;
end;

function entry_stop(d: direction_t): stop_t;
begin
  if d = CW then return 0; else return STOPS-1; end;
end;

function is_last_stop(d: direction_t; k: stop_t): boolean;
begin
  return order(d, k) = STOPS-1;
end;

function last_stop(d: direction_t): stop_t;
begin
  if d = CW then return STOPS-1; else return 0; end;
end;

function other(d: direction_t): direction_t;
begin
  if d = CW then return CCW; else return CW; end;
end;

function next_stop(d: direction_t; k: stop_t): stop_t;
begin
  if d = CW then return k + 1; else return k - 1; end;
end;

-- Masks

function named(h: half_t; d: direction_t; k: stop_t): boolean;
begin
  return h < FENCE & masks[h][d][k];
end;

function is_empty(i: descriptor_t; d: direction_t): boolean;
begin
  return forall k: stop_t do !masks[i][d][k] end;
end;

function names_both(i: descriptor_t; k: stop_t): boolean;
begin
  return masks[i][CW][k] & masks[i][CCW][k];
end;

-- A placeholder or a fence goes to the ring's end, a half to its last stop
function forwards(h: half_t; d: direction_t; k: stop_t): boolean;
begin
  if h = FENCE then return true; end;
  if is_empty(h, d) then return true; end;
  return exists j: stop_t do order(d, j) > order(d, k) & masks[h][d][j] end;
end;

-- Stops at which this flit's half can arrive after its other half has left
function ahead(i: descriptor_t; k: stop_t): boolean;
begin
  return (masks[i][CW][k] & !is_empty(i, CCW)
          & forall j: stop_t do masks[i][CCW][j] -> j > k end)
       | (masks[i][CCW][k] & !is_empty(i, CW)
          & forall j: stop_t do masks[i][CW][j] -> j < k end);
end;

-- Masks, bit k for stop k: a pair at stop 0, a pair that also names stop 1
-- counterclockwise, and stop 0 clockwise with an empty or an early-leaving
-- counterclockwise half
function shape_code(shape: shape_t; d: direction_t): mask_code_t;
begin
  if d = CW then return 1; end;
  switch shape
  case PAIR:      return 1;
  case PAIR_HOLD: return 3;
  case CW_ALONE:  return 0;
  else            return 4;
  end;
end;

function decode(code: mask_code_t): mask_t;
var
  m: mask_t;
  rest: mask_code_t;
begin
  rest := code;
  for k: stop_t do
    m[k] := rest % 2 = 1;
    rest := rest / 2;
  end;
  return m;
end;

-- Pairing group

-- A pair frees its two places once both halves are in and every earlier pair
-- is freed. A flit that names stop 0 on one ring only waits for the earlier
-- pairs alone.
function held(): 0..2*FLITS;
var
  count: 0..2*FLITS;
  waiting: boolean;
  paired: flit_count_t;
begin
  count := 0;
  waiting := false;
  for i: descriptor_t do
    if i >= retired & i < started then
      if waiting then
        count := count + received[CW][i] + received[CCW][i];
      elsif names_both(i, PAIR_STOP) then
        paired := received[CW][i];
        if received[CCW][i] < paired then paired := received[CCW][i]; end;
        if paired < sent[i] then
          waiting := true;
          count := count + received[CW][i] + received[CCW][i] - 2 * paired;
        end;
      end;
    end;
  end;
  return count;
end;

-- The next half that the group's program expects on a ring
function expected(d: direction_t): half_t;
begin
  for i: descriptor_t do
    if i >= retired & i < started & masks[i][d][PAIR_STOP]
       & received[d][i] < sent[i] then
      return i;
    end;
  end;
  return EMPTY;
end;

-- Stream bookkeeping

function active(): boolean;
begin
  return started > 0 & started - 1 >= retired & flits_sent < FLITS;
end;

function on_rings(h: half_t): boolean;
begin
  return exists d: direction_t do
           controller_output[d] = h
           | exists k: stop_t do
               ring[d][k].skid[0] = h | ring[d][k].skid[1] = h
               | ring[d][k].output = h
               | ring[d][k].eject[0] = h | ring[d][k].eject[1] = h
             end
         end
         | exists k: stop_t do eject_register[k].half = h end;
end;

-- A descriptor whose halves have all arrived is forgotten, oldest first
procedure retire();
begin
  while retired < started
        & (retired < started - 1 | flits_sent = FLITS)
        & !on_rings(retired) do
    undefine masks[retired];
    undefine sent[retired];
    for d: direction_t do
      received[d][retired] := 0;
    end;
    retired := retired + 1;
  end;
end;

procedure clear_path(var p: path_t);
begin
  for e: 0..1 do
    p.skid[e] := EMPTY;
    p.eject[e] := EMPTY;
  end;
  p.output := EMPTY;
end;

procedure start_stream();
begin
  undefine masks;
  undefine sent;
  started := 0;
  retired := 0;
  flits_sent := 0;
  for d: direction_t do
    controller_output[d] := EMPTY;
    fence_back[d] := false;
    for k: stop_t do
      clear_path(ring[d][k]);
      outstanding[d][k] := 0;
    end;
    for i: descriptor_t do
      received[d][i] := 0;
    end;
  end;
  for k: stop_t do
    pair_open[k] := false;
    pair_fenced[k] := false;
    eject_register[k].half := EMPTY;
    undefine eject_register[k].direction;
    prefer_ccw[k] := false;
  end;
  fence_out := false;
end;

function drained(): boolean;
begin
  return flits_sent = FLITS & retired = started;
end;

startstate "empty rings"
begin
  start_stream();
end;

-- Global buffer

ruleset shape: shape_t do
  rule "global buffer starts a descriptor"
    started < DESCRIPTORS & flits_sent < FLITS
    & (started = 0 | sent[started-1] > 0)
  ==>
  begin
    for d: direction_t do
      masks[started][d] := decode(shape_code(shape, d));
    end;
    sent[started] := 0;
    started := started + 1;
    retire();
  end;
end;

-- Fence wait

function blocked(i: descriptor_t): boolean;
begin
  return exists k: stop_t do ahead(i, k) & (pair_open[k] | pair_fenced[k]) end;
end;

-- Rings. Every store passes a flit on as soon as its next place can take it,
-- so the rings settle after each move of a group or of the global buffer, and
-- the arbiter sees both halves of a flit that reach a stop together.

procedure push(var queue: array[0..1] of half_t; h: half_t);
begin
  if queue[0] = EMPTY then queue[0] := h; else queue[1] := h; end;
end;

procedure pop(var queue: array[0..1] of half_t);
begin
  queue[0] := queue[1];
  queue[1] := EMPTY;
end;

procedure ring_end_takes(d: direction_t; h: half_t);
begin
  assert "only a placeholder or a fence reaches the ring's end"
    h = FENCE | is_empty(h, d);
  if h != FENCE then
    cover "a placeholder reaches the ring's end" true;
  elsif fence_back[other(d)] then
    cover "a fence reaches both ring ends" true;
    for k: stop_t do
      pair_fenced[k] := false;
    end;
    fence_out := false;
    fence_back[other(d)] := false;
  else
    fence_back[d] := true;
  end;
end;

procedure group_takes(k: stop_t);
var
  h: half_t;
  d: direction_t;
begin
  h := eject_register[k].half;
  d := eject_register[k].direction;
  assert "a stop receives only the flits that name it" named(h, d, k);
  assert "a half is delivered once to each stop" outstanding[d][k] > 0;
  outstanding[d][k] := outstanding[d][k] - 1;
  if k = PAIR_STOP then
    assert "halves reach the pairing group in program order" expected(d) = h;
    received[d][h] := received[d][h] + 1;
  end;
  eject_register[k].half := EMPTY;
  undefine eject_register[k].direction;
end;

procedure send_flit(i: descriptor_t);
begin
  for d: direction_t do
    if PLACEHOLDERS | !is_empty(i, d) then
      controller_output[d] := i;
    end;
    for k: stop_t do
      if masks[i][d][k] then
        outstanding[d][k] := outstanding[d][k] + 1;
      end;
    end;
  end;
  if FENCES then
    for k: stop_t do
      pair_open[k] := pair_open[k] | names_both(i, k);
    end;
  end;
  sent[i] := sent[i] + 1;
  flits_sent := flits_sent + 1;
end;

procedure send_fence();
begin
  cover "a flit waits for a fence" true;
  for k: stop_t do
    pair_fenced[k] := pair_open[k];
    pair_open[k] := false;
  end;
  fence_out := true;
  for d: direction_t do
    controller_output[d] := FENCE;
  end;
end;

procedure settle();
var
  moved: boolean;
  h: half_t;
  k: stop_t;
  d: direction_t;
begin
  moved := true;
  while moved do
    moved := false;
    for direction: direction_t do
      for step: stop_t do
        if direction = CW then k := STOPS-1-step; else k := step; end;
        alias path: ring[direction][k] do
          if path.output != EMPTY then
            if is_last_stop(direction, k) then
              ring_end_takes(direction, path.output);
              path.output := EMPTY;
              moved := true;
            elsif ring[direction][next_stop(direction, k)].skid[1] = EMPTY then
              push(ring[direction][next_stop(direction, k)].skid, path.output);
              path.output := EMPTY;
              moved := true;
            end;
          end;
          h := path.skid[0];
          if h != EMPTY
             & (!named(h, direction, k) | path.eject[1] = EMPTY)
             & (!forwards(h, direction, k) | path.output = EMPTY) then
            pop(path.skid);
            if named(h, direction, k) then
              push(path.eject, h);
            end;
            if forwards(h, direction, k) then
              path.output := h;
            end;
            moved := true;
          end;
        end;
      end;
      if controller_output[direction] != EMPTY
         & ring[direction][entry_stop(direction)].skid[1] = EMPTY then
        push(ring[direction][entry_stop(direction)].skid, controller_output[direction]);
        controller_output[direction] := EMPTY;
        moved := true;
      end;
    end;

    -- eject arbiter, granting the direction not granted last
    for j: stop_t do
      if eject_register[j].half = EMPTY
         & (ring[CW][j].eject[0] != EMPTY | ring[CCW][j].eject[0] != EMPTY) then
        if ring[CW][j].eject[0] != EMPTY
           & (ring[CCW][j].eject[0] = EMPTY | !prefer_ccw[j]) then
          d := CW;
        else
          d := CCW;
        end;
        eject_register[j].half := ring[d][j].eject[0];
        eject_register[j].direction := d;
        pop(ring[d][j].eject);
        prefer_ccw[j] := d = CW;
        moved := true;
      end;
    end;
  end;
  if held() > 2 then
    cover "the pairing group holds halves of later flits" true;
  end;
  retire();
end;

-- Injector

rule "injector sends a flit"
  active()
  & (forall d: direction_t do
       controller_output[d] = EMPTY | (!PLACEHOLDERS & is_empty(started-1, d))
     end)
  & !(FENCES & blocked(started-1))
==>
begin
  send_flit(started-1);
  settle();
end;

rule "injector sends a fence"
  FENCES & active() & !fence_out
  & (exists k: stop_t do ahead(started-1, k) & pair_open[k] end)
  & controller_output[CW] = EMPTY & controller_output[CCW] = EMPTY
==>
begin
  send_fence();
  settle();
end;

-- Groups

ruleset k: stop_t do
  rule "group takes a flit"
    eject_register[k].half != EMPTY & (k != PAIR_STOP | held() < PAIR_BUFFER)
  ==>
  begin
    group_takes(k);
    settle();
  end;
end;

-- A new stream starts once the last one has drained. Every other move takes
-- the stream forward, so a state that cannot drain leads to a deadlock, which
-- the checker reports, and no liveness property is needed.
rule "stream restarts"
  drained()
==>
begin
  assert "every half reached every stop that it names"
    forall d: direction_t do forall k: stop_t do outstanding[d][k] = 0 end end;
  start_stream();
end;
