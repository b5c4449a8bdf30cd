-- Store MSHR message model

const
  ENTRIES: 2;
  STORES: 3;
  OTHER_REQUESTS: 2;
  CHANNEL_DEPTH: 5;

  -- Adopted fixes. The make target also checks each one set to false, and
  -- expects a counterexample from every such variant.
  FIX_R1: true;
  FIX_R4: true;
  FIX_R6: true;
  FIX_CASE1: true;
  FIX_CASE2_HOLD: true;
  FIX_CASE2_ORDER: true;
  FIX_WRITE_AFTER_REQUEST: true;
  FIX_HIDE_BEFORE_DATA: true;
  FIX_HOLD_UNTIL_WRITE: true;
  FIX_SNOOP_STALL: true;

  -- Snoops of other lines that may take the response register ahead of a
  -- written answer before the snoop port stalls
  PASS_LIMIT: 2;

type
  EntryId: 0..ENTRIES-1;
  EntrySlot: 0..ENTRIES;
  StoreId: 1..STORES;
  StoreCount: 0..STORES;
  Half: 0..1;
  Value: 0..STORES+OTHER_REQUESTS;
  Kind: enum { MAKE_UNIQUE, READ_UNIQUE };
  Answer: enum { NOT_HELD, RELEASED, WRITTEN, WAIT };
  Owner: enum { OWNER_L2, OWNER_UNIT, OWNER_OTHER };
  OtherPhase: enum { OTHER_IDLE, OTHER_SNOOPING, OTHER_OWNS };
  MessageKind: enum { GRANT, DATA, SNOOP };

  -- One byte stands for each half of the line
  Line: array [Half] of Value;
  Mask: array [Half] of boolean;
  StoreSet: array [StoreId] of boolean;

  Entry: record
    valid: boolean;
    open: boolean;
    kind: Kind;
    sent: boolean;
    done: boolean;
    granted: boolean;
    fallen_back: boolean;
    fill_seen: Mask;
    fill_data: Line;
    pending: StoreCount;
    store_mask: Mask;
    store_data: Line;
    committed: boolean;
    written: boolean;
    snoop_waiting: boolean;
    older: array [EntryId] of boolean;
    stores: StoreSet;
  end;

  Beat: record
    entry: EntryId;
    store: StoreId;
    half: Half;
  end;

  Message: record
    kind: MessageKind;
    entry: EntryId;
    half: Half;
    data: Value;
  end;

  Transaction: record
    active: boolean;
    kind: Kind;
    hidden: boolean;
    hidden_data: Line;
    hidden_mask: Mask;
    hidden_stores: StoreSet;
  end;

  SnoopStage: record
    valid: boolean;
    answer: Answer;
    entry: EntrySlot;
  end;

var
  -- MSHR entries and the L1D
  entries: array [EntryId] of Entry;
  beats: array [0..STORES-1] of Beat;
  beat_count: 0..STORES;
  next_store: 1..STORES+1;
  snoop_stage: SnoopStage;
  passed_over: 0..PASS_LIMIT;
  snoop_stall: boolean;

  -- Home to unit: snoops and fills in one ordered channel
  channel: array [0..CHANNEL_DEPTH-1] of Message;
  channel_count: 0..CHANNEL_DEPTH;

  -- L2 home
  transactions: array [EntryId] of Transaction;
  queue: array [0..ENTRIES-1] of EntryId;
  queue_count: 0..ENTRIES;
  owner: Owner;
  owner_entry: EntryId;
  other_phase: OtherPhase;
  other_left: 0..OTHER_REQUESTS;
  memory: Line;

  -- Visibility order
  ghost: Line;
  last_store: array [Half] of StoreCount;
  visible: StoreSet;

function written_ready(): boolean;
begin
  return exists e: EntryId do
    entries[e].valid & entries[e].snoop_waiting & entries[e].written end;
end;

function full(mask: Mask): boolean;
begin
  return mask[0] & mask[1];
end;

function open_entry(): EntrySlot;
begin
  for e: EntryId do
    if entries[e].valid & entries[e].open then
      return e;
    end;
  end;
  return ENTRIES;
end;

function free_entry(): EntrySlot;
begin
  for e: EntryId do
    if !entries[e].valid then
      return e;
    end;
  end;
  return ENTRIES;
end;

-- Check order against older entries of the line
function older_written(e: EntryId): boolean;
begin
  for f: EntryId do
    if entries[e].older[f] & entries[f].valid & !entries[f].written then
      return false;
    end;
  end;
  return true;
end;

procedure push(kind: MessageKind; e: EntryId; h: Half; v: Value);
begin
  assert channel_count < CHANNEL_DEPTH "channel overflow";
  channel[channel_count].kind := kind;
  channel[channel_count].entry := e;
  if kind = DATA then
    channel[channel_count].half := h;
    channel[channel_count].data := v;
  end;
  channel_count := channel_count + 1;
end;

procedure pop();
begin
  for i := 0 to CHANNEL_DEPTH - 2 do
    if i + 1 < channel_count then
      channel[i] := channel[i + 1];
    end;
  end;
  channel_count := channel_count - 1;
  undefine channel[channel_count];
end;

-- Apply a line write to the visible memory and to the visibility order
procedure make_visible(data: Line; mask: Mask; stores: StoreSet);
begin
  memory := data;
  for h: Half do
    if mask[h] then
      assert data[h] > last_store[h] "stores to one byte made visible out of program order";
      ghost[h] := data[h];
      last_store[h] := data[h];
    end;
  end;
  for s: StoreId do
    if stores[s] then
      assert !visible[s] "store made visible twice";
      visible[s] := true;
    end;
  end;
end;

procedure free(e: EntryId);
begin
  undefine entries[e];
  entries[e].valid := false;
  for f: EntryId do
    if entries[f].valid then
      entries[f].older[e] := false;
    end;
  end;
end;

procedure fall_back(e: EntryId);
begin
  entries[e].kind := READ_UNIQUE;
  entries[e].sent := false;
  entries[e].done := false;
  entries[e].fallen_back := true;
  entries[e].fill_seen[0] := false;
  entries[e].fill_seen[1] := false;
  undefine entries[e].fill_data;
end;

-- Home side of a snoop response
procedure answer(a: Answer);
begin
  assert other_phase = OTHER_SNOOPING "snoop response without a snoop";
  if a = WRITTEN then
    assert owner != OWNER_UNIT "answered written before the line write";
  end;
  owner := OWNER_OTHER;
  undefine owner_entry;
  other_phase := OTHER_OWNS;
end;

-- Snoop decision from the entry state
function holder(): EntrySlot;
begin
  for e: EntryId do
    if entries[e].valid then
      if entries[e].done & (!entries[e].written | !FIX_HOLD_UNTIL_WRITE) then
        return e;
      end;
      if !FIX_R6 & entries[e].kind = MAKE_UNIQUE & entries[e].sent
         & !entries[e].committed then
        return e;
      end;
      if !FIX_R1 & entries[e].committed & !entries[e].written then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

function decide(e: EntrySlot): Answer;
begin
  if e = ENTRIES then
    return NOT_HELD;
  end;
  if entries[e].committed then
    return WAIT;
  end;
  if entries[e].kind = MAKE_UNIQUE then
    return RELEASED;
  end;
  if FIX_CASE1 then
    return WAIT;
  end;
  return NOT_HELD;
end;

procedure apply_snoop(a: Answer; e: EntrySlot);
begin
  switch a
  case NOT_HELD:
    answer(NOT_HELD);
  case RELEASED:
    answer(RELEASED);
    if !entries[e].committed then
      fall_back(e);
    end;
  case WAIT:
    if !entries[e].valid then
      answer(WRITTEN);
    elsif entries[e].written then
      answer(WRITTEN);
    else
      assert !entries[e].snoop_waiting "second snoop for one entry";
      entries[e].open := false;
      entries[e].snoop_waiting := true;
    end;
  else
    error "unknown snoop decision";
  end;
end;

startstate "reset"
begin
  for e: EntryId do
    undefine entries[e];
    entries[e].valid := false;
    undefine transactions[e];
    transactions[e].active := false;
  end;
  undefine beats;
  beat_count := 0;
  next_store := 1;
  undefine snoop_stage;
  snoop_stage.valid := false;
  passed_over := 0;
  snoop_stall := false;
  undefine channel;
  channel_count := 0;
  undefine queue;
  queue_count := 0;
  owner := OWNER_L2;
  undefine owner_entry;
  other_phase := OTHER_IDLE;
  other_left := OTHER_REQUESTS;
  for h: Half do
    memory[h] := 0;
    ghost[h] := 0;
    last_store[h] := 0;
  end;
  for s: StoreId do
    visible[s] := false;
  end;
end;

-- L1D store requests and beats

ruleset h: Half do
  rule "store joins the open entry"
    next_store <= STORES & open_entry() != ENTRIES
  ==>
  var e: EntryId;
  begin
    e := open_entry();
    entries[e].pending := entries[e].pending + 1;
    entries[e].stores[next_store] := true;
    beats[beat_count].entry := e;
    beats[beat_count].store := next_store;
    beats[beat_count].half := h;
    beat_count := beat_count + 1;
    next_store := next_store + 1;
  end;
end;

ruleset h: Half; k: Kind do
  rule "store allocates an entry"
    next_store <= STORES & open_entry() = ENTRIES & free_entry() != ENTRIES
  ==>
  var e: EntryId;
  begin
    e := free_entry();
    entries[e].valid := true;
    entries[e].open := true;
    entries[e].kind := k;
    entries[e].sent := false;
    entries[e].done := false;
    entries[e].granted := false;
    entries[e].fallen_back := false;
    entries[e].fill_seen[0] := false;
    entries[e].fill_seen[1] := false;
    entries[e].pending := 1;
    entries[e].store_mask[0] := false;
    entries[e].store_mask[1] := false;
    entries[e].committed := false;
    entries[e].written := false;
    entries[e].snoop_waiting := false;
    for f: EntryId do
      entries[e].older[f] := f != e & entries[f].valid;
    end;
    for s: StoreId do
      entries[e].stores[s] := s = next_store;
    end;
    beats[beat_count].entry := e;
    beats[beat_count].store := next_store;
    beats[beat_count].half := h;
    beat_count := beat_count + 1;
    next_store := next_store + 1;
  end;
end;

rule "store beat"
  beat_count > 0
==>
var e: EntryId;
var h: Half;
var s: StoreId;
begin
  e := beats[0].entry;
  h := beats[0].half;
  s := beats[0].store;
  if !entries[e].valid then
    error "beat for a free entry";
  end;
  if !entries[e].stores[s] then
    error "beat for an entry that did not take its request";
  end;
  if entries[e].committed then
    error "beat for a committed entry";
  end;
  entries[e].store_mask[h] := true;
  entries[e].store_data[h] := s;
  entries[e].pending := entries[e].pending - 1;
  for i := 0 to STORES - 2 do
    if i + 1 < beat_count then
      beats[i] := beats[i + 1];
    end;
  end;
  beat_count := beat_count - 1;
  undefine beats[beat_count];
end;

-- Unit: requests, commit, line write, eviction

ruleset e: EntryId do
  rule "send request"
    entries[e].valid & !entries[e].sent & (older_written(e) | !FIX_CASE2_ORDER)
  ==>
  begin
    if transactions[e].active then
      error "second transaction with one transaction ID";
    end;
    transactions[e].active := true;
    transactions[e].kind := entries[e].kind;
    transactions[e].hidden := false;
    queue[queue_count] := e;
    queue_count := queue_count + 1;
    entries[e].sent := true;
  end;

  rule "commit"
    entries[e].valid & !entries[e].committed & entries[e].pending = 0
    & (full(entries[e].store_mask) | (entries[e].kind = READ_UNIQUE & entries[e].done))
  ==>
  begin
    entries[e].committed := true;
    entries[e].open := false;
  end;

  rule "line write"
    entries[e].valid & entries[e].committed & !entries[e].written
    & (entries[e].sent | !FIX_WRITE_AFTER_REQUEST)
    & (entries[e].kind != MAKE_UNIQUE | entries[e].done | FIX_R1)
  ==>
  var data: Line;
  begin
    for h: Half do
      if entries[e].store_mask[h] then
        data[h] := entries[e].store_data[h];
      elsif entries[e].fill_seen[h] then
        data[h] := entries[e].fill_data[h];
      else
        error "line write of a byte neither stored nor filled";
      end;
    end;
    if owner = OWNER_UNIT & owner_entry = e then
      make_visible(data, entries[e].store_mask, entries[e].stores);
      owner := OWNER_L2;
      undefine owner_entry;
    elsif transactions[e].active
          & (transactions[e].kind = MAKE_UNIQUE | FIX_HIDE_BEFORE_DATA) then
      transactions[e].hidden := true;
      transactions[e].hidden_data := data;
      transactions[e].hidden_mask := entries[e].store_mask;
      transactions[e].hidden_stores := entries[e].stores;
    else
      error "line write without ownership";
    end;
    entries[e].written := true;
  end;

  rule "eviction"
    entries[e].valid & entries[e].open & !entries[e].committed
    & entries[e].kind = MAKE_UNIQUE & entries[e].sent
    & (entries[e].done | !FIX_R6)
    & !full(entries[e].store_mask)
  ==>
  begin
    fall_back(e);
  end;

  rule "snoop answered after the line write"
    entries[e].valid & entries[e].snoop_waiting & entries[e].written
  ==>
  begin
    answer(WRITTEN);
    entries[e].snoop_waiting := false;
    if !written_ready() then
      passed_over := 0;
      snoop_stall := false;
    end;
  end;

  -- An entry may stay allocated after its write, while its training event
  -- waits, so freeing is a step of its own
  rule "free"
    entries[e].valid & entries[e].written & !entries[e].snoop_waiting
    & (entries[e].done | !FIX_R6)
  ==>
  begin
    free(e);
  end;
end;

-- Response register: a snoop of another line, answered at once, takes it
-- ahead of a ready written answer. The port stalls such snoops after
-- PASS_LIMIT of them, so without the stall the written answer can be passed
-- over for good.
rule "another line's snoop takes the response register"
  written_ready() & (!snoop_stall | !FIX_SNOOP_STALL)
==>
begin
  if passed_over = PASS_LIMIT then
    error "written answer passed over past the stall";
  end;
  passed_over := passed_over + 1;
  if passed_over = PASS_LIMIT then
    snoop_stall := true;
  end;
end;

-- Unit: messages from the home

rule "take a message"
  channel_count > 0 & !snoop_stage.valid
==>
var m: Message;
var e: EntrySlot;
begin
  m := channel[0];
  pop();
  switch m.kind
  case GRANT:
    if !entries[m.entry].valid then
      error "grant for a free entry";
    end;
    if !entries[m.entry].sent | entries[m.entry].kind != MAKE_UNIQUE
       | entries[m.entry].done then
      error "grant that the entry does not expect";
    end;
    entries[m.entry].done := true;
    entries[m.entry].granted := true;
  case DATA:
    if !entries[m.entry].valid then
      error "data for a free entry";
    end;
    if !entries[m.entry].sent | entries[m.entry].kind != READ_UNIQUE
       | entries[m.entry].done | entries[m.entry].fill_seen[m.half] then
      error "data that the entry does not expect";
    end;
    entries[m.entry].fill_seen[m.half] := true;
    entries[m.entry].fill_data[m.half] := m.data;
    if full(entries[m.entry].fill_seen) then
      entries[m.entry].done := true;
    end;
  case SNOOP:
    e := holder();
    if FIX_R4 then
      apply_snoop(decide(e), e);
    else
      snoop_stage.valid := true;
      snoop_stage.answer := decide(e);
      snoop_stage.entry := e;
    end;
  end;
end;

-- Without the R4 fix the decision is read before a commit in flight and
-- applied after it
rule "apply a snoop decided earlier"
  snoop_stage.valid
==>
begin
  apply_snoop(snoop_stage.answer, snoop_stage.entry);
  undefine snoop_stage;
  snoop_stage.valid := false;
end;

-- L2 home

ruleset e: EntryId; first: Half do
  rule "home serves a request"
    transactions[e].active & other_phase = OTHER_IDLE
    & (queue[0] = e | !FIX_CASE2_HOLD)
    & (first = 0 | transactions[e].kind = READ_UNIQUE)
  ==>
  begin
    for i := 0 to ENTRIES - 2 do
      if i + 1 < queue_count & queue[i] = e then
        queue[i] := queue[i + 1];
        queue[i + 1] := e;
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
    owner := OWNER_UNIT;
    owner_entry := e;
    if transactions[e].kind = MAKE_UNIQUE then
      push(GRANT, e, 0, 0);
    else
      push(DATA, e, first, memory[first]);
      push(DATA, e, 1 - first, memory[1 - first]);
    end;
    if transactions[e].hidden then
      make_visible(transactions[e].hidden_data, transactions[e].hidden_mask,
                   transactions[e].hidden_stores);
      owner := OWNER_L2;
      undefine owner_entry;
    end;
    undefine transactions[e];
    transactions[e].active := false;
  end;
end;

ruleset snoop: boolean do
  rule "another core requests the line"
    other_left > 0 & other_phase = OTHER_IDLE & (snoop | owner != OWNER_UNIT)
  ==>
  begin
    other_left := other_left - 1;
    if snoop then
      push(SNOOP, 0, 0, 0);
      other_phase := OTHER_SNOOPING;
    else
      owner := OWNER_OTHER;
      undefine owner_entry;
      other_phase := OTHER_OWNS;
    end;
  end;
end;

ruleset h: Half do
  rule "other core writes and gives the line back"
    other_phase = OTHER_OWNS
  ==>
  begin
    memory[h] := STORES + OTHER_REQUESTS - other_left;
    ghost[h] := memory[h];
    owner := OWNER_L2;
    other_phase := OTHER_IDLE;
  end;
end;

-- Quiescence and properties

function quiescent(): boolean;
begin
  return next_store > STORES & beat_count = 0 & channel_count = 0
         & queue_count = 0 & other_phase = OTHER_IDLE & !snoop_stage.valid
         & forall e: EntryId do !entries[e].valid end;
end;

rule "idle"
  quiescent()
==>
begin
end;

invariant "memory holds the last write in visibility order"
  forall h: Half do memory[h] = ghost[h] end;

invariant "every store is visible once the unit is idle"
  quiescent() -> forall s: StoreId do visible[s] end;

invariant "at most one entry holds the line"
  forall e: EntryId do forall f: EntryId do
    (e != f & entries[e].valid & entries[f].valid)
    -> !(entries[e].done & !entries[e].written & entries[f].done & !entries[f].written)
  end end;

liveness "the unit can always become idle"
  quiescent();

-- Scenarios that the fixed model must reach

cover "a full line written before its grant"
  exists e: EntryId do transactions[e].active & transactions[e].hidden
    & transactions[e].kind = MAKE_UNIQUE end;

cover "a full line written before its ReadUnique data"
  exists e: EntryId do transactions[e].active & transactions[e].hidden
    & transactions[e].kind = READ_UNIQUE end;

cover "the home snoops while it holds a MakeUnique"
  other_phase = OTHER_SNOOPING
  & exists e: EntryId do transactions[e].active & transactions[e].kind = MAKE_UNIQUE end;

cover "a snoop waits for the write of a committed entry"
  exists e: EntryId do entries[e].valid & entries[e].snoop_waiting
    & entries[e].committed & !entries[e].written end;

cover "a snoop closes an entry that holds the line after ReadUnique data"
  exists e: EntryId do entries[e].valid & entries[e].snoop_waiting
    & !entries[e].committed end;

cover "a snoop released a partial entry"
  other_phase = OTHER_OWNS
  & exists e: EntryId do entries[e].valid & entries[e].fallen_back & !entries[e].committed end;

cover "an evicted entry still owns the line"
  owner = OWNER_UNIT
  & exists e: EntryId do entries[e].valid & entries[e].fallen_back & owner_entry = e end;

cover "two entries for the line, the older one not yet written"
  forall e: EntryId do entries[e].valid end
  & exists e: EntryId do entries[e].committed & !entries[e].written end;

cover "an entry stays after its write while another entry of the line holds it"
  exists e: EntryId do exists f: EntryId do entries[e].valid & entries[e].written
    & entries[e].done & entries[f].valid & entries[f].done & !entries[f].written end end;

cover "a second other-core request after a fallback"
  other_left = 0 & other_phase = OTHER_SNOOPING
  & exists e: EntryId do entries[e].valid & entries[e].fallen_back end;
