const
  TAGS: 2;
  SLOTS: 2;
  LINES: 3;   -- lines of one descriptor
  FAULT: 0;   -- planted fault, 0 for none

type
  Tag: 0..TAGS-1;
  Slot: 0..SLOTS-1;
  Line: 0..LINES-1;
  Row: 0..1;
  Half: 0..1;
  Parity: 0..1;
  Address: 0..2*LINES-1;   -- line of the descriptor and its parity

  Entry: record
    busy: boolean;
    slot: Slot;
    half: Half;
  end;

  RobSlot: record
    busy: boolean;
    address: array [Half] of Address;   -- address expected in each half
    due: 0..2;
  end;

  Request: record
    valid: boolean;
    tag: Tag;
    address: Address;
  end;

  Held: record
    valid: boolean;
    address: Address;
    stale: boolean;   -- taken before the last BLU reset
  end;

var
  -- BLU
  waiting: boolean;
  next: Line;
  parity: Parity;
  row_slot: Slot;
  tracker: array [Tag] of Entry;
  rob: array [Slot] of RobSlot;
  port: Request;

  -- L1
  held: array [Tag] of Held;

  -- checks
  dropped: boolean;
  resets_over: boolean;

-- WORKLOAD
-- Row 0 takes one line and row 1 two, so three requests compete for two tags.

function LineRow(l: Line): Row;
begin
  if l = 0 then return 0; else return 1; end;
end;

function LineHalf(l: Line): Half;
begin
  if l = 2 then return 1; else return 0; end;
end;

function RowLines(r: Row): 0..2;
begin
  if r = 0 then return 1; else return 2; end;
end;

-- FUNCTIONS

function FreeSlot(): boolean;
begin
  return exists k: Slot do !rob[k].busy end;
end;

function LowestFreeSlot(): Slot;
begin
  for k: Slot do
    if !rob[k].busy then return k; end;
  end;
  error "no free slot";
end;

function L1Idle(): boolean;
begin
  return forall t: Tag do !held[t].valid end;
end;

procedure ResetBlu();
begin
  waiting := (FAULT != 1);   -- fault 1 leaves out the l1_idle wait
  next := 0;
  parity := 0;
  undefine row_slot;
  for t: Tag do
    undefine tracker[t];
    tracker[t].busy := false;
  end;
  for k: Slot do
    undefine rob[k];
    rob[k].busy := false;
  end;
end;

startstate
begin
  ResetBlu();
  undefine port;
  port.valid := false;
  for t: Tag do
    undefine held[t];
    held[t].valid := false;
  end;
  dropped := false;
  resets_over := false;
end;

-- BLU REQUESTS
-- Any free tag can be chosen, which covers every allocation order.

ruleset t: Tag do
  rule "BLU sends a request"
    !waiting & !port.valid & !tracker[t].busy & (LineHalf(next) = 1 | FreeSlot())
  ==>
  var
    slot: Slot;
  begin
    if LineHalf(next) = 0 then
      slot := LowestFreeSlot();
      rob[slot].busy := true;
      rob[slot].due := RowLines(LineRow(next));
      rob[slot].address[0] := parity * LINES + next;
      if RowLines(LineRow(next)) = 2 then
        rob[slot].address[1] := parity * LINES + next + 1;
        row_slot := slot;
      end;
    else
      slot := row_slot;
      undefine row_slot;
    end;

    tracker[t].busy := true;
    tracker[t].slot := slot;
    tracker[t].half := LineHalf(next);

    port.valid := true;
    port.tag := t;
    port.address := parity * LINES + next;

    if next = LINES - 1 then
      next := 0;
      parity := 1 - parity;
    else
      next := next + 1;
    end;
  end;
end;

-- L1 TAKES A REQUEST

rule "L1 takes the request"
  port.valid
==>
begin
  assert !held[port.tag].valid "tag in flight twice";
  held[port.tag].valid := true;
  held[port.tag].address := port.address;
  held[port.tag].stale := false;

  -- fault 2 frees the tag at the take
  if FAULT = 2 then
    undefine tracker[port.tag];
    tracker[port.tag].busy := false;
  end;

  undefine port;
  port.valid := false;
end;

-- L1 RETURNS A LINE

ruleset t: Tag do
  rule "L1 returns a line"
    held[t].valid
  ==>
  var
    slot: Slot;
    half: Half;
  begin
    if waiting then
      dropped := true;
    else
      assert tracker[t].busy "return for a tag not in flight";
      assert !held[t].stale "line of a request made before reset taken";
      slot := tracker[t].slot;
      half := tracker[t].half;
      assert rob[slot].busy & rob[slot].due > 0 "line for a slot that expects none";
      assert rob[slot].address[half] = held[t].address "line written into another row";
      rob[slot].due := rob[slot].due - 1;
      undefine tracker[t];
      tracker[t].busy := false;
    end;

    undefine held[t];
    held[t].valid := false;
  end;
end;

-- IDLE SAMPLE

rule "BLU samples l1_idle high"
  waiting & L1Idle()
==>
begin
  waiting := false;
end;

-- DRAIN
-- Complete rows leave in any order, which frees their slots.

ruleset k: Slot do
  rule "BLU drains a complete row"
    rob[k].busy & rob[k].due = 0
  ==>
  begin
    undefine rob[k];
    rob[k].busy := false;
  end;
end;

-- RESET
-- The L1 is not reset and keeps every request it has taken.

rule "BLU reset"
  !resets_over
==>
begin
  ResetBlu();
  dropped := false;
  if FAULT != 3 then   -- fault 3 leaves the request on the port
    undefine port;
    port.valid := false;
  end;
  for t: Tag do
    if held[t].valid then
      held[t].stale := true;
    end;
  end;
end;

-- END OF RESETS
-- Progress is judged from states that stop resetting, because a reset
-- would otherwise reach a fresh start from any stuck state.

rule "no further reset"
  !resets_over
==>
begin
  resets_over := true;
end;

-- PROPERTIES

invariant "tag owned by one request"
  forall t: Tag do
    (held[t].valid & !held[t].stale & !waiting) -> tracker[t].busy
  end;

invariant "slot half owned by one request"
  forall a: Tag do forall b: Tag do
    (a != b & tracker[a].busy & tracker[b].busy)
      -> !(tracker[a].slot = tracker[b].slot & tracker[a].half = tracker[b].half)
  end end;

liveness "a descriptor is written"
  resets_over & next = 0 & forall k: Slot do !rob[k].busy end & !waiting;

cover "every tag in flight"
  forall t: Tag do tracker[t].busy end;

cover "old line dropped after reset"
  dropped;

cover "tag reused after an old line was dropped"
  dropped & exists t: Tag do tracker[t].busy & held[t].valid & !held[t].stale end;
