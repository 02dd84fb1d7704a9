const
  TAGS: 3;
  SLOTS: 2;
  QUEUE: 2;       -- block queue entries
  REGISTERS: 2;   -- register writes of a block at the slices
  STALE: 6;       -- data of a line requested before the last reset
  FAULT: 0;       -- planted fault, 0 for none

type
  Tag: 0..TAGS-1;
  Answer: 0..TAGS;   -- TAGS when the L1 returns nothing
  Slot: 0..SLOTS-1;
  Block: 0..2;
  Buffer: 0..1;
  Row: 0..1;
  Half: 0..1;
  Line: 0..5;
  Step: 0..6;        -- address generator step, 6 queues the clipped block
  Data: 0..STALE;
  Count: 0..2;
  Bypass: enum { NONE, DIRECT, PARTNER };
  BufferState: enum { FREE, FILL, OUTPUT };

  Request: record
    valid: boolean;
    tag: Tag;
    line: Line;
  end;

  Held: record
    valid: boolean;
    line: Line;
    stale: boolean;
  end;

  ReturnRegister: record
    valid: boolean;
    tag: Tag;
    data: Data;
  end;

  Entry: record
    busy: boolean;
    slot: Slot;
    half: Half;
  end;

  RowData: array [Half] of Data;

  RobSlot: record
    busy: boolean;
    block: Block;
    row: Row;
    due: Count;   -- lines still to come
    data: RowData;
  end;

  RowRegister: record
    valid: boolean;
    block: Block;
    buffer: Buffer;
    row: Row;
    data: RowData;
  end;

  MergeRegister: record
    valid: boolean;
    half: Half;
    data: Data;
  end;

  Staging: record
    state: BufferState;
    block: Block;
    rows: array [Row] of boolean;
    left: 0..REGISTERS;
  end;

  State: record
    -- L1
    held: array [Tag] of Held;
    idle_before: boolean;   -- used by the lagging l1_idle fault only

    -- ports
    request: Request;
    idle: boolean;          -- l1_idle port register
    waiting: boolean;
    returned: ReturnRegister;

    -- tracker and ROB
    tracker: array [Tag] of Entry;
    rob: array [Slot] of RobSlot;
    read: RowRegister;      -- ROB read data, one cycle after the read
    merge: MergeRegister;   -- completing line waiting for its partner
    output: RowRegister;    -- ROB output register

    -- address generator
    next: Step;
    row_slot: Slot;
    queued: 0..QUEUE;

    -- drain and sequencer
    head: Block;
    head_buffer: Buffer;
    issued: Count;
    commanded: Count;

    -- slices
    staging: array [Buffer] of Staging;
    output_next: Buffer;

    -- checks
    resets_over: boolean;
    expect: Block;
    finished: boolean;
    bypassed: boolean;
    held_back: boolean;
    early_idle: boolean;
  end;

var
  s: State;

-- WORKLOAD
-- Block 0 is a one-line row then a two-line row, block 1 the reverse, and
-- block 2 lies wholly outside the surface. Lines are numbered in request
-- order, lower line of a row first.

function StepBlock(l: Step): Block;
begin
  if l < 3 then return 0; elsif l < 6 then return 1; else return 2; end;
end;

function StepRow(l: Step): Row;
begin
  switch l
    case 0, 3, 4: return 0;
    else return 1;
  end;
end;

function StepHalf(l: Step): Half;
begin
  switch l
    case 2, 4: return 1;
    else return 0;
  end;
end;

function BlockStart(l: Step): boolean;
begin
  return l = 0 | l = 3 | l = 6;
end;

function Rows(b: Block): Count;
begin
  if b = 2 then return 0; else return 2; end;
end;

function RowLines(b: Block; r: Row): Count;
begin
  if (b = 0) = (r = 0) then return 1; else return 2; end;
end;

function FirstLine(b: Block; r: Row): Line;
begin
  return 3 * b + (1 + b) * r;
end;

function NextWithRows(b: Block): Block;
begin
  if b = 0 then return 1; else return 0; end;
end;

-- HELPERS

function Complete(k: Slot): boolean;
begin
  return s.rob[k].busy & s.rob[k].due = 0 & s.rob[k].block = s.head;
end;

function AnyComplete(): boolean;
begin
  return exists k: Slot do Complete(k) end;
end;

function OnlyHeld(t: Tag): boolean;
begin
  return forall u: Tag do s.held[u].valid = (u = t) end;
end;

function L1Idle(): boolean;
begin
  return forall u: Tag do !s.held[u].valid end;
end;

function Returned(a: Answer): boolean;
begin
  if a = TAGS then return true; end;
  return s.held[a].valid;
end;

function Filled(b: Buffer): boolean;
begin
  return forall r: Row do s.staging[b].rows[r] | r >= Rows(s.staging[b].block) end;
end;

procedure ResetBlu(var n: State);
begin
  undefine n.request;
  n.request.valid := false;
  n.waiting := (FAULT != 2);   -- fault 2 leaves out the l1_idle wait
  undefine n.returned;
  n.returned.valid := false;

  for t: Tag do
    undefine n.tracker[t];
    n.tracker[t].busy := false;
  end;
  for k: Slot do
    undefine n.rob[k];
    n.rob[k].busy := false;
  end;
  undefine n.read;
  n.read.valid := false;
  undefine n.merge;
  n.merge.valid := false;
  undefine n.output;
  n.output.valid := false;

  n.next := 0;
  undefine n.row_slot;
  n.queued := 0;
  n.head := 0;
  n.head_buffer := 0;
  n.issued := 0;
  n.commanded := 0;

  for b: Buffer do
    undefine n.staging[b];
    n.staging[b].state := FREE;
  end;
  n.output_next := 0;

  n.expect := 0;
  n.finished := false;
  n.bypassed := false;
  n.held_back := false;
  n.early_idle := false;
end;

startstate
begin
  ResetBlu(s);
  for t: Tag do
    undefine s.held[t];
    s.held[t].valid := false;
  end;
  s.idle_before := false;
  s.idle := false;
  s.resets_over := false;
end;

-- CYCLE
-- One firing is one clock edge. The parameters are the inputs of the cycle:
-- the tag the L1 returns, l1_req_ready, a BLU reset, the complete row the
-- drain picks, and whether the L1 raises l1_idle in the cycle of its last
-- return.

ruleset answer: Answer; ready: boolean; reset: boolean; pick: Slot; early: boolean do
rule "cycle"
  Returned(answer)
  & (!reset | !s.resets_over)
  & (!early | (answer != TAGS & OnlyHeld(answer)))
  & ((reset & pick = 0) | (!reset & (Complete(pick) | (pick = 0 & !AnyComplete()))))
==>
var
  n: State;
  port_valid: boolean;
  port_data: Data;
  take: boolean;
  bypass: Bypass;
  direct: RowRegister;
  written: boolean;
  write_slot: Slot;
  tag: Tag;
  slot: Slot;
  half: Half;
  block: Block;
  buffer: Buffer;
  row: Row;
  allowed: boolean;
  drained: boolean;
  pop: boolean;
  command: boolean;
  push: boolean;
  new_tag: Tag;
  new_slot: Slot;
begin
  n := s;
  n.finished := false;
  n.bypassed := false;
  n.held_back := false;
  n.early_idle := early & s.waiting;

  -- L1 RETURN AND IDLE
  port_valid := answer != TAGS;
  if port_valid then
    if s.held[answer].stale then
      port_data := STALE;
    else
      port_data := s.held[answer].line;
    end;
    undefine n.held[answer];
    n.held[answer].valid := false;
  end;

  if FAULT = 6 then   -- fault 6 lags l1_idle by a cycle
    n.idle := s.idle_before | early;
    n.idle_before := L1Idle();
  else
    n.idle := L1Idle() | early;
  end;

  -- L1 REQUEST TAKE
  -- l1_req_valid is gated low in reset, so nothing is taken at a reset edge.
  take := s.request.valid & ready & !reset;
  if take then
    assert !s.held[s.request.tag].valid "tag in flight twice";
    n.held[s.request.tag].valid := true;
    n.held[s.request.tag].line := s.request.line;
    n.held[s.request.tag].stale := false;
    if FAULT = 1 then   -- fault 1 frees the tag at the take
      n.tracker[s.request.tag].busy := false;
    end;
  end;

  -- BLU RESET
  if reset then
    ResetBlu(n);
    for t: Tag do
      if n.held[t].valid then
        n.held[t].stale := true;
      end;
    end;
    s := n;
    return;
  end;

  -- IDLE GATE
  if s.waiting & s.idle then
    n.waiting := false;
  end;

  -- RETURN REGISTER
  undefine n.returned;
  n.returned.valid := false;
  if port_valid & !s.waiting then
    n.returned.valid := true;
    n.returned.tag := answer;
    n.returned.data := port_data;
  end;

  -- TRACKER LOOKUP AND ROB WRITE
  bypass := NONE;
  written := false;
  undefine n.read;
  n.read.valid := false;
  undefine n.merge;
  n.merge.valid := false;
  undefine direct;
  direct.valid := false;

  if s.returned.valid then
    tag := s.returned.tag;
    assert s.tracker[tag].busy "return for a tag not in flight";
    slot := s.tracker[tag].slot;
    half := s.tracker[tag].half;
    undefine n.tracker[tag];
    n.tracker[tag].busy := false;

    assert s.rob[slot].busy & s.rob[slot].due > 0 "line for a slot that expects none";
    block := s.rob[slot].block;
    row := s.rob[slot].row;

    allowed := s.rob[slot].due = 1 & !AnyComplete();
    if FAULT != 4 then   -- fault 4 bypasses rows of any block
      allowed := allowed & block = s.head & s.commanded > 0;
    end;

    -- A one-line bypass would reach the ROB output register at the same
    -- edge as the data of a read made in the previous cycle, so the line is
    -- written instead and the row waits for the drain.
    if allowed & RowLines(block, row) = 1 & s.read.valid & FAULT != 3 then   -- fault 3 never holds back
      allowed := false;
      n.held_back := true;
    end;

    if allowed & RowLines(block, row) = 1 then
      bypass := DIRECT;
      n.bypassed := true;
      direct.valid := true;
      direct.block := block;
      direct.buffer := s.head_buffer;
      direct.row := row;
      direct.data[half] := s.returned.data;
      if FAULT != 5 then   -- fault 5 keeps the slot of a bypassed row
        undefine n.rob[slot];
        n.rob[slot].busy := false;
      end;
    elsif allowed then
      bypass := PARTNER;
      n.read.valid := true;
      n.read.block := block;
      n.read.buffer := s.head_buffer;
      n.read.row := row;
      n.read.data := s.rob[slot].data;
      n.merge.valid := true;
      n.merge.half := half;
      n.merge.data := s.returned.data;
      undefine n.rob[slot];
      n.rob[slot].busy := false;
    else
      written := true;
      write_slot := slot;
      n.rob[slot].data[half] := s.returned.data;
      n.rob[slot].due := s.rob[slot].due - 1;
    end;
  end;

  -- DRAIN READ
  drained := false;
  if bypass != PARTNER & s.commanded > 0 & Complete(pick) then
    assert !(written & write_slot = pick) "slot read and written in one cycle";
    drained := true;
    n.read.valid := true;
    n.read.block := s.rob[pick].block;
    n.read.buffer := s.head_buffer;
    n.read.row := s.rob[pick].row;
    n.read.data := s.rob[pick].data;
    undefine n.rob[pick];
    n.rob[pick].busy := false;
  end;

  -- ROB OUTPUT REGISTER
  if s.read.valid then
    assert bypass != DIRECT "two rows into the ROB output register";
    n.output := s.read;
    if s.merge.valid then
      n.output.data[s.merge.half] := s.merge.data;
    end;
  elsif bypass = DIRECT then
    n.output := direct;
  else
    undefine n.output;
    n.output.valid := false;
  end;

  -- BLOCK QUEUE HEAD
  -- A block with no row is finished once it has its command.
  pop := false;
  if bypass != NONE | drained then
    pop := s.issued + 1 = Rows(s.head);
    n.issued := s.issued + 1;
  elsif Rows(s.head) = 0 & s.commanded > 0 & FAULT != 7 then   -- fault 7 waits for a row
    pop := true;
  end;
  if pop then
    n.head := (s.head + 1) % 3;
    n.head_buffer := 1 - s.head_buffer;
    n.issued := 0;
  end;

  -- SEQUENCER COMMAND
  command := false;
  if s.commanded < s.queued then
    block := (s.head + s.commanded) % 3;
    buffer := (s.head_buffer + s.commanded) % 2;
    if s.staging[buffer].state = FREE then
      command := true;
      n.staging[buffer].state := FILL;
      n.staging[buffer].block := block;
      for r: Row do
        n.staging[buffer].rows[r] := false;
      end;
    end;
  end;

  -- ADDRESS GENERATOR AND REQUEST PORT
  push := false;
  if !s.request.valid | take then
    undefine n.request;
    n.request.valid := false;
  end;

  if s.next = 6 then
    if s.queued < QUEUE then
      push := true;
      n.next := 0;
    end;
  elsif (!s.request.valid | take)
        & !s.waiting
        & (exists t: Tag do !s.tracker[t].busy end)
        & (StepHalf(s.next) = 1 | exists k: Slot do !s.rob[k].busy end)
        & (!BlockStart(s.next) | s.queued < QUEUE) then
    for t: Tag do
      if !s.tracker[t].busy then new_tag := t; end;
    end;

    if StepHalf(s.next) = 0 then
      for k: Slot do
        if !s.rob[k].busy then new_slot := k; end;
      end;
      n.rob[new_slot].busy := true;
      n.rob[new_slot].block := StepBlock(s.next);
      n.rob[new_slot].row := StepRow(s.next);
      n.rob[new_slot].due := RowLines(StepBlock(s.next), StepRow(s.next));
      if n.rob[new_slot].due = 2 then
        n.row_slot := new_slot;
      end;
    else
      new_slot := s.row_slot;
      undefine n.row_slot;
    end;

    n.tracker[new_tag].busy := true;
    n.tracker[new_tag].slot := new_slot;
    n.tracker[new_tag].half := StepHalf(s.next);

    n.request.valid := true;
    n.request.tag := new_tag;
    n.request.line := s.next;

    push := BlockStart(s.next);
    n.next := s.next + 1;
  end;

  n.queued := s.queued + (push ? 1 : 0) - (pop ? 1 : 0);
  n.commanded := s.commanded + (command ? 1 : 0) - (pop ? 1 : 0);

  -- SLICE OUTPUT
  for b: Buffer do
    switch s.staging[b].state
      case OUTPUT:
        if s.staging[b].left = 1 then
          undefine n.staging[b];
          n.staging[b].state := FREE;
          n.output_next := 1 - b;
          n.finished := true;
        else
          n.staging[b].left := s.staging[b].left - 1;
        end;
      case FILL:
        if s.output_next = b & Filled(b) then
          undefine n.staging[b].rows;
          n.staging[b].state := OUTPUT;
          n.staging[b].left := REGISTERS;
        end;
      else
    end;
  end;

  -- SLICE ROW WRITE AND CHECKS
  if s.output.valid then
    block := s.output.block;
    buffer := s.output.buffer;
    row := s.output.row;
    assert s.staging[buffer].state = FILL & s.staging[buffer].block = block
      "row for a buffer that is not filling with its block";
    assert !s.staging[buffer].rows[row] "row sent twice";
    assert block = s.expect "row of a later block sent first";
    assert s.output.data[0] = FirstLine(block, row) "row holds another line";
    if RowLines(block, row) = 2 then
      assert s.output.data[1] = FirstLine(block, row) + 1 "row holds another line";
    end;
    n.staging[buffer].rows[row] := true;
    if forall r: Row do r = row | s.staging[buffer].rows[r] end then
      n.expect := NextWithRows(block);
    end;
  end;

  s := n;
end;
end;

-- END OF RESETS
-- Progress is judged from states that stop resetting, because a reset
-- would otherwise reach a fresh start from any stuck state.

rule "no further reset"
  !s.resets_over
==>
begin
  s.resets_over := true;
end;

-- PROPERTIES

invariant "slot half owned by one request"
  forall t: Tag do forall u: Tag do
    (t != u & s.tracker[t].busy & s.tracker[u].busy)
      -> !(s.tracker[t].slot = s.tracker[u].slot & s.tracker[t].half = s.tracker[u].half)
  end end;

invariant "tracker entry on a free slot"
  forall t: Tag do
    s.tracker[t].busy -> s.rob[s.tracker[t].slot].busy
  end;

liveness "a block is written"
  s.finished & s.resets_over;

cover "tracker and ROB full"
  (forall t: Tag do s.tracker[t].busy end) & (forall k: Slot do s.rob[k].busy end);

cover "one-line bypass"
  s.bypassed;

cover "partner read"
  s.merge.valid;

cover "bypass held back by a read"
  s.held_back;

cover "clipped block written"
  exists b: Buffer do s.staging[b].state = OUTPUT & s.staging[b].block = 2 end;

cover "old line dropped after reset"
  s.waiting & exists t: Tag do s.held[t].valid & s.held[t].stale end;

cover "l1_idle raised in the last return cycle"
  s.early_idle;
