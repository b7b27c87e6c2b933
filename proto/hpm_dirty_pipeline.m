const
  SLOTS: 2;
  LINES: 2;
  LANES: 2;
  WRITES: 2;
  PASS_LIMIT: 3;

  -- registers from the pins to the slot match register (ingress, strip, snoop, match)
  DEPTH: 4;

  -- design rules, each can be turned off to show why it is needed
  RECHECK_AT_GRANT: true;
  REQUESTED_AT_DIRTY: true;
  CLEAR_AT_PRESENT: true;

type
  -- slot s migrates page s
  SlotId: scalarset(SLOTS);
  LineId: scalarset(LINES);
  LaneId: scalarset(LANES);
  Stage: 1..DEPTH;
  PassCount: 1..PASS_LIMIT;
  WriteCount: 0..WRITES;
  Lines: array [LineId] of boolean;

  WriteRecord: record
    valid: boolean;
    page: SlotId;
    line: LineId;
    hit: boolean;
  end;
  WriteRecords: array [LaneId] of WriteRecord;

  Phase: enum { Copy, Waiting, Committing, Committed, Aborted };
  CopyState: enum { NotCopied, Presented, Flight, Written };
  LineCopy: record
    state: CopyState;
    fresh: boolean;
  end;
  Slot: record
    phase: Phase;
    pass: PassCount;
    requested: Lines;
    dirty: Lines;
    todo: Lines;
    copy: array [LineId] of LineCopy;
  end;
  Slots: array [SlotId] of Slot;

  Step: enum { Pins, Edge };

var
  step: Step;
  pins: WriteRecords;
  pipe: array [Stage] of WriteRecords;
  slots: Slots;
  writes_left: WriteCount;

  rq_valid: boolean;
  rq_slot: SlotId;
  rq_line: LineId;

  -- accepted read, only used when the dirty bit is cleared on acceptance
  accepted_valid: boolean;
  accepted_slot: SlotId;
  accepted_line: LineId;

  cmt_req: boolean;
  cmt_slot: SlotId;
  cmt_ack: boolean;

function tracking(phase: Phase): boolean;
begin
  return phase = Copy | phase = Waiting;
end;

function redirected(phase: Phase): boolean;
begin
  return phase = Committing | phase = Committed;
end;

function in_flight(slot: Slot): boolean;
begin
  return exists l: LineId do
    slot.copy[l].state = Presented | slot.copy[l].state = Flight
  end;
end;

function has_todo(slot: Slot): boolean;
begin
  return exists l: LineId do slot.todo[l] end;
end;

function has_dirty(slot: Slot): boolean;
begin
  return exists l: LineId do slot.dirty[l] end;
end;

-- issue and grant are never stalled while a slot is eligible
function can_issue(ready: boolean): boolean;
begin
  return (!rq_valid | ready) &
         (exists s: SlotId do slots[s].phase = Copy & has_todo(slots[s]) end);
end;

function can_grant(): boolean;
begin
  return !cmt_req & !cmt_ack & (exists s: SlotId do slots[s].phase = Waiting end);
end;

function choices_valid(ready: boolean; issue_slot: SlotId; issue_line: LineId; grant_slot: SlotId): boolean;
begin
  return (rq_valid | !ready) &
         (!can_issue(ready) | (slots[issue_slot].phase = Copy & slots[issue_slot].todo[issue_line])) &
         (!can_grant() | slots[grant_slot].phase = Waiting);
end;

procedure clear_record(var r: WriteRecord);
begin
  undefine r;
  r.valid := false;
end;

-- pass over with lines dirty: next pass, or abort at the limit
procedure next_pass(var slot: Slot; dirty: Lines);
begin
  if slot.pass = PASS_LIMIT then
    undefine slot;
    slot.phase := Aborted;
  else
    slot.pass := slot.pass + 1;
    slot.todo := dirty;
    slot.phase := Copy;
  end;
end;

procedure edge(ready: boolean; complete: boolean; complete_slot: SlotId; complete_line: LineId;
               ack_move: boolean; issue_slot: SlotId; issue_line: LineId; grant_slot: SlotId);
var old: Slots;
var old_req: boolean;
var old_ack: boolean;
var old_cmt_slot: SlotId;
var phase: Phase;
var accepted: boolean;
var issue: boolean;
var grant: boolean;
var set_bits: array [SlotId] of Lines;
var clear_bits: array [SlotId] of Lines;
var s: SlotId;
var l: LineId;
begin
  old := slots;
  accepted := rq_valid & ready;

  issue := can_issue(ready);
  grant := can_grant();
  old_req := cmt_req;
  old_ack := cmt_ack;
  if cmt_req then
    old_cmt_slot := cmt_slot;
  end;

  -- dirty set and clear requests of this edge
  for s2: SlotId do
    for l2: LineId do
      set_bits[s2][l2] := false;
      clear_bits[s2][l2] := false;
    end;
  end;
  for k: LaneId do
    if pipe[DEPTH][k].valid then
      s := pipe[DEPTH][k].page;
      l := pipe[DEPTH][k].line;
      if pipe[DEPTH][k].hit & tracking(old[s].phase) then
        if !REQUESTED_AT_DIRTY | old[s].requested[l] then
          set_bits[s][l] := true;
        end;
      end;
    end;
  end;
  if issue & CLEAR_AT_PRESENT then
    clear_bits[issue_slot][issue_line] := true;
  end;
  if accepted_valid then
    clear_bits[accepted_slot][accepted_line] := true;
  end;

  -- read accepted: its data is far memory before this edge's write
  if accepted then
    slots[rq_slot].copy[rq_line].state := Flight;
    slots[rq_slot].copy[rq_line].fresh := true;
  end;
  if !CLEAR_AT_PRESENT & accepted then
    accepted_valid := true;
    accepted_slot := rq_slot;
    accepted_line := rq_line;
  else
    accepted_valid := false;
    undefine accepted_slot;
    undefine accepted_line;
  end;

  -- near write accepted
  if complete then
    slots[complete_slot].copy[complete_line].state := Written;
  end;

  -- read request register
  if issue then
    rq_valid := true;
    rq_slot := issue_slot;
    rq_line := issue_line;
    slots[issue_slot].requested[issue_line] := true;
    slots[issue_slot].todo[issue_line] := false;
    slots[issue_slot].copy[issue_line].state := Presented;
    undefine slots[issue_slot].copy[issue_line].fresh;
  elsif accepted then
    rq_valid := false;
    undefine rq_slot;
    undefine rq_line;
  end;

  -- dirty bits, a set wins over a clear
  for s2: SlotId do
    if tracking(old[s2].phase) then
      for l2: LineId do
        slots[s2].dirty[l2] := (old[s2].dirty[l2] & !clear_bits[s2][l2]) | set_bits[s2][l2];
      end;
    end;
  end;

  -- pass end test
  for s2: SlotId do
    if old[s2].phase = Copy & !has_todo(old[s2]) & !in_flight(old[s2]) then
      if has_dirty(old[s2]) then
        next_pass(slots[s2], old[s2].dirty);
      else
        slots[s2].phase := Waiting;
      end;
    end;
  end;

  -- commit grant and request register
  if grant then
    if RECHECK_AT_GRANT & has_dirty(old[grant_slot]) then
      next_pass(slots[grant_slot], old[grant_slot].dirty);
    else
      for l2: LineId do
        if old[grant_slot].copy[l2].state != Written then
          error "commit before every line is written near";
        end;
        if !old[grant_slot].copy[l2].fresh then
          error "commit with a stale near copy";
        end;
      end;
      slots[grant_slot].phase := Committing;
      cmt_req := true;
      cmt_slot := grant_slot;
    end;
  end;

  -- commit handshake, the slot frees on the acknowledge
  if old_req & old_ack then
    if old[old_cmt_slot].phase != Committing then
      error "acknowledge for a slot that is not committing";
    end;
    slots[old_cmt_slot].phase := Committed;
    cmt_req := false;
    undefine cmt_slot;
  elsif old_req & !old_ack & ack_move then
    cmt_ack := true;
  elsif !old_req & old_ack & ack_move then
    cmt_ack := false;
  end;

  -- Far memory takes the write of pin cycle t at the end of t+4, after a read accepted
  -- in t+4. A commit first presented up to t+5 sends the write near instead.
  for k: LaneId do
    if pipe[4][k].valid then
      s := pipe[4][k].page;
      l := pipe[4][k].line;
      if !redirected(slots[s].phase) & slots[s].phase != Aborted then
        if slots[s].copy[l].state = Flight | slots[s].copy[l].state = Written then
          slots[s].copy[l].fresh := false;
          if !slots[s].dirty[l] then
            error "write after a read of its line left the dirty bit clear at the end of t+4";
          end;
        end;
      end;
    end;
  end;

  -- idle fields
  for s2: SlotId do
    if slots[s2].phase = Committed | slots[s2].phase = Aborted then
      phase := slots[s2].phase;
      undefine slots[s2];
      slots[s2].phase := phase;
    end;
  end;

  -- record pipeline, the slot match register compares against the slot table
  for k: LaneId do
    if pipe[DEPTH - 1][k].valid then
      pipe[DEPTH][k] := pipe[DEPTH - 1][k];
      s := pipe[DEPTH - 1][k].page;
      l := pipe[DEPTH - 1][k].line;
      pipe[DEPTH][k].hit := tracking(old[s].phase) & (REQUESTED_AT_DIRTY | old[s].requested[l]);
    else
      clear_record(pipe[DEPTH][k]);
    end;
  end;
  for i: Stage do
    if i < DEPTH & i > 1 then
      pipe[DEPTH + 1 - i] := pipe[DEPTH - i];
    end;
  end;
  pipe[1] := pins;
  for k: LaneId do
    clear_record(pins[k]);
  end;
  step := Pins;
end;

startstate "reset"
begin
  step := Pins;
  for k: LaneId do
    clear_record(pins[k]);
    for i: Stage do
      clear_record(pipe[i][k]);
    end;
  end;
  for s: SlotId do
    slots[s].phase := Copy;
    slots[s].pass := 1;
    for l: LineId do
      slots[s].requested[l] := false;
      slots[s].dirty[l] := false;
      slots[s].todo[l] := true;
      slots[s].copy[l].state := NotCopied;
      undefine slots[s].copy[l].fresh;
    end;
  end;
  writes_left := WRITES;
  rq_valid := false;
  undefine rq_slot;
  undefine rq_line;
  accepted_valid := false;
  undefine accepted_slot;
  undefine accepted_line;
  cmt_req := false;
  undefine cmt_slot;
  cmt_ack := false;
end;

-- write records at the pins
rule "no record"
  step = Pins
==>
begin
  step := Edge;
end;

ruleset k: LaneId; p: SlotId; l: LineId do
  rule "one record"
    step = Pins & writes_left >= 1
  ==>
  begin
    pins[k].valid := true;
    pins[k].page := p;
    pins[k].line := l;
    writes_left := writes_left - 1;
    step := Edge;
  end;
end;

ruleset a: LaneId; b: LaneId; pa: SlotId; la: LineId; pb: SlotId; lb: LineId do
  rule "two records"
    step = Pins & writes_left >= 2 & a != b
  ==>
  begin
    pins[a].valid := true;
    pins[a].page := pa;
    pins[a].line := la;
    pins[b].valid := true;
    pins[b].page := pb;
    pins[b].line := lb;
    writes_left := writes_left - 2;
    step := Edge;
  end;
end;

-- clock edge with the link, near write and controller inputs of the cycle
ruleset ready: boolean; ack_move: boolean; issue_slot: SlotId; issue_line: LineId; grant_slot: SlotId do
  rule "edge"
    step = Edge & choices_valid(ready, issue_slot, issue_line, grant_slot)
  ==>
  begin
    edge(ready, false, issue_slot, issue_line, ack_move, issue_slot, issue_line, grant_slot);
  end;

  ruleset complete_slot: SlotId; complete_line: LineId do
    rule "edge with a near write"
      step = Edge & choices_valid(ready, issue_slot, issue_line, grant_slot) &
      slots[complete_slot].phase = Copy & slots[complete_slot].copy[complete_line].state = Flight
    ==>
    begin
      edge(ready, true, complete_slot, complete_line, ack_move, issue_slot, issue_line, grant_slot);
    end;
  end;
end;

invariant "a stale copy is dirty or about to be copied again"
  forall s: SlotId do
    tracking(slots[s].phase) ->
      forall l: LineId do
        ((slots[s].copy[l].state = Flight | slots[s].copy[l].state = Written) &
         !slots[s].copy[l].fresh) ->
          (slots[s].dirty[l] | slots[s].todo[l])
      end
  end;

invariant "a committed page reads its latest data near"
  forall s: SlotId do
    slots[s].phase = Committing ->
      forall l: LineId do slots[s].copy[l].state = Written & slots[s].copy[l].fresh end
  end;

liveness "every migration ends"
  forall s: SlotId do slots[s].phase = Committed | slots[s].phase = Aborted end;
