const
  TAGS: 3;
  SLOTS: 2;
  QUEUE: 2;       -- block queue entries
  BUFFERS: 4;     -- staging buffers of each slice
  SEQUENCE: 8;    -- block sequence numbers
  REGISTERS: 2;   -- register writes of a block, one per row
  STALE: 32;      -- data of a line requested before the last reset
  FAULT: 0;       -- planted fault, 0 for none

type
  Tag: 0..TAGS-1;
  Answer: 0..TAGS;   -- TAGS when the L1 returns nothing
  Slot: 0..SLOTS-1;
  Sequence: 0..SEQUENCE-1;
  Buffer: 0..BUFFERS-1;
  Row: 0..1;
  Half: 0..1;
  Line: 0..STALE-1;  -- block, row and half of a line
  Data: 0..STALE;
  Count: 0..2;
  Register: 0..REGISTERS-1;
  Bypass: enum { NONE, DIRECT, PARTNER };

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
    block: Sequence;
    row: Row;
    due: Count;            -- lines still to come
    commanded: boolean;
    data: RowData;
  end;

  RowRegister: record
    valid: boolean;
    block: Sequence;
    row: Row;
    data: RowData;
  end;

  MergeRegister: record
    valid: boolean;
    half: Half;
    data: Data;
  end;

  Command: record
    valid: boolean;
    block: Sequence;
  end;

  Staging: record
    pending: boolean;
    block: Sequence;
    rows: array [Row] of boolean;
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
    tail: Sequence;         -- next block to push into the block queue
    next_valid: boolean;    -- next block register, holds block tail - 1
    row_valid: boolean;
    row_block: Sequence;
    row: Row;
    second: boolean;        -- upper line of a two-line row is next
    row_slot: Slot;

    -- sequencer
    next: Sequence;         -- next block to command
    released_q: Sequence;
    mask: array [Sequence] of boolean;
    command: Command;

    -- slices
    staging: array [Buffer] of Staging;
    out_buffer: Buffer;
    out_register: Register;
    follow: boolean;        -- a register was given in the cycle before
    released: Sequence;     -- blocks whose last register is out

    -- checks
    resets_over: boolean;
    live: 0..SEQUENCE;      -- blocks from released_q to tail
    finished: boolean;
    bypassed: boolean;
    partnered: boolean;
    held_back: boolean;
    early_idle: boolean;
    interleaved: boolean;
    group_start: boolean;
    early_slot: boolean;
  end;

var
  s: State;

-- WORKLOAD
-- A descriptor of four blocks, repeated, so that block n is of kind n mod 4
-- and goes to buffer n mod 4. Kind 0 is a one-line row then a two-line row,
-- kind 1 the reverse, kind 2 lies wholly outside the surface, and kind 3 has
-- row 0 outside and a one-line row 1.

function Kind(b: Sequence): 0..3;
begin
  return b % 4;
end;

function RowLines(b: Sequence; r: Row): Count;
begin
  switch Kind(b)
    case 0: if r = 0 then return 1; else return 2; end;
    case 1: if r = 0 then return 2; else return 1; end;
    case 2: return 0;
    else if r = 0 then return 0; else return 1; end;
  end;
end;

function HasRows(b: Sequence): boolean;
begin
  return Kind(b) != 2;
end;

function FirstRow(b: Sequence): Row;
begin
  if Kind(b) = 3 then return 1; else return 0; end;
end;

function LineOf(b: Sequence; r: Row; h: Half): Line;
begin
  return 4 * b + 2 * r + h;
end;

function BufferOf(b: Sequence): Buffer;
begin
  return b % BUFFERS;
end;

function Distance(a: Sequence; b: Sequence): Sequence;
begin
  return (a + SEQUENCE - b) % SEQUENCE;
end;

-- FUNCTIONS

function Eligible(k: Slot): boolean;
begin
  return s.rob[k].busy & s.rob[k].due = 0 & s.rob[k].commanded;
end;

function AnyEligible(): boolean;
begin
  return exists k: Slot do Eligible(k) end;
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
  return forall r: Row do s.staging[b].rows[r] end;
end;

function InRob(b: Sequence): boolean;
begin
  return (exists k: Slot do s.rob[k].busy & s.rob[k].block = b end)
       | (s.read.valid & s.read.block = b)
       | (s.output.valid & s.output.block = b);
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

  n.tail := 0;
  n.next_valid := false;
  n.row_valid := false;
  undefine n.row_block;
  undefine n.row;
  undefine n.second;
  undefine n.row_slot;

  n.next := 0;
  n.released_q := 0;
  for b: Sequence do
    n.mask[b] := false;
  end;
  undefine n.command;
  n.command.valid := false;

  for b: Buffer do
    undefine n.staging[b];
    n.staging[b].pending := false;
  end;
  n.out_buffer := 0;
  n.out_register := 0;
  n.follow := false;
  n.released := 0;

  n.live := 0;
  n.finished := false;
  n.bypassed := false;
  n.partnered := false;
  n.held_back := false;
  n.early_idle := false;
  n.interleaved := false;
  n.group_start := false;
  n.early_slot := false;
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
-- the tag the L1 returns, l1_req_ready, a BLU reset, the eligible slot the
-- drain picks, and whether the L1 raises l1_idle in the cycle of its last
-- return.

ruleset answer: Answer; ready: boolean; reset: boolean; pick: Slot; early: boolean do
rule "cycle"
  Returned(answer)
  & (!reset | !s.resets_over)
  & (!early | (answer != TAGS & OnlyHeld(answer)))
  & ((reset & pick = 0) | (!reset & (Eligible(pick) | (pick = 0 & !AnyEligible()))))
==>
var
  n: State;
  port_valid: boolean;
  port_data: Data;
  take: boolean;
  waiting: boolean;
  room: boolean;
  bypass: Bypass;
  direct: RowRegister;
  tag: Tag;
  slot: Slot;
  half: Half;
  block: Sequence;
  buffer: Buffer;
  row: Row;
  start: boolean;
  free_limit: 0..BUFFERS+1;
  port_free: boolean;
  send: boolean;
  line_last: boolean;
  row_last: boolean;
  finish: boolean;
  next_take: boolean;
  advance: boolean;
  new_tag: Tag;
  new_slot: Slot;
  fire: boolean;
begin
  n := s;
  n.finished := false;
  n.bypassed := false;
  n.partnered := false;
  n.held_back := false;
  n.interleaved := false;
  n.group_start := false;
  n.early_slot := false;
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

  -- TRACKER LOOKUP, BYPASS AND ROB WRITE
  waiting := AnyEligible();
  bypass := NONE;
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

    room := !waiting;
    if FAULT != 4 then   -- fault 4 bypasses rows of blocks without a command
      room := room & s.mask[block];
    end;

    -- A read made in the cycle before loads the ROB output register at this
    -- edge, so the line is written instead and its row drained later.
    if room & s.read.valid & s.rob[slot].due = 1 then
      n.held_back := true;
    end;
    if FAULT = 3 then   -- fault 3 lets a one-line row pass a read
      room := room & (!s.read.valid | RowLines(block, row) = 1);
    else
      room := room & !s.read.valid;
    end;

    if room & RowLines(block, row) = 1 then
      bypass := DIRECT;
      n.bypassed := true;
      direct.valid := true;
      direct.block := block;
      direct.row := row;
      direct.data[half] := s.returned.data;
      if FAULT != 5 then   -- fault 5 keeps the slot of a bypassed row
        undefine n.rob[slot];
        n.rob[slot].busy := false;
      end;
    elsif room & s.rob[slot].due = 1 then
      bypass := PARTNER;
      n.partnered := true;
      n.read.valid := true;
      n.read.block := block;
      n.read.row := row;
      n.read.data := s.rob[slot].data;
      n.merge.valid := true;
      n.merge.half := half;
      n.merge.data := s.returned.data;
      undefine n.rob[slot];
      n.rob[slot].busy := false;
    else
      n.rob[slot].data[half] := s.returned.data;
      n.rob[slot].due := s.rob[slot].due - 1;
    end;
  end;

  -- DRAIN READ
  -- A partner read only happens with no eligible row, so the port is free.
  if waiting then
    assert !(s.returned.valid & s.tracker[s.returned.tag].slot = pick) "slot read and written in one cycle";
    n.read.valid := true;
    n.read.block := s.rob[pick].block;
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

  -- COMMANDED BITS
  if FAULT != 9 then   -- fault 9 loads the bit only at allocation
    for k: Slot do
      if n.rob[k].busy & s.command.valid then
        if n.rob[k].block = s.command.block then
          n.rob[k].commanded := true;
        end;
      end;
    end;
  end;

  -- SEQUENCER
  -- Block n takes buffer n mod 4 once block n - 4 is released.
  free_limit := BUFFERS;
  if FAULT = 8 then   -- fault 8 counts a buffer free one block early
    free_limit := BUFFERS + 1;
  end;
  start := s.next != s.tail & Distance(s.next, s.released) < free_limit;

  if s.released_q != s.released then
    n.mask[s.released_q] := false;
    n.live := s.live - 1;
  end;
  n.released_q := s.released;

  undefine n.command;
  n.command.valid := false;
  if start then
    n.mask[s.next] := true;
    n.command.valid := true;
    n.command.block := s.next;
    n.next := (s.next + 1) % SEQUENCE;
  end;

  -- ROW STAGE AND REQUEST PORT
  port_free := !s.request.valid | take;
  if port_free then
    undefine n.request;
    n.request.valid := false;
  end;

  send := s.row_valid
        & port_free
        & !s.waiting
        & (exists t: Tag do !s.tracker[t].busy end)
        & (s.second | exists k: Slot do !s.rob[k].busy end);

  finish := false;
  if send then
    block := s.row_block;
    row := s.row;

    for t: Tag do
      if !s.tracker[t].busy then new_tag := t; end;
    end;

    if !s.second then
      for k: Slot do
        if !s.rob[k].busy then new_slot := k; end;
      end;
      n.rob[new_slot].busy := true;
      n.rob[new_slot].block := block;
      n.rob[new_slot].row := row;
      n.rob[new_slot].due := RowLines(block, row);
      n.rob[new_slot].commanded := s.mask[block];
      undefine n.rob[new_slot].data;
      if RowLines(block, row) = 2 then
        n.row_slot := new_slot;
      end;
      if !s.mask[block] then
        n.early_slot := true;
      end;
    else
      new_slot := s.row_slot;
      undefine n.row_slot;
    end;

    n.tracker[new_tag].busy := true;
    n.tracker[new_tag].slot := new_slot;
    n.tracker[new_tag].half := (s.second ? 1 : 0);

    n.request.valid := true;
    n.request.tag := new_tag;
    n.request.line := LineOf(block, row, (s.second ? 1 : 0));

    line_last := s.second | RowLines(block, row) = 1;
    row_last := row = 1;
    finish := line_last & row_last;
    if line_last & !row_last then
      n.row := row + 1;
      n.second := false;
    elsif !line_last then
      n.second := true;
    end;
  end;

  -- BLOCK STAGE
  -- A block is pushed into the block queue ahead of its first request, so
  -- its command can come before any of its rows has a slot.
  next_take := s.next_valid & (!s.row_valid | finish);
  if next_take then
    block := (s.tail + SEQUENCE - 1) % SEQUENCE;
    n.row_valid := true;
    n.row_block := block;
    n.row := FirstRow(block);
    n.second := false;
  elsif finish then
    n.row_valid := false;
    undefine n.row_block;
    undefine n.row;
    undefine n.second;
  end;

  advance := Distance(s.tail, s.next) < QUEUE & (!s.next_valid | next_take);
  if advance then
    assert s.live < SEQUENCE "sequence number in use twice";
    n.live := n.live + 1;
    n.next_valid := HasRows(s.tail);
    n.tail := (s.tail + 1) % SEQUENCE;
  elsif next_take then
    n.next_valid := false;
  end;

  -- SLICE OUTPUT
  -- Registers of a block leave in order, register k once row k is in. A
  -- block that follows straight on starts with its first row. Otherwise it
  -- waits for all its rows.
  buffer := s.out_buffer;
  fire := false;
  if s.staging[buffer].pending then
    if s.out_register = 0 then
      fire := Filled(buffer) | (s.follow & s.staging[buffer].rows[0]);
    else
      fire := s.staging[buffer].rows[s.out_register];
    end;
  end;
  n.follow := fire;

  if fire then
    block := s.staging[buffer].block;
    if s.out_register = 0 then
      assert block = s.released "block given out of order";
      n.group_start := !Filled(buffer);
    end;
    if s.out_register = REGISTERS - 1 then
      assert !InRob(block) "row left in the ROB after its block";
      undefine n.staging[buffer];
      n.staging[buffer].pending := false;
      n.out_buffer := (buffer + 1) % BUFFERS;
      n.out_register := 0;
      n.released := (s.released + 1) % SEQUENCE;
      n.finished := true;
    else
      n.out_register := s.out_register + 1;
    end;
  end;

  -- SLICE COMMAND
  if s.command.valid then
    block := s.command.block;
    buffer := BufferOf(block);
    assert !s.staging[buffer].pending "command for a buffer still in use";
    n.staging[buffer].pending := true;
    n.staging[buffer].block := block;
    for r: Row do
      n.staging[buffer].rows[r] := RowLines(block, r) = 0 & FAULT != 7;   -- fault 7 leaves rows outside unmarked
    end;
  end;

  -- SLICE ROW WRITE AND CHECKS
  if s.output.valid then
    block := s.output.block;
    buffer := BufferOf(block);
    row := s.output.row;
    assert s.staging[buffer].pending & s.staging[buffer].block = block
      "row for a buffer that is not filling with its block";
    assert !s.staging[buffer].rows[row] "row sent twice";
    for h: Half do
      if h < RowLines(block, row) then
        assert s.output.data[h] = LineOf(block, row, h) "row holds another line";
      end;
    end;
    n.staging[buffer].rows[row] := true;
    if block != s.released & s.staging[BufferOf(s.released)].pending then
      n.interleaved := !Filled(BufferOf(s.released));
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

-- The bit of a slot lags the mask only in the cycle in which its block's
-- command is in the command register.
invariant "commanded bit against the drain mask"
  forall k: Slot do
    s.rob[k].busy ->
      (s.rob[k].commanded -> s.mask[s.rob[k].block])
      & ((s.mask[s.rob[k].block] & !s.rob[k].commanded)
           -> (s.command.valid & s.command.block = s.rob[k].block))
  end;

liveness "a block is written"
  s.finished & s.resets_over;

cover "tracker and ROB full"
  (forall t: Tag do s.tracker[t].busy end) & (forall k: Slot do s.rob[k].busy end);

cover "four blocks staged"
  forall b: Buffer do s.staging[b].pending end;

cover "one-line bypass"
  s.bypassed;

cover "partner read"
  s.partnered;

cover "bypass held back by a read"
  s.held_back;

cover "slot allocated before its command"
  s.early_slot;

cover "rows of two blocks interleaved"
  s.interleaved;

cover "block started on its first row"
  s.group_start;

cover "clipped block written"
  s.finished & Kind((s.released + SEQUENCE - 1) % SEQUENCE) = 2;

cover "old line dropped after reset"
  s.waiting & exists t: Tag do s.held[t].valid & s.held[t].stale end;

cover "l1_idle raised in the last return cycle"
  s.early_idle;
