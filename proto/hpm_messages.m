const
  SLOTS: 2;
  PAGES: 2;
  LINES: 2;
  FRAMES: 2;
  TAGS: 3;
  CREDITS: 2;
  PASS_LIMIT: 2;
  REQUEST_ENTRIES: 2;
  RESETS: 2;

  -- design rules, each can be turned off to show why it is needed
  RECHECK_AT_GRANT: true;
  DRAIN_UNTIL_EMPTY: true;
  FREE_AFTER_DRAIN: true;
  LATCH_PASS_LINES: true;
  CLEAR_CREDITS_AT_RESET: true;
  CREDIT_DROPPED_RETURNS: true;
  CHECK_CREDIT_COUNT: true;

  -- false: drop a return whose tag is not outstanding, as the RTL does
  UNKNOWN_TAG_IS_ERROR: true;

type
  SlotId: scalarset(SLOTS);
  PageId: scalarset(PAGES);
  LineId: scalarset(LINES);
  FrameId: scalarset(FRAMES);
  TagId: scalarset(TAGS);
  PassCount: 1..PASS_LIMIT;
  TagCount: 0..TAGS;
  ResetCount: 0..RESETS;
  CreditCount: 0..2 * CREDITS;
  Lines: array [LineId] of boolean;

  -- fresh is false once a later write record has reached far memory
  Data: record
    page: PageId;
    line: LineId;
    fresh: boolean;
  end;

  SlotState: enum { Idle, Copy, Waiting, Committing, Aborting };
  Slot: record
    state: SlotState;
    page: PageId;
    frame: FrameId;
    pass: PassCount;
    requested: Lines;
    dirty: Lines;
    todo: Lines;
  end;

  TagState: enum { TagFree, TagPresented, TagOutstanding, TagBuffered };
  Tag: record
    state: TagState;
    slot: SlotId;
    line: LineId;
    data: Data;
  end;

  LinkRead: record
    valid: boolean;
    data: Data;
  end;

  FrameState: enum { FrameFree, FrameUsed, FrameMapped };
  Frame: record
    state: FrameState;
    owner: SlotId;
    near: array [LineId] of Data;
  end;

var
  slots: array [SlotId] of Slot;
  tags: array [TagId] of Tag;
  frames: array [FrameId] of Frame;
  mapped: array [PageId] of boolean;
  map_frame: array [PageId] of FrameId;

  -- link reads issued before the last reset stay in link_old
  link_new: array [TagId] of LinkRead;
  link_old: array [TagId] of LinkRead;
  link_credits: CreditCount;
  credits_due: CreditCount;
  draining: boolean;
  resets_left: ResetCount;

  cmt_req: boolean;
  cmt_slot: SlotId;
  cmt_ack: boolean;

function tag_busy(s: SlotId; l: LineId): boolean;
begin
  return exists t: TagId do
    tags[t].state != TagFree & tags[t].slot = s & tags[t].line = l
  end;
end;

function slot_busy(s: SlotId): boolean;
begin
  return exists t: TagId do tags[t].state != TagFree & tags[t].slot = s end;
end;

function any_dirty(s: SlotId): boolean;
begin
  return exists l: LineId do slots[s].dirty[l] end;
end;

function presented_count(): TagCount;
var n: TagCount;
begin
  n := 0;
  for t: TagId do
    if tags[t].state = TagPresented then
      n := n + 1;
    end;
  end;
  return n;
end;

function page_active(p: PageId): boolean;
begin
  return exists s: SlotId do slots[s].state != Idle & slots[s].page = p end;
end;

procedure free_slot(s: SlotId);
begin
  undefine slots[s];
  slots[s].state := Idle;
end;

procedure free_tag(t: TagId);
begin
  undefine tags[t];
  tags[t].state := TagFree;
end;

procedure abort_slot(s: SlotId);
begin
  slots[s].state := Aborting;
  undefine slots[s].pass;
  undefine slots[s].requested;
  undefine slots[s].dirty;
  undefine slots[s].todo;
end;

procedure next_pass(s: SlotId);
begin
  if slots[s].pass = PASS_LIMIT then
    abort_slot(s);
  else
    slots[s].pass := slots[s].pass + 1;
    slots[s].todo := slots[s].dirty;
    slots[s].state := Copy;
  end;
end;

procedure stale(p: PageId; l: LineId);
begin
  for t: TagId do
    if link_new[t].valid & link_new[t].data.page = p & link_new[t].data.line = l then
      link_new[t].data.fresh := false;
    end;
    if link_old[t].valid & link_old[t].data.page = p & link_old[t].data.line = l then
      link_old[t].data.fresh := false;
    end;
    if tags[t].state = TagBuffered & tags[t].data.page = p & tags[t].data.line = l then
      tags[t].data.fresh := false;
    end;
  end;
  for f: FrameId do
    if !isundefined(frames[f].near[l].page) then
      if frames[f].near[l].page = p & frames[f].near[l].line = l then
        frames[f].near[l].fresh := false;
      end;
    end;
  end;
end;

procedure commit(s: SlotId);
var f: FrameId;
var p: PageId;
begin
  assert !slot_busy(s) "commit before the last near write";
  p := slots[s].page;
  f := slots[s].frame;
  for l: LineId do
    if isundefined(frames[f].near[l].page) then
      error "commit with a line never copied";
    end;
    if frames[f].near[l].page != p | frames[f].near[l].line != l | !frames[f].near[l].fresh then
      error "commit with a stale near copy";
    end;
  end;
  slots[s].state := Committing;
  cmt_req := true;
  cmt_slot := s;
  mapped[p] := true;
  map_frame[p] := f;
  frames[f].state := FrameMapped;
  undefine frames[f].owner;
end;

procedure receive(t: TagId; data: Data; poison: boolean);
var s: SlotId;
begin
  if draining then
    if CREDIT_DROPPED_RETURNS then
      credits_due := credits_due + 1;
    end;
    return;
  end;

  if tags[t].state != TagOutstanding then
    if UNKNOWN_TAG_IS_ERROR then
      error "return for a tag that is not outstanding";
    end;
    credits_due := credits_due + 1;
    return;
  end;
  s := tags[t].slot;

  switch slots[s].state
  case Copy:
    credits_due := credits_due + 1;
    if data.page != slots[s].page | data.line != tags[t].line then
      error "return carries the data of another read";
    end;
    if poison then
      free_tag(t);
      abort_slot(s);
    else
      tags[t].state := TagBuffered;
      tags[t].data := data;
    end;
  case Aborting:
    if CREDIT_DROPPED_RETURNS then
      credits_due := credits_due + 1;
    end;
    free_tag(t);
  else
    error "return for a slot that expects none";
  end;
end;

startstate "reset"
begin
  for s: SlotId do
    free_slot(s);
  end;
  for t: TagId do
    free_tag(t);
    link_new[t].valid := false;
    undefine link_new[t].data;
    link_old[t].valid := false;
    undefine link_old[t].data;
  end;
  for f: FrameId do
    frames[f].state := FrameFree;
    undefine frames[f].owner;
    undefine frames[f].near;
  end;
  for p: PageId do
    mapped[p] := false;
    undefine map_frame[p];
  end;
  link_credits := 0;
  credits_due := CREDITS;
  draining := true;
  resets_left := RESETS;
  cmt_req := false;
  undefine cmt_slot;
  cmt_ack := false;
end;

-- launcher
ruleset s: SlotId; p: PageId; f: FrameId do
  rule "launch"
    slots[s].state = Idle & !mapped[p] & !page_active(p) & frames[f].state = FrameFree
  ==>
  begin
    slots[s].state := Copy;
    slots[s].page := p;
    slots[s].frame := f;
    slots[s].pass := 1;
    for l: LineId do
      slots[s].requested[l] := false;
      slots[s].dirty[l] := false;
      slots[s].todo[l] := true;
    end;
    frames[f].state := FrameUsed;
    frames[f].owner := s;
    undefine frames[f].near;
  end;
end;

-- far read request, marked requested when presented
ruleset s: SlotId; l: LineId; t: TagId do
  rule "read presented"
    !draining & slots[s].state = Copy & tags[t].state = TagFree &
    presented_count() < REQUEST_ENTRIES &
    (slots[s].todo[l] | (!LATCH_PASS_LINES & slots[s].dirty[l]))
  ==>
  begin
    tags[t].state := TagPresented;
    tags[t].slot := s;
    tags[t].line := l;
    slots[s].requested[l] := true;
    slots[s].dirty[l] := false;
    slots[s].todo[l] := false;
  end;
end;

ruleset t: TagId do
  rule "read accepted"
    tags[t].state = TagPresented
  ==>
  begin
    assert !link_new[t].valid "tag already outstanding at the link";
    tags[t].state := TagOutstanding;
    link_new[t].valid := true;
    link_new[t].data.page := slots[tags[t].slot].page;
    link_new[t].data.line := tags[t].line;
    link_new[t].data.fresh := true;
  end;
end;

-- read returns, any order, one credit each
ruleset t: TagId; poison: boolean do
  rule "return"
    link_credits > 0 & link_new[t].valid
  ==>
  var data: Data;
  begin
    link_credits := link_credits - 1;
    data := link_new[t].data;
    link_new[t].valid := false;
    undefine link_new[t].data;
    receive(t, data, poison);
  end;

  rule "late return"
    link_credits > 0 & link_old[t].valid
  ==>
  var data: Data;
  begin
    link_credits := link_credits - 1;
    data := link_old[t].data;
    link_old[t].valid := false;
    undefine link_old[t].data;
    receive(t, data, poison);
  end;
end;

rule "credit pulse"
  credits_due > 0
==>
begin
  credits_due := credits_due - 1;
  link_credits := link_credits + 1;
end;

-- near write
ruleset t: TagId do
  rule "near write accepted"
    tags[t].state = TagBuffered
  ==>
  var s: SlotId;
  var f: FrameId;
  begin
    s := tags[t].slot;
    if slots[s].state != Copy & slots[s].state != Aborting then
      error "near write for a slot that expects none";
    end;
    f := slots[s].frame;
    if frames[f].state != FrameUsed | frames[f].owner != s then
      error "near write into a frame that the migration does not own";
    end;
    frames[f].near[tags[t].line] := tags[t].data;
    free_tag(t);
  end;
end;

-- pass end and abort
ruleset s: SlotId do
  rule "pass end"
    slots[s].state = Copy & !slot_busy(s) &
    !(exists l: LineId do slots[s].todo[l] end)
  ==>
  begin
    if any_dirty(s) then
      next_pass(s);
    elsif !cmt_req & !cmt_ack then
      commit(s);
    else
      slots[s].state := Waiting;
    end;
  end;

  rule "abort done"
    slots[s].state = Aborting & (!FREE_AFTER_DRAIN | !slot_busy(s))
  ==>
  begin
    frames[slots[s].frame].state := FrameFree;
    undefine frames[slots[s].frame].owner;
    free_slot(s);
  end;
end;

-- commit port, four phase, shared by the slots
ruleset s: SlotId do
  rule "commit grant"
    slots[s].state = Waiting & !cmt_req & !cmt_ack
  ==>
  begin
    if RECHECK_AT_GRANT & any_dirty(s) then
      next_pass(s);
    else
      commit(s);
    end;
  end;
end;

rule "commit acknowledge"
  cmt_req & !cmt_ack
==>
begin
  cmt_ack := true;
end;

rule "commit done"
  cmt_req & cmt_ack
==>
begin
  if slots[cmt_slot].state != Committing then
    error "acknowledge for a slot that is not committing";
  end;
  free_slot(cmt_slot);
  cmt_req := false;
  undefine cmt_slot;
end;

rule "acknowledge low"
  !cmt_req & cmt_ack
==>
begin
  cmt_ack := false;
end;

-- write records from the links
-- A record takes effect at one point, where the ordering contract places it;
-- the cycle timing of that point is checked in the pipeline model.
ruleset p: PageId; l: LineId do
  rule "write record"
    true
  ==>
  begin
    if mapped[p] then
      frames[map_frame[p]].near[l].page := p;
      frames[map_frame[p]].near[l].line := l;
      frames[map_frame[p]].near[l].fresh := true;
    else
      stale(p, l);
      for s: SlotId do
        if (slots[s].state = Copy | slots[s].state = Waiting) & slots[s].page = p then
          if slots[s].requested[l] then
            slots[s].dirty[l] := true;
          end;
        end;
      end;
    end;
  end;
end;

-- drain window after reset
rule "drain end"
  draining &
  (!DRAIN_UNTIL_EMPTY | !(exists t: TagId do link_new[t].valid | link_old[t].valid end))
==>
begin
  draining := false;
end;

-- reset of the engine alone; software rebuilds the free frames from the remap table
rule "engine reset"
  resets_left > 0 &
  !(exists t: TagId do link_new[t].valid & link_old[t].valid end)
==>
begin
  for f: FrameId do
    if frames[f].state = FrameUsed then
      frames[f].state := FrameFree;
      undefine frames[f].owner;
    end;
  end;
  for s: SlotId do
    free_slot(s);
  end;
  for t: TagId do
    free_tag(t);
    if link_new[t].valid then
      link_old[t] := link_new[t];
      link_new[t].valid := false;
      undefine link_new[t].data;
    end;
  end;
  if CLEAR_CREDITS_AT_RESET then
    link_credits := 0;
  end;
  credits_due := CREDITS;
  draining := true;
  resets_left := resets_left - 1;
  cmt_req := false;
  undefine cmt_slot;
end;

invariant "credits are conserved"
  CHECK_CREDIT_COUNT -> link_credits + credits_due = CREDITS;

invariant "one migration per page"
  forall s1: SlotId do forall s2: SlotId do
    (s1 != s2 & slots[s1].state != Idle & slots[s2].state != Idle) ->
      slots[s1].page != slots[s2].page
  end end;

invariant "a frame has one owner"
  forall s: SlotId do
    (slots[s].state = Copy | slots[s].state = Waiting | slots[s].state = Aborting) ->
      (frames[slots[s].frame].state = FrameUsed & frames[slots[s].frame].owner = s)
  end;

invariant "a free frame has nothing in flight"
  forall t: TagId do
    tags[t].state != TagFree ->
      (slots[tags[t].slot].state != Idle &
       frames[slots[tags[t].slot].frame].state = FrameUsed &
       frames[slots[tags[t].slot].frame].owner = tags[t].slot)
  end;

invariant "a committed page reads its latest data near"
  forall p: PageId do
    mapped[p] ->
      forall l: LineId do
        !isundefined(frames[map_frame[p]].near[l].page) &
        frames[map_frame[p]].near[l].page = p &
        frames[map_frame[p]].near[l].line = l &
        frames[map_frame[p]].near[l].fresh
      end
  end;

-- ordering: a write after a read of its line leaves the line dirty
invariant "a stale copy is dirty or about to be copied again"
  forall s: SlotId do
    (slots[s].state = Copy | slots[s].state = Waiting) ->
      forall l: LineId do
        (forall t: TagId do
          (tags[t].state = TagOutstanding & tags[t].slot = s & tags[t].line = l & link_new[t].valid) ->
            (link_new[t].data.fresh | slots[s].dirty[l])
        end) &
        (forall t: TagId do
          (tags[t].state = TagBuffered & tags[t].slot = s & tags[t].line = l) ->
            (tags[t].data.fresh | slots[s].dirty[l])
        end) &
        ((!tag_busy(s, l) & !slots[s].todo[l]) ->
          (slots[s].dirty[l] |
           (!isundefined(frames[slots[s].frame].near[l].page) &
            frames[slots[s].frame].near[l].fresh)))
      end
  end;

liveness "the engine can always drain to idle"
  !draining & !cmt_req & !cmt_ack & link_credits = CREDITS &
  (forall s: SlotId do slots[s].state = Idle end) &
  (forall t: TagId do tags[t].state = TagFree & !link_new[t].valid & !link_old[t].valid end);
