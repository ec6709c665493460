-- Accumulate and return pipeline of one ring stop, one rule firing per clock
-- cycle, with two slots. An entry holds the set of partials added to it, not
-- their sum. Left out: the lanes and the arithmetic, the operand and eject
-- paths, R2 to R4 (nothing there touches the tables), the error pulse, reset,
-- and slots at or above ACC_DEPTH. The rest of the ring is reduced to its
-- fastest legal reply: the return flit may arrive as soon as this stop
-- reports the slot held, and the slot may reopen as soon as that report has
-- cleared.

const
  SLOTS: 2;
  SKID_DEPTH: 2;

  -- Rule switches, true as planned. Each one turned off must fail the check
  -- named beside it.
  WAIT_FOR_SLOT: true;    -- the entry holds every partial of its round, once
  CHECK_PARITY: true;     -- a partial is added into its own round

type
  slot_t: 0..SLOTS-1;
  id_t: 0..1;                   -- 0 for the partial before the last, 1 for the last
  choice_t: 0..SLOTS;           -- a slot, or SLOTS for none
  offer_t: enum { NONE, PARTIAL, LAST, REPEAT };
  slot_phase_t: enum { SENDING, SENT, RETURNING, CLEARED };

  -- generation is a model-only label of the slot's round, kept modulo two
  partial_t: record
    valid: boolean;
    slot: slot_t;
    parity: boolean;
    last: boolean;
    id: id_t;
    generation: boolean;
    accepted: boolean;
    read: array[id_t] of boolean;
  end;

  round_t: record
    phase: slot_phase_t;
    parity: boolean;
    generation: boolean;
    sent: array[id_t] of boolean;
  end;

  return_t: record
    valid: boolean;
    slot: slot_t;
  end;

var
  entry: array[slot_t] of array[id_t] of boolean;
  held: array[slot_t] of boolean;
  parity: array[slot_t] of boolean;
  status: array[slot_t] of boolean;

  skid: array[0..SKID_DEPTH-1] of partial_t;
  skid_count: 0..SKID_DEPTH;
  inject: array[1..4] of partial_t;
  r0: return_t;
  r1: return_t;

  round: array[slot_t] of round_t;

procedure clear_partial(var p: partial_t);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_return(var r: return_t);
begin
  undefine r;
  r.valid := false;
end;

startstate "out of reset"
begin
  for s: slot_t do
    for i: id_t do
      entry[s][i] := false;
    end;
    held[s] := false;
    parity[s] := false;
    status[s] := false;
    round[s].phase := SENDING;
    round[s].parity := false;
    round[s].generation := false;
    for i: id_t do
      round[s].sent[i] := false;
    end;
  end;
  for i: 0..SKID_DEPTH-1 do
    clear_partial(skid[i]);
  end;
  skid_count := 0;
  for i: 1..4 do
    clear_partial(inject[i]);
  end;
  clear_return(r0);
  clear_return(r1);
end;

-- Group offers

function can_offer(s: slot_t; offer: offer_t): boolean;
begin
  switch offer
  case PARTIAL:
    return round[s].phase = SENDING & !round[s].sent[0];
  case LAST:
    return round[s].phase = SENDING;
  case REPEAT:
    -- a late duplicate of the last partial, which breaks the contract and
    -- must be dropped
    return round[s].phase != SENDING;
  else
    return false;
  end;
end;

function offered(s: slot_t; offer: offer_t): partial_t;
var p: partial_t;
begin
  p.valid := true;
  p.slot := s;
  p.parity := round[s].parity;
  p.last := offer != PARTIAL;
  if offer = PARTIAL then p.id := 0; else p.id := 1; end;
  p.generation := round[s].generation;
  return p;
end;

function slot_busy(s: slot_t): boolean;
begin
  -- I4 writes back at this edge, so a partial entering I1 now reads the sum
  return exists i: 1..3 do inject[i].valid & inject[i].slot = s end;
end;

-- One clock cycle

ruleset offer_slot: slot_t; offer: offer_t; launch: choice_t; reopen: choice_t do
  rule "clock cycle"
    (offer = NONE | (skid_count < SKID_DEPTH & can_offer(offer_slot, offer)))
    & (launch = SLOTS
       | (round[launch].phase = SENT & status[launch]))
    & (reopen = SLOTS
       | (round[reopen].phase = CLEARED & !status[reopen]))
    & (offer != NONE | offer_slot = 0)
  ==>
  var
    next_entry: array[slot_t] of array[id_t] of boolean;
    next_held: array[slot_t] of boolean;
    next_parity: array[slot_t] of boolean;
    p: partial_t;
    enter: boolean;
    clear_slot: choice_t;
  begin
    next_entry := entry;
    next_held := held;
    next_parity := parity;

    -- R1 reads the entry, resets it and clears the held bit
    clear_slot := SLOTS;
    if r1.valid then
      clear_slot := r1.slot;
      assert "a return flit meets a held entry" held[r1.slot];
      assert "no return reads an entry with a write in flight"
        !exists i: 2..4 do
          inject[i].valid & inject[i].accepted & inject[i].slot = r1.slot
        end;
      assert "the entry holds every partial of its round, once"
        forall i: id_t do entry[r1.slot][i] = round[r1.slot].sent[i] end;
      for i: id_t do
        next_entry[r1.slot][i] := false;
      end;
      next_held[r1.slot] := false;
      next_parity[r1.slot] := !parity[r1.slot];
      round[r1.slot].phase := CLEARED;
      round[r1.slot].generation := !round[r1.slot].generation;
    end;

    -- I4 writes back
    if inject[4].valid & inject[4].accepted then
      alias w: inject[4] do
        assert "a sum is never written back in the cycle of its clear"
          clear_slot != w.slot;
        assert "a partial is added into its own round"
          w.generation = round[w.slot].generation;
        assert "a partial is added once" !w.read[w.id];
        next_entry[w.slot] := w.read;
        next_entry[w.slot][w.id] := true;
        if w.last then
          next_held[w.slot] := true;
        end;
      end;
    end;

    -- I1 checks against the tables as they were before this edge
    if inject[1].valid then
      alias c: inject[1] do
        c.accepted := !held[c.slot] & (!CHECK_PARITY | parity[c.slot] = c.parity);
        if !held[c.slot] & parity[c.slot] != c.parity then
          cover "a late duplicate is caught by parity" true;
        end;
        if clear_slot = c.slot then
          cover "a partial is checked in the cycle of a clear of its slot" true;
          assert "a partial checked in the cycle of a clear of its slot is dropped"
            !c.accepted;
        end;
        if c.accepted then
          c.read := entry[c.slot];
        else
          undefine c.read;
        end;
      end;
    end;

    -- inject stages advance; I0 holds a partial whose slot is in I1 to I3
    enter := skid_count > 0;
    if enter & WAIT_FOR_SLOT then
      enter := !slot_busy(skid[0].slot);
      if !enter then
        cover "a partial waits for its slot in I0" true;
      end;
    end;
    for i := 4 to 2 by -1 do
      inject[i] := inject[i-1];
    end;
    clear_partial(inject[1]);
    if enter then
      inject[1] := skid[0];
      inject[1].accepted := false;
      for i := 0 to SKID_DEPTH-2 do
        skid[i] := skid[i+1];
      end;
      clear_partial(skid[SKID_DEPTH-1]);
      skid_count := skid_count - 1;
    end;

    -- I0 takes the offer, ready being a register of its fill
    if offer != NONE then
      p := offered(offer_slot, offer);
      skid[skid_count] := p;
      skid_count := skid_count + 1;
      if offer = PARTIAL then
        round[offer_slot].sent[0] := true;
      elsif offer = LAST then
        round[offer_slot].sent[1] := true;
        round[offer_slot].phase := SENT;
      end;
    end;

    -- return flits advance
    r1 := r0;
    clear_return(r0);
    if launch != SLOTS then
      r0.valid := true;
      r0.slot := launch;
      round[launch].phase := RETURNING;
    end;

    -- next round of a drained slot
    if reopen != SLOTS then
      assert "the stop agrees with the controller on parity"
        next_parity[reopen] = !round[reopen].parity;
      round[reopen].phase := SENDING;
      round[reopen].parity := !round[reopen].parity;
      for i: id_t do
        round[reopen].sent[i] := false;
      end;
    end;

    status := held;
    entry := next_entry;
    held := next_held;
    parity := next_parity;
  end;
end;

-- Every opened round can still be returned
liveness "every round returns"
  forall s: slot_t do round[s].phase = CLEARED | round[s].phase = SENDING end
  & skid_count = 0;
