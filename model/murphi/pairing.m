-- Operand rings of three stops with the injector's placeholders, fences, pads
-- and its hold on flits behind a fence (for each ring and stop a both flag, an
-- ahead count and a deficit), a group at stop 0 that pairs the two halves of a
-- flit, and a group at stop 2 that uses its halves in program order. Left out:
-- the nine other stops (so neither the bound of 38 halves nor the full-size
-- budgets are checked here), descriptor checks, slots, parity and the return
-- ring, data and tags, reset and cycle timing. A stream is exactly 16 flits in
-- up to two descriptors of five mask shapes, which a third descriptor of a
-- sixth shape, CCW_NEAR, may follow while a fence is out. Each descriptor's
-- count is decided as it runs. The group at stop 1 takes in any order, and
-- every group may stall. The hold's flags and counts are kept only at the
-- stops where a shape is exposed, and its counts only while they are fenced.

const
  STOPS: 3;
  DESCRIPTORS: 3;
  FLITS: 16;
  PAIR_STOP: 0;
  ORDER_STOP: 2;

  -- Rule switches, true as specified. Each one turned off must fail the check
  -- named beside it.
  PLACEHOLDERS: true;     -- the pairing group keeps a place for the partner
  FENCES: true;           -- the pairing group keeps a place for the partner
  PADS: true;             -- the pairing group keeps a place for the partner
  LONE_HALVES: true;      -- the program-order group keeps a place for its next half
  HOLD_UNEXPOSED: true;   -- the program-order group keeps a place for its next half
  BOTH_FLAGS: true;       -- the pairing group keeps a place for the partner

  -- Halves that can get ahead of the one a group waits for, plus one place
  -- for it. A ring holds 1 + 3 x 2 + 2 + 2 = 11 halves between the controller
  -- and the eject register of its last stop (stop 0 counterclockwise, stop 2
  -- clockwise). Both groups sit at such a stop. AHEAD is also the limit of the
  -- injector's ahead count.
  PAIR_BUFFER: 12;
  ORDER_BUFFER: PAIR_BUFFER;
  AHEAD: PAIR_BUFFER - 1;

  FENCE: DESCRIPTORS;
  PAD: DESCRIPTORS + 1;
  EMPTY: DESCRIPTORS + 2;

type
  stop_t: 0..STOPS-1;
  direction_t: enum { CW, CCW };
  descriptor_t: 0..DESCRIPTORS-1;
  flit_count_t: 0..FLITS;
  half_count_t: 0..2*FLITS;
  deficit_t: 0..AHEAD+1;
  ahead_t: 0..AHEAD;
  mask_code_t: 0..7;
  shape_t: enum { PAIR, PAIR_HOLD, CW_ALONE, CCW_EARLY, CW_FAR, CCW_NEAR };

  -- a half of one of the descriptors' flits, a fence, a pad, or nothing
  half_t: 0..DESCRIPTORS+2;

  mask_t: array[stop_t] of boolean;
  flit_masks_t: array[direction_t] of mask_t;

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
  masks: array[descriptor_t] of flit_masks_t;
  exposure: array[descriptor_t] of flit_masks_t;
  sent: array[descriptor_t] of flit_count_t;
  started: 0..DESCRIPTORS;
  retired: 0..DESCRIPTORS;
  flits_sent: flit_count_t;

  -- Injector
  controller_output: array[direction_t] of half_t;
  testable: flit_masks_t;
  named: array[direction_t] of mask_t;
  fenced: array[direction_t] of mask_t;
  both: array[direction_t] of mask_t;
  deficit: array[direction_t] of array[stop_t] of deficit_t;
  ahead: array[direction_t] of array[stop_t] of ahead_t;
  fence_out: boolean;
  fence_back: array[direction_t] of boolean;

  -- Stops
  ring: array[direction_t] of array[stop_t] of path_t;
  eject_register: array[stop_t] of register_t;
  prefer_ccw: array[stop_t] of boolean;

  -- Groups. Both are counts of what the rings hold, so they add no states.
  -- Only the pairing and the program-order group keep received.
  received: array[stop_t] of array[direction_t] of array[descriptor_t] of flit_count_t;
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

function other(d: direction_t): direction_t;
begin
  if d = CW then return CCW; else return CW; end;
end;

function next_stop(d: direction_t; k: stop_t): stop_t;
begin
  if d = CW then return k + 1; else return k - 1; end;
end;

-- Masks

function named_by(h: half_t; d: direction_t; k: stop_t): boolean;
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

-- A placeholder, a pad or a fence goes to the ring's end, a half to its last stop
function forwards(h: half_t; d: direction_t; k: stop_t): boolean;
begin
  if h = FENCE | h = PAD then return true; end;
  if is_empty(h, d) then return true; end;
  return exists j: stop_t do order(d, j) > order(d, k) & masks[h][d][j] end;
end;

-- Masks, bit k for stop k: a pair at stop 0, a pair that also names stop 1
-- counterclockwise, stop 0 clockwise with an empty or an early-leaving
-- counterclockwise half, stops 1 and 2 clockwise alone, and stop 2
-- counterclockwise alone
function shape_code(shape: shape_t; d: direction_t): mask_code_t;
begin
  if d = CW then
    switch shape
    case CW_FAR:   return 6;
    case CCW_NEAR: return 0;
    else           return 1;
    end;
  end;
  switch shape
  case PAIR:      return 1;
  case PAIR_HOLD: return 3;
  case CCW_EARLY: return 4;
  case CCW_NEAR:  return 4;
  else            return 0;
  end;
end;

-- Stops to which a flit brings a half on the other ring after its half on
-- ring d has left, so that it holds no place on d behind an earlier half
-- for them. An empty half is a placeholder and passes every stop.
function exposed_at(m: flit_masks_t; d: direction_t; k: stop_t): boolean;
begin
  return m[other(d)][k] & (exists j: stop_t do m[d][j] end)
         & forall j: stop_t do m[d][j] -> order(d, j) < order(d, k) end;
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
function held(): half_count_t;
var
  count: half_count_t;
  waiting: boolean;
  paired: flit_count_t;
begin
  count := 0;
  waiting := false;
  for i: descriptor_t do
    if i >= retired & i < started then
      alias got: received[PAIR_STOP] do
        if waiting then
          count := count + got[CW][i] + got[CCW][i];
        elsif names_both(i, PAIR_STOP) then
          paired := got[CW][i];
          if got[CCW][i] < paired then paired := got[CCW][i]; end;
          if paired < sent[i] then
            waiting := true;
            count := count + got[CW][i] + got[CCW][i] - 2 * paired;
          end;
        end;
      end;
    end;
  end;
  return count;
end;

-- Program-order group

-- A half is freed once it and every half before it in the program are in. A
-- flit's clockwise half comes before its counterclockwise one.
function held_in_order(): half_count_t;
var
  count: half_count_t;
  freed: half_count_t;
  waiting: boolean;
  on_cw: boolean;
  on_ccw: boolean;
begin
  count := 0;
  waiting := false;
  for i: descriptor_t do
    if i >= retired & i < started then
      alias got: received[ORDER_STOP] do
        if waiting then
          count := count + got[CW][i] + got[CCW][i];
        else
          on_cw := masks[i][CW][ORDER_STOP];
          on_ccw := masks[i][CCW][ORDER_STOP];
          if on_cw & on_ccw then
            if got[CW][i] > got[CCW][i] then
              freed := 2 * got[CCW][i] + 1;
            else
              freed := 2 * got[CW][i];
            end;
            waiting := freed < 2 * sent[i];
          elsif on_cw then
            freed := got[CW][i];
            waiting := freed < sent[i];
          elsif on_ccw then
            freed := got[CCW][i];
            waiting := freed < sent[i];
          else
            freed := 0;
          end;
          count := count + got[CW][i] + got[CCW][i] - freed;
        end;
      end;
    end;
  end;
  return count;
end;

-- The next half that a group at stop k expects on a ring
function expected(k: stop_t; d: direction_t): half_t;
begin
  for i: descriptor_t do
    if i >= retired & i < started & masks[i][d][k]
       & received[k][d][i] < sent[i] then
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
    undefine exposure[retired];
    undefine sent[retired];
    for k: stop_t do
      for d: direction_t do
        received[k][d][retired] := 0;
      end;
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
  undefine exposure;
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
      named[d][k] := false;
      both[d][k] := false;
      fenced[d][k] := false;
      deficit[d][k] := 1;
      ahead[d][k] := AHEAD;
      for i: descriptor_t do
        received[k][d][i] := 0;
      end;
    end;
  end;
  for k: stop_t do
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

-- Stops at which some shape is exposed. The injector keeps its named and
-- fenced stops at these alone, since no flit tests the others, which saves
-- states and changes no move.
procedure find_testable();
var
  m: flit_masks_t;
begin
  for d: direction_t do
    for k: stop_t do
      testable[d][k] := false;
    end;
  end;
  for shape: shape_t do
    for e: direction_t do
      m[e] := decode(shape_code(shape, e));
    end;
    for d: direction_t do
      for k: stop_t do
        testable[d][k] := testable[d][k] | exposed_at(m, d, k);
      end;
    end;
  end;
end;

startstate "empty rings"
begin
  find_testable();
  start_stream();
end;

-- Global buffer

function same_shape(i: descriptor_t; shape: shape_t): boolean;
var
  m: flit_masks_t;
begin
  for d: direction_t do
    m[d] := decode(shape_code(shape, d));
  end;
  return forall d: direction_t do forall k: stop_t do masks[i][d][k] = m[d][k] end end;
end;

-- A descriptor of the same shape as the one before it would only split a run
-- of flits that behave as one, so the next one takes another shape. Three
-- descriptors of every shape take too long to check, so the third one is
-- always CCW_NEAR and starts only while a fence is out. CCW_NEAR is never
-- exposed, so it sends no fence of its own, and only behind a fence can its
-- flits be held.
ruleset shape: shape_t do
  rule "global buffer starts a descriptor"
    started < DESCRIPTORS & flits_sent < FLITS
    & (started = 0 | (sent[started-1] > 0 & !same_shape(started-1, shape)))
    & ((shape = CCW_NEAR) = (started = DESCRIPTORS-1))
    & (started < DESCRIPTORS-1 | fence_out)
  ==>
  begin
    for d: direction_t do
      masks[started][d] := decode(shape_code(shape, d));
    end;
    for d: direction_t do
      for k: stop_t do
        exposure[started][d][k] := exposed_at(masks[started], d, k);
      end;
    end;
    sent[started] := 0;
    started := started + 1;
    retire();
  end;
end;

-- Budgets

-- The halves that may be ahead, less ring d's storage from the controller up
-- to and including stop k's eject buffer (1 + 3 per stop passed + 2 + 2).
-- That is 3 x k for a counterclockwise half awaited at stop k and 6 - 3 x k
-- for a clockwise one, so 0 at both groups' stops.
function budget(d: direction_t; k: stop_t): deficit_t;
begin
  return AHEAD - 5 - 3 * order(d, k);
end;

function waits(i: descriptor_t): boolean;
begin
  return exists d: direction_t do exists k: stop_t do
           exposure[i][d][k] & named[d][k]
         end end;
end;

-- Hold at a fenced stop

-- A flit that brings stop k a half on the other ring while k is fenced on
-- ring d goes while one of two counts keeps the halves that can arrive ahead
-- of an awaited half on d within AHEAD. The ahead count takes them one by one.
-- It starts at AHEAD where, before the fence, the other ring named k at or
-- after ring d's first half for k.
-- The deficit adds the exposed flits less the pads to ring d's storage up to
-- k, in which every other flit holds a place. It counts from 1, so that a pad
-- lets one exposed flit go where the budget is 0.
--
-- We hold flits that are not exposed too. Otherwise exposed flits could go
-- past the budget on the ahead count, and later flits could then fill ring
-- d's storage on top of them.
function held_at(i: descriptor_t; d: direction_t; k: stop_t): boolean;
var
  count: 0..AHEAD+2;
begin
  if !fenced[d][k] | !masks[i][other(d)][k] | ahead[d][k] < AHEAD then
    return false;
  end;
  if !HOLD_UNEXPOSED & !exposure[i][d][k] then return false; end;
  count := deficit[d][k];
  if exposure[i][d][k] then count := count + 1; end;
  return count > budget(d, k) + 1;
end;

function over(i: descriptor_t): boolean;
begin
  return exists d: direction_t do exists k: stop_t do held_at(i, d, k) end end;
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
  assert "only a placeholder, a pad or a fence reaches the ring's end"
    h = FENCE | h = PAD | is_empty(h, d);
  if h = PAD then
    cover "a pad reaches the ring's end" true;
  elsif h != FENCE then
    cover "a placeholder reaches the ring's end" true;
  elsif fence_back[other(d)] then
    cover "a fence reaches both ring ends" true;
    for e: direction_t do
      for k: stop_t do
        fenced[e][k] := false;
        deficit[e][k] := 1;
        ahead[e][k] := AHEAD;
      end;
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
  count: half_count_t;
begin
  h := eject_register[k].half;
  d := eject_register[k].direction;
  assert "a stop receives only the flits that name it" named_by(h, d, k);
  assert "a half is delivered once to each stop" outstanding[d][k] > 0;
  outstanding[d][k] := outstanding[d][k] - 1;
  if k = PAIR_STOP | k = ORDER_STOP then
    assert "halves of one ring reach a group in program order" expected(k, d) = h;
    received[k][d][h] := received[k][d][h] + 1;
  end;

  -- A group whose places all hold halves that come after the one it waits
  -- for can never take that half, so the deadlock is certain from here.
  if k = PAIR_STOP then
    count := held();
    assert "the pairing group keeps a place for the partner" count < PAIR_BUFFER;
    cover "the pairing group holds halves of later flits" count > 2;
  elsif k = ORDER_STOP then
    count := held_in_order();
    assert "the program-order group keeps a place for its next half" count < ORDER_BUFFER;
    cover "the program-order group holds halves of later flits" count > 2;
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

  -- Ahead counts and deficits
  if PADS then
    for d: direction_t do
      for k: stop_t do
        if fenced[d][k] & masks[i][other(d)][k] then
          if exposure[i][d][k] then
            if ahead[d][k] < AHEAD then
              cover "an exposed flit goes behind a fence on the ahead count" true;
            else
              cover "an exposed flit goes behind a fence within its budget" true;
            end;
            deficit[d][k] := deficit[d][k] + 1;
          end;
          if ahead[d][k] < AHEAD then
            ahead[d][k] := ahead[d][k] + 1;
          end;
        end;
      end;
    end;
  end;

  -- Named stops and both flags
  if FENCES then
    for d: direction_t do
      for k: stop_t do
        if testable[d][k] & masks[i][other(d)][k] & (named[d][k] | masks[i][d][k]) then
          both[d][k] := true;
        end;
        named[d][k] := named[d][k]
                       | (masks[i][d][k] & testable[d][k] & (LONE_HALVES | names_both(i, k)));
      end;
    end;
  end;
  sent[i] := sent[i] + 1;
  flits_sent := flits_sent + 1;
end;

procedure send_fence();
begin
  cover "a flit waits for a fence" true;
  for d: direction_t do
    for k: stop_t do
      fenced[d][k] := named[d][k];
      deficit[d][k] := 1;
      if named[d][k] & !(BOTH_FLAGS & both[d][k]) then
        ahead[d][k] := 0;
      else
        ahead[d][k] := AHEAD;
      end;
      named[d][k] := false;
      both[d][k] := false;
    end;
    controller_output[d] := FENCE;
  end;
  fence_out := true;
end;

procedure send_pad(i: descriptor_t);
begin
  if exists d: direction_t do exists k: stop_t do
       held_at(i, d, k) & !exposure[i][d][k]
     end end then
    cover "a flit that is not exposed waits for a pad" true;
  else
    cover "an exposed flit waits for a pad" true;
  end;
  for d: direction_t do
    for k: stop_t do
      if fenced[d][k] & deficit[d][k] > 0 then
        deficit[d][k] := deficit[d][k] - 1;
      end;
    end;
    controller_output[d] := PAD;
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
             & (!named_by(h, direction, k) | path.eject[1] = EMPTY)
             & (!forwards(h, direction, k) | path.output = EMPTY) then
            pop(path.skid);
            if named_by(h, direction, k) then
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
  retire();
end;

-- Injector. A flit exposed to a ring at a stop that the ring's halves named
-- since the last fence waits for a fence, one at a time. Until both ring ends
-- have seen it, a flit that is held at a fenced stop goes after a pad.

function outputs_free(): boolean;
begin
  return controller_output[CW] = EMPTY & controller_output[CCW] = EMPTY;
end;

rule "injector sends a flit"
  active()
  & (forall d: direction_t do
       controller_output[d] = EMPTY | (!PLACEHOLDERS & is_empty(started-1, d))
     end)
  & !(FENCES & waits(started-1))
  & !(PADS & over(started-1))
==>
begin
  send_flit(started-1);
  settle();
end;

rule "injector sends a fence"
  FENCES & active() & !fence_out & waits(started-1) & outputs_free()
==>
begin
  send_fence();
  settle();
end;

rule "injector sends a pad"
  PADS & active() & !waits(started-1) & over(started-1) & outputs_free()
==>
begin
  send_pad(started-1);
  settle();
end;

-- Groups

ruleset k: stop_t do
  rule "group takes a flit"
    eject_register[k].half != EMPTY
    & (k != PAIR_STOP | held() < PAIR_BUFFER)
    & (k != ORDER_STOP | held_in_order() < ORDER_BUFFER)
  ==>
  begin
    group_takes(k);
    settle();
  end;
end;

-- A new stream starts once the last one has drained. Every other move takes
-- the stream forward, and a pad can be sent again only while the fence is
-- held up, behind which it queues, so a state that cannot drain leads to a
-- deadlock, which the checker reports, and no liveness property is needed.
rule "stream restarts"
  drained()
==>
begin
  assert "every half reached every stop that it names"
    forall d: direction_t do forall k: stop_t do outstanding[d][k] = 0 end end;
  start_stream();
end;
